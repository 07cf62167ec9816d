#!/bin/sh
# Static drop of a grid candidate
# A design aid for judging grids and macro places, not a sign-off check. \
exec env DROP_ARGS="$*" openroad -no_init -no_splash -threads ${DROP_THREADS:-2} -exit "$0"

# Sign-off's resistances for the kit, in ohms a square on metal and ohms a cut on vias
set resistances {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401}

# Supply of the typical corner, at which sign-off takes the power
set supply_volts 0.7

# Read the options
set def_file ""
set odb_file ""
set lefs {}
set power_file ""
set limits_file signoff/gce_engine.limits.toml
set sources_file signoff/gce_engine.sources.toml
set nets {VDD VSS}
set out_dir .
set edits {}
set words [regexp -all -inline {\S+} [expr {[info exists ::env(DROP_ARGS)] ? $::env(DROP_ARGS) : ""}]]
for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
        --def { set def_file [lindex $words [incr index]] }
        --odb { set odb_file [lindex $words [incr index]] }
        --lef { lappend lefs [lindex $words [incr index]] }
        --power { set power_file [lindex $words [incr index]] }
        --limits { set limits_file [lindex $words [incr index]] }
        --sources { set sources_file [lindex $words [incr index]] }
        --net { lappend chosen [lindex $words [incr index]] }
        --edit { lappend edits [lindex $words [incr index]] }
        --out { set out_dir [lindex $words [incr index]] }
        default {
            puts "usage: drop_try.tcl (--odb FILE | --def FILE \[--lef FILE ...\]) --power instances.tsv\
                \[--limits TOML\] \[--sources TOML\] \[--net NET ...\] \[--edit TCL ...\] \[--out DIR\]"
            exit 2
        }
    }
}
if {[info exists chosen]} {
    set nets $chosen
}
if {($def_file eq "") == ($odb_file eq "")} {
    puts "FAIL: give a design with its power grid, as --def or --odb"
    exit 1
}
foreach file [concat $def_file $odb_file $power_file $limits_file $sources_file $edits] {
    if {![file readable $file]} {
        puts "FAIL: cannot read $file"
        exit 1
    }
}
if {$power_file eq ""} {
    puts "FAIL: give the instance powers of a power run, as --power instances.tsv"
    exit 1
}
file mkdir $out_dir

# Read the design
if {$lefs eq {}} {
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    set platform $flow_home/platforms/asap7/lef
    set lefs [concat $platform/asap7_tech_1x_201209.lef [lsort [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef]] \
        $platform/fakeram_256x128.lef $platform/fakeram7_128x64.lef $platform/fakeram7_64x256.lef]
}
foreach id {127 128 130 131 132 133 134 227 394} {
    suppress_message ODB $id
}
set started [clock seconds]
if {$odb_file ne ""} {
    read_db $odb_file
} else {
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $def_file
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "drop: read [$block getName] in [expr {[clock seconds] - $started}] s"

# Apply the grid edits to try, each in a scope of its own
foreach edit $edits {
    puts "drop: applying $edit"
    apply {{file} { source $file }} $edit
}

# Set the resistances and supply voltages
dict for {layer ohms} $resistances {
    [$tech findLayer $layer] setResistance $ohms
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}

# Read the macro power that the drop analysis adds to each macro's own
set macro_watts [dict create]
set handle [open $limits_file]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master milliwatts]} {
        dict set macro_watts $master [expr {$milliwatts / 1000.0}]
    }
}
close $handle
dict for {master added} $macro_watts {
    puts [format "drop: %.1f mW added to each %s" [expr {$added * 1e3}] $master]
}

# Read the instance powers
set watts [dict create]
set listed 0.0
set handle [open $power_file]
gets $handle header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    puts "FAIL: $power_file is not a table of instance, cell, ..., total_w"
    exit 1
}
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    lassign $fields name master
    set total [lindex $fields end]
    if {![string is double -strict $total]} {
        puts "FAIL: $power_file: no power in the line '$line'"
        exit 1
    }
    if {[dict exists $macro_watts $master]} {
        set total [expr {$total + [dict get $macro_watts $master]}]
    }
    if {$total > 0} {
        dict set watts $name $total
        set listed [expr {$listed + $total}]
    }
}
close $handle

