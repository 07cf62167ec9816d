#!/bin/sh
# Floorplan and scan check
# openroad hands no arguments to a script, so restart under it with them in CHECK_ARGS \
exec env CHECK_ARGS="$*" openroad -no_init -no_splash -threads 1 -exit "$0"

# Targets
set target_utilization 52.0
# At global placement the cells include scan flops, ties and port buffers, about 2 points more than the netlist
# that sized the core, and the core snaps to whole rows and sites, so 3 points are allowed.
set utilization_tolerance 3.0
set target_aspect 1.4
# The core height snaps to whole rows and to the macro columns, so 1.4:1 is held to within 0.05.
set aspect_tolerance 0.05
# A cell nearer a macro than the platform's row halo (2 um) means that its keep-out is missing.
set keepout_min_um 2.0
set top_layer_name M7
set chain_count 16
set pin_sides {
    west  {s_axis_*}
    east  {m_axis_*}
    south {clk scan_clk rst_n test_mode scan_en scan_in* scan_out*}
}
set legal_orients {R0 MY MX R180}
set shown 8

set misses 0
proc miss {text} {
    incr ::misses
    puts "FAIL: $text"
}
proc pass {text} {
    puts "PASS: $text"
}
proc some {names} {
    set head [lrange $names 0 [expr {$::shown - 1}]]
    set rest [expr {[llength $names] - [llength $head]}]
    return "[join $head {, }][expr {$rest > 0 ? " and $rest more" : ""}]"
}
proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Read the options
set def_file ""
set odb_file ""
set config_file flow/config.mk
set pre_scan 0
set lefs {}
set words [regexp -all -inline {\S+} [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]]
for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
        --def      { set def_file [lindex $words [incr index]] }
        --odb      { set odb_file [lindex $words [incr index]] }
        --config   { set config_file [lindex $words [incr index]] }
        --lef      { lappend lefs [lindex $words [incr index]] }
        --pre-scan { set pre_scan 1 }
        default {
            puts "usage: check_floorplan.tcl (--def FILE | --odb FILE) \[--config flow/config.mk\] \[--lef FILE ...\] \[--pre-scan\]"
            exit 2
        }
    }
}
if {($def_file eq "") == ($odb_file eq "")} {
    puts "FAIL: give the placed design, as --def or --odb"
    exit 1
}

# Check the flow's settings
puts "settings: $config_file"
if {![file exists $config_file]} {
    miss "settings: $config_file does not exist"
    set settings {}
} else {
    set reader "before := \$(.VARIABLES)\ninclude $config_file\n"
    append reader "\$(foreach name,\$(sort \$(filter-out \$(before) before,\$(.VARIABLES))),\$(info SETTING \$(name)=\$(\$(name))))\n"
    append reader "all: ;@:\n"
    if {[catch {exec make --no-print-directory -s -f - all << $reader 2>@1} text]} {
        miss "settings: make could not read $config_file: $text"
        set text ""
    }
    set settings [dict create]
    foreach {- name value} [regexp -all -inline -line {^SETTING ([^=]+)=(.*)$} $text] {
        dict set settings $name [string trim $value]
    }
}

