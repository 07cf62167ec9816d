# Clock tree report

# Inputs: CLOCK_DB (database), CLOCK_SDC, CLOCK_CORNER (name), CLOCK_LIBS
# (that corner's Liberty only), CLOCK_RC (wire values), CLOCK_SPEF (optional).
# Optional aims, each a failure when missed: CLOCK_AIM_MEAN (largest mean
# insertion delay, ps), CLOCK_AIM_SKEW (largest skew of late arrivals, ps),
# CLOCK_AIM_PORT_OFFSET ("low high": the range of each ingress and
# s_axis_tready register's signed offset from the mean, ps), and
# CLOCK_AIM_SRAM_ADVANCE ("low high": each SRAM's advance on its driving
# registers, ps). CLOCK_TABLE names a file for each register's figures.
set corner $::env(CLOCK_CORNER)
set failures 0
proc fail {message} {
    puts "clock report: FAIL $message"
    incr ::failures
}

# Load one corner
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(CLOCK_RC)
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated"
}
puts "clock report: $::env(CLOCK_DB), corner $corner, $parasitics parasitics"

proc rise_arrival {pin kind} {
    set value [get_property $pin arrival_${kind}_rise]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e9} {
        return ""
    }
    return $value
}

proc stats {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

# Split the clock pins into registers and macros
set register_pins {}
set macro_pins {}
set spare_pins {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_property $pin instance] liberty_cell]
    if {[regexp {^fakeram} [get_property $cell name]]} {
        lappend macro_pins $pin
    } elseif {[string match spare_* [get_full_name [get_property $pin instance]]]} {
        lappend spare_pins $pin
    } else {
        lappend register_pins $pin
    }
}

# Spare registers carry no data path, so they are reported apart from the tree's figures
if {[llength $spare_pins]} {
    set spare_arrivals {}
    foreach pin $spare_pins {
        if {[llength [get_property $pin clocks]] == 0 || [rise_arrival $pin max] eq ""} {
            fail "spare register clock pin [get_full_name $pin] has no clock"
            continue
        }
        lappend spare_arrivals [rise_arrival $pin max]
    }
    if {[llength $spare_arrivals]} {
        lassign [stats $spare_arrivals] spare_min spare_mean spare_max
        puts [format "clock report: %s spare registers %d, late arrival %.1f to %.1f ps, left out of the figures below" \
            $corner [llength $spare_arrivals] $spare_min $spare_max]
    }
}
if {[llength $register_pins] == 0} {
    fail "no register clock pins found"
}

# Insertion delay and skew at the registers
set late {}
set early {}
set unclocked 0
foreach pin $register_pins {
    if {[llength [get_property $pin clocks]] == 0} {
        incr unclocked
        continue
    }
    set late_arrival [rise_arrival $pin max]
    set early_arrival [rise_arrival $pin min]
    if {$late_arrival eq "" || $early_arrival eq ""} {
        incr unclocked
        continue
    }
    dict set arrival_of [get_full_name $pin] $late_arrival
    lappend late $late_arrival
    lappend early $early_arrival
}
if {$unclocked} {
    fail "$unclocked register clock pins have no clock"
}
if {[llength $late] == 0} {
    puts "clock report: no clocked register, nothing to report"
    exit 1
}
lassign [stats $late] late_min late_mean late_max
lassign [stats $early] early_min early_mean early_max
set skew [expr {$late_max - $late_min}]
puts [format "clock report: %s registers %d (%d not reached by a clock edge)" $corner [llength $late] $unclocked]
puts [format "clock report: %s register insertion delay late min %.1f mean %.1f max %.1f ps, early min %.1f ps" \
    $corner $late_min $late_mean $late_max $early_min]
puts [format "clock report: %s register skew %.1f ps (late arrivals), %.1f ps (early min to late max)" \
    $corner $skew [expr {$late_max - $early_min}]]

# A missed aim fails the report, unless the pending list (CLOCK_PENDING)
# holds a row own:clock_report:ITEM for it, with its reason: then it is
# printed as open and the report goes on
set pending_rows {}
if {[info exists ::env(CLOCK_PENDING)] && $::env(CLOCK_PENDING) ne ""} {
    set handle [open $::env(CLOCK_PENDING)]
    set pending_rows [split [read $handle] "\n"]
    close $handle
}
set open_aims 0
proc miss_aim {item message} {
    foreach row $::pending_rows {
        if {[lindex [split [string trim $row] " \t"] 0] eq "own:clock_report:$item"} {
            puts "clock report: OPEN $message (pending as own:clock_report:$item)"
            incr ::open_aims
            return
        }
    }
    fail $message
}