# Give each instance its power
set applied 0.0
set matched 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
        set applied [expr {$applied + [dict get $watts $name]}]
        incr matched
    }
}
puts [format "drop: %.2f mW on %d instances, of %.2f mW on %d in %s" [expr {$applied * 1e3}] $matched \
    [expr {$listed * 1e3}] [dict size $watts] [file tail $power_file]]
if {$matched == 0} {
    puts "FAIL: no instance of the design is in $power_file"
    exit 1
}

# Read the feed points, a list of ["LAYER", x, y] for each net
set feeds [dict create]
set current ""
set handle [open $sources_file]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*sources\.(\w+)\s*=\s*\[} $line -> current]} {
        dict set feeds $current {}
    } elseif {$current ne "" && [regexp {^\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> layer x y]} {
        dict lappend feeds $current "$layer ($x, $y)" $layer $x $y
    } elseif {[regexp {^\s*\]} $line]} {
        set current ""
    } elseif {$current ne "" && [string trim $line] ne ""} {
        puts "FAIL: $sources_file: cannot read '$line' in sources.$current"
        exit 1
    }
}
close $handle
foreach net $nets {
    if {![dict exists $feeds $net] || [dict get $feeds $net] eq {}} {
        puts "FAIL: $sources_file gives no point in sources.$net"
        exit 1
    }
}

# Feed each net at its points alone, as a square of the wire's width under each point.
# The solver feeds a net over all its pins, so the block pins become plain wires first.
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "FAIL: the design has no net $net_name"
        exit 1
    }
    set wires {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend wires [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend wires [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net drop_source]
    }
    set pin [odb::dbBPin_create $port]
    foreach {point layer x_um y_um} [dict get $feeds $net_name] {
        set x [expr {round($x_um * $dbu)}]
        set y [expr {round($y_um * $dbu)}]
        set under ""
        foreach shape $wires {
            lassign $shape shape_layer x0 y0 x1 y1
            if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set under $shape
                break
            }
        }
        if {$under eq ""} {
            puts "FAIL: the feed point $point lies on no $layer wire of $net_name"
            exit 1
        }
        lassign $under shape_layer x0 y0 x1 y1
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
        set bottom [expr {min(max($y - $width / 2, $y0), $y1 - $width)}]
        odb::dbBox_create $pin [$tech findLayer $layer] $left $bottom [expr {$left + $width}] [expr {$bottom + $width}]
    }
    $pin setPlacementStatus FIRM
    puts "drop: $net_name fed at [llength [$pin getBoxes]] points"
}

# Solve each net and find its worst instances
foreach net_name $nets {
    set started [clock seconds]
    set voltage_file [file join $out_dir $net_name.voltage.csv]
    analyze_power_grid -net $net_name -voltage_file $voltage_file
    set rail [expr {[[$block findNet $net_name] getSigType] eq "POWER" ? $supply_volts : 0.0}]
    set worst {}
    set peak {0.0}
    set handle [open $voltage_file]
    gets $handle
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        set name [string map {\\ {}} [join [lrange $fields 0 end-5] ,]]
        lassign [lrange $fields end-2 end] x y volts
        set millivolts [expr {abs($volts - $rail) * 1e3}]
        if {$millivolts > [lindex $peak 0]} {
            set peak [list $millivolts $name $x $y]
        }
        if {[dict exists $watts $name]} {
            lappend worst [list $millivolts $name $x $y]
        }
    }
    close $handle
    if {[llength $peak] < 4} {
        puts "FAIL: $voltage_file holds no instance"
        exit 1
    }

    # Report the worst point, then the next instances that draw power
    lassign $peak millivolts name x y
    puts [format "drop: %s worst %.1f mV (%.2f%%) at %s (%.2f, %.2f) um, solved in %d s" $net_name $millivolts \
        [expr {$millivolts / ($supply_volts * 10.0)}] $name $x $y [expr {[clock seconds] - $started}]]
    foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 1 4] {
        lassign $entry millivolts name x y
        puts [format "drop: %s       %.1f mV at %s (%.2f, %.2f) um" $net_name $millivolts $name $x $y]
    }
}