# Read the design
# The kit's full technology LEF is read, not the reduced one, so that a shape above M7 is reported rather than refused.
if {$lefs eq {}} {
    set platform $::env(FLOW_HOME)/platforms/asap7/lef
    set lefs [concat $platform/asap7_tech_1x_201209.lef [lsort [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef]] \
        $platform/fakeram_256x128.lef $platform/fakeram7_128x64.lef $platform/fakeram7_64x256.lef]
}
foreach id {127 128 130 131 132 133 134 227 394} {
    suppress_message ODB $id
}
if {$odb_file ne ""} {
    read_db $odb_file
    puts "design: $odb_file"
} else {
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $def_file
    puts "design: $def_file"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set top_layer [$tech findLayer $top_layer_name]
if {$top_layer eq "NULL"} {
    puts "FAIL: the technology has no layer $top_layer_name"
    exit 1
}
set top_number [$top_layer getNumber]
set above {}
foreach layer [$tech getLayers] {
    if {[$layer getNumber] > $top_number && [$layer getType] in {ROUTING CUT}} {
        lappend above [$layer getName]
    }
}

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "design: [llength $cells] cells, [llength $macros] macros, core [um [$core dx]] x [um [$core dy]] um"

# Check the settings
if {[dict exists $settings MAX_ROUTING_LAYER]} {
    set value [dict get $settings MAX_ROUTING_LAYER]
    if {$value eq $top_layer_name} {
        pass "settings: MAX_ROUTING_LAYER = $value"
    } else {
        miss "settings: MAX_ROUTING_LAYER = $value, not $top_layer_name"
    }
} elseif {[file exists $config_file]} {
    miss "settings: MAX_ROUTING_LAYER is not set in $config_file, so the stack's top is left to the platform"
}
set pattern "(^|\[^A-Za-z0-9_\])([join $above |])(\[^A-Za-z0-9_\]|$)"
set named {}
dict for {name value} $settings {
    if {[regexp $pattern $value]} {
        lappend named "$name = $value"
    }
}
if {$named ne {}} {
    miss "settings: [llength $named] settings name a layer above $top_layer_name: [some $named]"
} elseif {[file exists $config_file]} {
    pass "settings: no setting names a layer above $top_layer_name"
}
if {[dict exists $settings CORE_UTILIZATION]} {
    set value [dict get $settings CORE_UTILIZATION]
    if {[string is double -strict $value] && abs($value - $target_utilization) <= $utilization_tolerance} {
        pass "settings: CORE_UTILIZATION = $value"
    } else {
        miss "settings: CORE_UTILIZATION = $value, not $target_utilization +/- $utilization_tolerance"
    }
} else {
    puts "note: settings: CORE_UTILIZATION is not set, so the core is judged from the design alone"
}
if {[dict exists $settings CORE_ASPECT_RATIO]} {
    set value [dict get $settings CORE_ASPECT_RATIO]
    if {[string is double -strict $value] && $value > 0 && abs(1.0 / $value - $target_aspect) <= $aspect_tolerance} {
        pass "settings: CORE_ASPECT_RATIO = $value (height over width)"
    } else {
        miss "settings: CORE_ASPECT_RATIO = $value (height over width), not 1 / $target_aspect"
    }
}

# Check utilization and shape
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
    puts "FAIL: the design has no rows, so it has no core"
    exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set text [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
if {abs($utilization - $target_utilization) <= $utilization_tolerance} {
    pass "$text, target $target_utilization +/- $utilization_tolerance"
} else {
    miss "$text, target $target_utilization +/- $utilization_tolerance"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
set text [format "aspect %.3f:1 (core %s x %s um)" $aspect [um [$core dx]] [um [$core dy]]]
if {abs($aspect - $target_aspect) <= $aspect_tolerance} {
    pass "$text, target $target_aspect +/- $aspect_tolerance"
} else {
    miss "$text, target $target_aspect +/- $aspect_tolerance"
}

# Check macro keep-outs, orientation and grid
set rows [$block getRows]
if {$rows eq {}} {
    puts "FAIL: the design has no rows"
    exit 1
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set boxes {}
foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
set keepout_min [expr {$keepout_min_um * $dbu}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    set nearest ""
    set gap_min inf
    foreach cell $boxes {
        lassign $cell x1 y1 x2 y2 cell_name
        set dx [expr {max(0, $left - $x2, $x1 - $right)}]
        set dy [expr {max(0, $bottom - $y2, $y1 - $top)}]
        set gap [expr {hypot($dx, $dy)}]
        if {$gap < $gap_min} {
            set gap_min $gap
            set nearest $cell_name
        }
    }
    set halo [$inst getHalo]
    set halo_text [expr {$halo eq "NULL" ? "no halo" : "halo [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]] um"}]
    if {$gap_min eq "inf"} {
        pass "macro $name: no cell in the core, $halo_text"
    } elseif {$gap_min >= $keepout_min} {
        pass "macro $name: nearest cell [um $gap_min] um away, $halo_text"
    } else {
        miss "macro $name: cell $nearest is [um $gap_min] um away, inside the $keepout_min_um um keep-out ($halo_text)"
    }

    set orient [$inst getOrient]
    if {$orient ni $legal_orients} {
        miss "macro $name: orientation $orient, not one of [join $legal_orients {, }]"
    }
    set x_off [expr {($left - [$core xMin]) % $site_width}]
    set y_off [expr {($bottom - [$core yMin]) % $row_height}]
    if {$x_off != 0 || $y_off != 0} {
        miss "macro $name: at ([um $left], [um $bottom]) um, off the placement grid of [um $site_width] x [um $row_height] um by ([um $x_off], [um $y_off])"
    } elseif {$orient in $legal_orients} {
        pass "macro $name: $orient at ([um $left], [um $bottom]) um, on the placement grid"
    }
}

# Check pin sides and layers
set wrong {}
set unplaced {}
set unplanned {}
set high_pins {}
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    if {$wanted eq ""} {
        lappend unplanned $name
    }
    set pins [$bterm getBPins]
    if {$pins eq {}} {
        lappend unplaced $name
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getNumber] > $top_number} {
                lappend high_pins "$name on [$layer getName]"
            }
            set distances [dict create \
                west  [expr {[$box xMin] - [$die xMin]}] \
                east  [expr {[$die xMax] - [$box xMax]}] \
                south [expr {[$box yMin] - [$die yMin]}] \
                north [expr {[$die yMax] - [$box yMax]}]]
            set side ""
            foreach {edge distance} $distances {
                if {$distance <= 0} {
                    set side $edge
                }
            }
            if {$wanted ne "" && $side ne $wanted} {
                lappend wrong "$name on [expr {$side eq {} ? {no edge} : $side}], not $wanted"
            } else {
                incr placed
            }
        }
    }
}
if {$unplanned ne {}} {
    miss "pins: [llength $unplanned] ports have no planned side: [some $unplanned]"
}
if {$unplaced ne {}} {
    miss "pins: [llength $unplaced] ports are not placed: [some $unplaced]"
}
if {$wrong ne {}} {
    miss "pins: [llength $wrong] pins on the wrong side: [some $wrong]"
}
if {$unplanned eq {} && $unplaced eq {} && $wrong eq {}} {
    pass "pins: $placed pin shapes on their planned sides"
}