proc aim_range {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        return ""
    }
    return $::env($name)
}
set aim_mean [aim_range CLOCK_AIM_MEAN]
if {$aim_mean ne "" && $late_mean > $aim_mean} {
    miss_aim insertion_$corner [format "%s mean insertion delay %.1f ps over the aim of %.1f ps" $corner $late_mean $aim_mean]
}
set aim_skew [aim_range CLOCK_AIM_SKEW]
if {$aim_skew ne "" && $skew > $aim_skew} {
    miss_aim skew_$corner [format "%s skew %.1f ps over the aim of %.1f ps" $corner $skew $aim_skew]
}

# The tree's structure: walk the database from the clock mux's output,
# counting buffers and clock gates down to each register
set block [ord::get_db_block]
set mux [$block findInst u_clock_mux.u_mux]
if {$mux eq "NULL"} {
    fail "no clock mux u_clock_mux.u_mux"
} else {
    set root NULL
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
            set root [$iterm getNet]
        }
    }
    # pending entries: net, buffers above it, gates above it
    set pending [list [list $root 0 0]]
    set seen [dict create]
    set tree_buffers 0
    set tree_gates 0
    while {[llength $pending]} {
        lassign [lindex $pending 0] net buffers gates
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                incr tree_buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [list [$output getNet] [expr {$buffers + 1}] $gates]
                    }
                }
            } elseif {[regexp {^ICG} $master]} {
                incr tree_gates
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [list [$output getNet] $buffers [expr {$gates + 1}]]
                    }
                }
            } else {
                # The database escapes brackets in names, the timer does not
                set key [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
                dict set depth_of $key [list $buffers $gates]
            }
        }
    }
    set gated 0
    dict for {key depth} $depth_of {
        if {[lindex $depth 1] > 0} {
            incr gated
        }
    }
    puts [format "clock report: %s tree under the mux: %d buffers, %d clock gates, %d of %d clock pins behind a gate" \
        $corner $tree_buffers $tree_gates $gated [dict size $depth_of]]
}

# Insertion delay, stages and clock gates of each unit
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(u_[A-Za-z0-9_]+)} $name unit]} {
        return $unit
    }
    return top
}
set units [dict create]
dict for {key arrival} $arrival_of {
    dict lappend units [unit_of $key] $key
}
foreach unit [lsort [dict keys $units]] {
    set arrivals {}
    set stage_counts {}
    set gate_counts {}
    foreach key [dict get $units $unit] {
        lappend arrivals [dict get $arrival_of $key]
        set plain [string map {\\ {}} $key]
        if {[info exists depth_of] && [dict exists $depth_of $plain]} {
            lassign [dict get $depth_of $plain] buffers gates
            lappend stage_counts $buffers
            lappend gate_counts $gates
        }
    }
    lassign [stats $arrivals] unit_min unit_mean unit_max
    if {[llength $stage_counts]} {
        lassign [stats $stage_counts] stage_min stage_mean stage_max
        lassign [stats $gate_counts] gate_min gate_mean gate_max
        set structure [format "buffers %d to %d (mean %.1f), clock gates %d to %d" \
            $stage_min $stage_max $stage_mean $gate_min $gate_max]
    } else {
        set structure "not traced from the mux"
    }
    puts [format "clock report: %s unit %-14s registers %5d, insertion %.1f to %.1f ps (mean %.1f), %s" \
        $corner $unit [llength $arrivals] $unit_min $unit_max $unit_mean $structure]
}

# Registers on port paths, against the mean arrival
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    if {[catch {get_full_name [get_property $pin instance]} name]} continue
    lappend port_registers $name/CLK
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    lappend port_registers [get_full_name $pin]
}
set port_spread 0.0
set port_count 0
foreach key [lsort -unique $port_registers] {
    if {![dict exists $arrival_of $key]} continue
    set offset [expr {abs([dict get $arrival_of $key] - $late_mean)}]
    set port_spread [expr {max($port_spread, $offset)}]
    incr port_count
}
puts [format "clock report: %s port registers %d, largest offset from the mean arrival %.1f ps" \
    $corner $port_count $port_spread]