# Check routing and pins above the top layer
set high [dict create]
foreach name $high_pins {
    dict lappend high pins $name
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getNumber] > $top_number} {
                dict lappend high "supply wires" "[$net getName] on [$layer getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$op == $::odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        }
        if {$layer ne "NULL" && [$layer getNumber] > $top_number} {
            dict lappend high "signal wires" "[$net getName] on [$layer getName]"
            break
        }
    }
}
if {[dict size $high] == 0} {
    pass "layers: no routing or pin above $top_layer_name"
} else {
    dict for {kind names} $high {
        miss "layers: [llength [lsort -unique $names]] $kind above $top_layer_name: [some [lsort -unique $names]]"
    }
}

# Sort the sequential cells
proc cell_kind {master} {
    set name [$master getName]
    if {[regexp {^SDF[HL]x} $name]} { return scan }
    if {[regexp {^(DFF|ASYNC_DFF)} $name]} { return flop }
    if {[regexp {^(BUF|HB\d|INV|CKINV)} $name]} { return pass }
    if {[regexp {^D[HL]Lx} $name]} { return pass }
    return other
}
set scan_flops {}
set plain_flops {}
foreach inst $cells {
    switch [cell_kind [$inst getMaster]] {
        scan { lappend scan_flops $inst }
        flop { lappend plain_flops [$inst getName] }
    }
}

# Follow a chain net through buffers, inverters and lockup latches to the next scan input or port
proc successors {net} {
    set found {}
    set stack [list $net]
    set seen [dict create]
    while {$stack ne {}} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            switch [cell_kind [$inst getMaster]] {
                scan {
                    if {$pin eq "SI"} {
                        lappend found [list flop $inst]
                    }
                }
                pass {
                    if {$pin ne "CLK"} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend stack [$output getNet]
                            }
                        }
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
    }
    return $found
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Trace the chains
set stitched 0
set inputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        miss "chains: the design has no port scan_in\[$chain\]"
        continue
    }
    lappend inputs $chain $bterm
    set net [$bterm getNet]
    if {$net ne "NULL" && [successors $net] ne {}} {
        incr stitched
    }
}
set owner [dict create]
set lengths {}
if {$stitched == 0 && $pre_scan} {
    puts "note: chains: not stitched, and not judged before stitching (--pre-scan)"
    puts "note: chains: [llength $scan_flops] scan flops and [llength $plain_flops] other flip-flops"
} elseif {$stitched == 0} {
    miss "chains: not stitched (no scan_in port reaches a scan flop); give --pre-scan for a design from before stitching"
} else {
    foreach {chain bterm} $inputs {
        set net [$bterm getNet]
        set last "scan_in\[$chain\]"
        set length 0
        while 1 {
            if {$net eq "NULL"} {
                miss "chains: chain $chain stops at $last, whose output is not connected"
                break
            }
            set next [successors $net]
            if {[llength $next] == 0} {
                miss "chains: chain $chain stops after $last, which reaches no scan input or port"
                break
            }
            if {[llength $next] > 1} {
                set names {}
                foreach item $next {
                    lappend names [expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [[lindex $item 1] getName]}]
                }
                miss "chains: chain $chain forks after $last into [some $names]"
                break
            }
            lassign [lindex $next 0] kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$chain\]"} {
                    miss "chains: chain $chain ends at $item, not scan_out\[$chain\]"
                }
                break
            }
            set name [$item getName]
            if {[dict exists $owner $name]} {
                miss "chains: $name is reached by chain [dict get $owner $name] and again by chain $chain"
                break
            }
            dict set owner $name $chain
            incr length
            set last $name
            set net [output_net $item]
        }
        lappend lengths $length
        puts "chains: chain $chain holds $length scan flops"
    }

    # Check the chains' coverage and balance
    set left_out {}
    foreach inst $scan_flops {
        if {![dict exists $owner [$inst getName]]} {
            lappend left_out [$inst getName]
        }
    }
    if {$left_out ne {}} {
        miss "chains: [llength $left_out] scan flops are in no chain: [some $left_out]"
    } else {
        pass "chains: all [llength $scan_flops] scan flops lie in a chain, each once"
    }
    if {$lengths ne {}} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        if {$longest - $shortest > 1} {
            miss "chains: lengths $shortest to $longest, more than one flop apart"
        } else {
            pass "chains: [llength $lengths] chains of $shortest to $longest flops"
        }
    }
}
if {$plain_flops ne {}} {
    if {$stitched == 0 && $pre_scan} {
        puts "note: chains: [llength $plain_flops] flip-flops are not scan flops yet: [some $plain_flops]"
    } else {
        miss "chains: [llength $plain_flops] flip-flops are not scan flops: [some $plain_flops]"
    }
}

# Check that scan_en drives every scan enable
proc enable_source {net} {
    set inversions 0
    set seen [dict create]
    while {$net ne "NULL" && ![dict exists $seen $net]} {
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [cell_kind [$driver getMaster]] ne "pass"} {
            return [list [expr {$driver eq "NULL" ? "nothing" : [$driver getName]}] $inversions]
        }
        if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} {
            incr inversions
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return [list nothing $inversions]
}
if {$stitched > 0 || !$pre_scan} {
    set sources [dict create]
    set stray {}
    foreach inst $scan_flops {
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL"} {
            lappend stray "[$inst getName] (open)"
            continue
        }
        if {![dict exists $sources $net]} {
            dict set sources $net [enable_source $net]
        }
        lassign [dict get $sources $net] source inversions
        if {$source ne "scan_en" || $inversions % 2} {
            lappend stray "[$inst getName] (from $source)"
        }
    }
    if {$stray ne {}} {
        miss "chains: [llength $stray] scan enables are not driven by scan_en through buffers: [some $stray]"
    } elseif {$scan_flops ne {}} {
        pass "chains: scan_en drives the scan enable of all [llength $scan_flops] scan flops"
    }
}

# Report
if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