# Each ingress and s_axis_tready register's signed offset from the mean:
# negative is ahead of the mean
set ingress_registers {}
foreach pin [get_fanout -from [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}] -endpoints_only] {
    if {[catch {get_full_name [get_property $pin instance]} name]} continue
    lappend ingress_registers $name/CLK
}
foreach pin [get_fanin -to [get_ports s_axis_tready] -startpoints_only] {
    lappend ingress_registers [get_full_name $pin]
}
set offsets {}
set table {}
foreach key [lsort -unique $ingress_registers] {
    if {![dict exists $arrival_of $key]} {
        fail "ingress register $key has no clock arrival"
        continue
    }
    set offset [expr {[dict get $arrival_of $key] - $late_mean}]
    lappend offsets $offset
    set plain [string map {\\ {}} $key]
    if {[info exists depth_of] && [dict exists $depth_of $plain]} {
        lassign [dict get $depth_of $plain] buffers gates
    } else {
        lassign {- -} buffers gates
    }
    lappend table [format "%s\t%.2f\t%+.2f\t%s\t%s" $plain [dict get $arrival_of $key] $offset $buffers $gates]
}
if {[llength $offsets] == 0} {
    fail "no ingress registers found"
} else {
    lassign [stats $offsets] offset_min offset_mean offset_max
    set ahead 0
    foreach offset $offsets {
        if {$offset <= 0} {
            incr ahead
        }
    }
    puts [format "clock report: %s ingress and s_axis_tready registers %d, signed offset from the mean %+.1f to %+.1f ps (mean %+.1f), %d at or ahead of the mean" \
        $corner [llength $offsets] $offset_min $offset_max $offset_mean $ahead]
    set aim [aim_range CLOCK_AIM_PORT_OFFSET]
    if {$aim ne ""} {
        lassign $aim low high
        set outside 0
        foreach offset $offsets {
            if {$offset < $low || $offset > $high} {
                incr outside
            }
        }
        if {$outside} {
            miss_aim port_offset_$corner [format "%s %d ingress and s_axis_tready registers outside the offset aim of %+.1f to %+.1f ps" \
                $corner $outside $low $high]
        }
    }
    if {[info exists ::env(CLOCK_TABLE)] && $::env(CLOCK_TABLE) ne ""} {
        set out [open $::env(CLOCK_TABLE) w]
        puts $out "# ingress and s_axis_tready registers, corner $corner: clock pin, late arrival (ps), offset from the mean (ps), buffers and clock gates from the clock mux"
        puts $out [join $table \n]
        close $out
    }
}

# Macro clock pins against the registers that drive their inputs
foreach pin $macro_pins {
    set instance [get_property $pin instance]
    set name [get_full_name $instance]
    set arrival [rise_arrival $pin max]
    set drivers {}
    set inputs [get_pins -quiet $name/* -filter "direction == input"]
    foreach start [get_fanin -to $inputs -startpoints_only] {
        set key [get_full_name $start]
        if {[dict exists $arrival_of $key]} {
            lappend drivers [dict get $arrival_of $key]
        }
    }
    if {$arrival eq "" || [llength [get_property $pin clocks]] == 0} {
        fail "$name/clk has no clock arrival"
        continue
    }
    if {[llength $drivers] == 0} {
        puts [format "clock report: %s macro %-40s arrival %.1f ps, no driving registers" $corner $name $arrival]
        continue
    }
    lassign [stats $drivers] driver_min driver_mean driver_max
    set advance [expr {$driver_mean - $arrival}]
    puts [format "clock report: %s macro %-40s arrival %.1f ps, %d driving registers at %.1f to %.1f ps, ahead of their mean by %.1f ps" \
        $corner $name $arrival [llength $drivers] $driver_min $driver_max $advance]
    set aim [aim_range CLOCK_AIM_SRAM_ADVANCE]
    if {$aim ne ""} {
        lassign $aim low high
        if {$advance < $low || $advance > $high} {
            miss_aim sram_advance_$corner [format "%s macro %s advance %.1f ps outside the aim of %.1f to %.1f ps" $corner $name $advance $low $high]
        }
    }
}

# Slew at the clock pins
set worst_slew 0.0
foreach pin [concat $register_pins $macro_pins $spare_pins] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
        set worst_slew [expr {max($worst_slew, $slew)}]
    }
}
puts [format "clock report: %s largest clock pin slew %.1f ps" $corner $worst_slew]
set worst_gate_slew 0.0
foreach pin [get_pins -quiet -hierarchical */CLK -filter "direction == input"] {
    if {![regexp {^ICG} [get_property [get_property $pin instance] ref_name]]} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
        set worst_gate_slew [expr {max($worst_gate_slew, $slew)}]
    }
}
puts [format "clock report: %s largest clock gate clock pin slew %.1f ps" $corner $worst_gate_slew]

# Hold buffers and the scan enable tree
set block [ord::get_db_block]
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
puts "clock report: hold buffers $hold_buffers"

set levels 0
set buffers 0
set widest 0
set pending [list [$block findNet scan_en]]
while {[llength $pending]} {
    incr levels
    set next {}
    foreach net $pending {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set pending $next
}
puts "clock report: scan_en tree of $buffers buffers in [expr {$levels - 1}] levels, largest fanout $widest"

if {$open_aims} {
    puts "clock report: $open_aims aims missed and pending"
}
if {$failures} {
    puts "clock report: $failures failures"
    exit 1
}
