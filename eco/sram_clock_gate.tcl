# SRAM clock gates on release 2.1's final layout

# Both corners, SRAMs last; the SRAMs have one view for both
set macro_count $::env(ECO_MACRO_LIBS)
set macros [lrange $::env(ECO_LIBS_SLOW) end-[expr {$macro_count - 1}] end]
set slow [lrange $::env(ECO_LIBS_SLOW) 0 end-$macro_count]
set fast [lrange $::env(ECO_LIBS_FAST) 0 end-$macro_count]
foreach lib [concat $slow $fast $macros] {
    read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# Both modes at both corners, so that hold in scan shift is repaired too
set ::clock_tree_built 1
read_sdc -mode func $::env(ECO_SDC_FUNC)
read_sdc -mode shift $::env(ECO_SDC_SHIFT)

# Both modes hold scan_en constant, which would hide the gates' test enable
# loads from the slew and load repair
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [concat $slow $macros]
    define_scene ${mode}_fast -mode $mode -liberty [concat $fast $macros]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_HOOKS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
eco_extraction_setup $rules

# Worst slacks, and each SRAM's enable and clock pin
proc report_sram_clocks {label} {
    puts "sram clock gate: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
        set name [get_full_name $macro]
        set line "sram clock gate: $label $name"
        foreach pin {ce_in clk} {
            set paths [find_timing_paths -to [get_pins $name/$pin] -path_delay max -group_path_count 1]
            if {[llength $paths]} {
                append line [format " %s setup %.1f ps" $pin [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
            }
        }
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name/clk]] -filter "direction == output"]
        set gate [get_cells -of_objects $driver]
        append line ", clock from [get_full_name $gate] ([get_property $gate ref_name])"
        if {[string match ICG* [get_property $gate ref_name]]} {
            set paths [find_timing_paths -to [get_pins [get_full_name $gate]/ENA] -path_delay max -group_path_count 1]
            if {[llength $paths]} {
                append line [format ", enable setup %.1f ps" [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
            }
        }
        puts $line
    }
}
eco_extract $rules
report_sram_clocks before

# Each macro's clock arrival before the ECO, read as the slowest scene gives
# it, which the gates' sizes aim to keep
proc clock_arrival {macro_name} {
    return [expr {[get_property [get_pins $macro_name/clk] arrival_max_rise] * 1.0}]
}
set start_arrival [dict create]
foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
    set name [get_full_name $macro]
    dict set start_arrival $name [clock_arrival $name]
}

# Keep each macro at least SRAM_ADVANCE_LEAST (ps) ahead of the mean clock
# arrival of the registers that drive its inputs: the aim is 30 to 55 ps at
# SS, and the sizing below stops within 2 ps of its target. Release 2.5's
# tree left a reorder macro 31.9 ps ahead before the gates, and 29.8 ps
# after them (run r26).
set advance_least 34.0
if {[info exists ::env(SRAM_ADVANCE_LEAST)]} {
    set advance_least $::env(SRAM_ADVANCE_LEAST)
}
foreach name [dict keys $start_arrival] {
    set sum 0.0
    set count 0
    foreach start [get_fanin -to [get_pins -quiet $name/* -filter "direction == input"] -startpoints_only] {
        if {![get_property $start is_register_clock]} continue
        set arrival [get_property $start arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} continue
    set latest [expr {$sum / $count - $advance_least}]
    if {[dict get $start_arrival $name] > $latest} {
        puts [format "sram clock gate: %s aimed at %.1f ps, %.1f ps ahead of its driving registers, not at %.1f ps" \
            $name $latest $advance_least [dict get $start_arrival $name]]
        dict set start_arrival $name $latest
    }
}

# Track the edits so that global routing updates the nets they touch
global_route -start_incremental

# The macros of the start
set start_insts [$block getInsts]
set macros {}
foreach inst $start_insts {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 11} {
    error "sram clock gate: [llength $macros] macros in the start, not 11"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "sram clock gate: net [$net getName] has no driver"
}

# The test enable of the start's clock gate nearest to a point
set start_gates {}
foreach inst $start_insts {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend start_gates $inst
    }
}
proc nearest_test_enable {x y} {
    set best {}
    set best_distance {}
    foreach gate $::start_gates {
        lassign [$gate getLocation] gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $gate
            set best_distance $distance
        }
    }
    return [[$best findITerm SE] getNet]
}

# Each gate goes between its macro's clock buffer and the macro: the buffer's
# output net drives the gate's clock input, a new net takes the gated clock
# to the macro's clock pin, the macro's enable net drives the gate's enable,
# and the nearest clock gate's test enable net drives its test enable. The
# buffers stay where they are and their feed nets keep their pins, so that
# no register's clock moves by more than a buffer's threshold swap below can
# move it (run r20: the same gates in the buffers' places loaded the taps
# with their clock pins and moved the port registers and the reference
# register of the port budgets). Each gate starts as the kit's LVT ICGx4, the clock tree's own
# gate and threshold, and is sized below.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set new_insts {}
set gate_buffer [dict create]
set touched_nets {}
foreach macro $macros {
    set macro_name [$macro getName]
    set clock_net [[$macro findITerm clk] getNet]
    set enable_net [[$macro findITerm ce_in] getNet]
    set buffer [[net_driver $clock_net] getInst]
    set buffer_master [[$buffer getMaster] getName]
    if {![string match BUF* $buffer_master] || [llength [$clock_net getITerms]] != 2} {
        error "sram clock gate: $macro_name/clk is not driven by a buffer of its own ($buffer_master)"
    }
    lassign [$buffer getLocation] x y
    set test_enable_net [nearest_test_enable $x $y]

    # The gate's name follows the wrapper's instance in the changed sources
    regsub {\.u_macro$} $macro_name {.u_clock_gate.u_cell} gate_name
    set gate [odb::dbInst_create $block $gate_master $gate_name]
    if {$gate eq "NULL"} {
        error "sram clock gate: could not add $gate_name"
    }
    set gated_net [odb::dbNet_create $block "[$clock_net getName]_gated"]
    $gated_net setSigType CLOCK
    [$macro findITerm clk] disconnect
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm GCLK] connect $gated_net
    [$macro findITerm clk] connect $gated_net
    [$gate findITerm ENA] connect $enable_net
    [$gate findITerm SE] connect $test_enable_net
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend new_insts $gate
    dict set gate_buffer [$gate getName] $buffer
    lappend touched_nets $clock_net $gated_net $enable_net $test_enable_net
    puts "sram clock gate: $gate_name behind $buffer_master [$buffer getName] on [$clock_net getName] -> [$gated_net getName], enable [$enable_net getName], test enable [$test_enable_net getName]"
}
puts "sram clock gate: [llength $new_insts] gates added"

# Tie the gates to the supplies and give them legal sites; the start stays
# where it is
global_connect
remove_fillers
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
set start_insts [lmap inst [$block getInsts] {expr {[dict exists $new_names [$inst getName]] ? [continue] : $inst}}]
set locked {}
foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Legalize the gates and route the nets whose pins changed afresh
proc place_and_route {gates nets round} {
    detailed_placement
    check_placement -verbose
    foreach gate $gates {
        puts "sram clock gate: round $round [$gate getName] [[$gate getMaster] getName] at [$gate getLocation]"
    }
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_REPORTS)/sram_clock_gate_route_drc.rpt -verbose 1
    eco_extract $::rules
}
place_and_route $new_insts $touched_nets 0

# The next faster threshold of the same footprint: RVT to LVT, LVT to SLVT
proc faster_threshold {master} {
    if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} { return $faster }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} { return $faster }
    return ""
}
# Does a buffer's feed net also clock the ingress input registers? Their
# clock gate hangs on the port tap, a small buffer whose load sets the
# ingress window, so a threshold swap of a buffer on it changes the window
# (run r20: a swapped buffer on the port tap took the clock gates' slew at
# SS from 183.6 to 188.6 ps and moved the port registers 2.5 ps at FF).
proc clocks_ports {buffer} {
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[[$iterm getInst] getName] eq "u_ingress.u_input_gate.u_cell"} {
            return 1
        }
    }
    return 0
}

# The kit's gates from the fastest to the slowest at SS, by the delay (ps)
# from clock to gated clock at 40 ps of input slew into 23 fF, about an SRAM
# clock pin and its wire, as the kit's tables give it
set gate_delays {
    ICGx8DC_ASAP7_75t_SL 28.0  ICGx6p67DC_ASAP7_75t_SL 29.9  ICGx8DC_ASAP7_75t_L 34.9
    ICGx6p67DC_ASAP7_75t_L 37.2  ICGx5_ASAP7_75t_SL 43.5  ICGx4_ASAP7_75t_SL 45.8
    ICGx8DC_ASAP7_75t_R 46.5  ICGx6p67DC_ASAP7_75t_R 49.3  ICGx3_ASAP7_75t_SL 51.6
    ICGx5_ASAP7_75t_L 53.3  ICGx4_ASAP7_75t_L 56.0  ICGx3_ASAP7_75t_L 62.9
    ICGx2_ASAP7_75t_SL 65.1  ICGx5_ASAP7_75t_R 69.2  ICGx4_ASAP7_75t_R 72.8
    ICGx2_ASAP7_75t_L 78.8  ICGx3_ASAP7_75t_R 81.7  ICGx2_ASAP7_75t_R 101.9
}

# Each gate's size and threshold keeps its macro's clock arrival closest to
# its aim above: from the arrival measured on the routed gates, the gate
# whose delay in the table makes up the difference; where even the fastest
# gate leaves the macro late, its buffer takes the next faster threshold of
# the same footprint, unless its feed also clocks the ingress input
# registers. Rounds go on until every macro is within 2 ps or no cell
# changes, at most four, and a last round only reads.
set tolerance 2.0
set fastest [lindex $gate_delays 0]
set tried [dict create]
for {set round 1} {$round <= 5} {incr round} {
    set changes {}
    foreach gate $new_insts {
        set macro_name [regsub {\.u_clock_gate\.u_cell$} [string map {\\ {}} [$gate getName]] {.u_macro}]
        set shift [expr {[clock_arrival $macro_name] - [dict get $start_arrival $macro_name]}]
        set master [[$gate getMaster] getName]
        set buffer [dict get $gate_buffer [$gate getName]]
        puts [format "sram clock gate: round %d %s %s behind %s, clock %+.1f ps from its aim" \
            $round $macro_name $master [[$buffer getMaster] getName] $shift]
        dict set tried [$gate getName] $master $shift
        if {$round == 5 || abs($shift) <= $tolerance} continue
        set target [expr {[dict get $gate_delays $master] - $shift}]
        set best $master
        foreach {candidate delay} $gate_delays {
            if {abs($delay - $target) < abs([dict get $gate_delays $best] - $target)} {
                set best $candidate
            }
        }
        # A gate tried before is not tried again: the closest one measured stands
        if {[dict exists $tried [$gate getName] $best]} {
            dict for {candidate measured} [dict get $tried [$gate getName]] {
                if {abs($measured) < abs([dict get $tried [$gate getName] $best])} {
                    set best $candidate
                }
            }
        }
        if {$best ne $master} {
            lappend changes $gate $best
        } elseif {$master eq $fastest && $shift > 0 && ![clocks_ports $buffer]} {
            set faster [faster_threshold [[$buffer getMaster] getName]]
            if {$faster ne ""} {
                lappend changes $buffer $faster
            }
        }
    }
    if {[llength $changes] == 0} break
    global_route -start_incremental
    set changed {}
    set nets {}
    foreach {inst master} $changes {
        $inst swapMaster [$db findMaster $master]
        lappend changed $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [$iterm getNet]
            }
        }
    }
    place_and_route $changed $nets $round
}
report_sram_clocks "after sizing"

# Where an enable is short of 10 ps at its gate, its logic gets back the
# faster thresholds of the same footprint, cell by cell along its worst path,
# RVT to LVT and then LVT to SLVT
proc enable_slack {gate} {
    set paths [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay max -group_path_count 1]
    return [list [expr {[get_property [lindex $paths 0] slack] * 1.0}] [lindex $paths 0]]
}
set enable_margin 10.0
set swaps 0
foreach gate $new_insts {
    for {set step 0} {$step < 40} {incr step} {
        lassign [enable_slack $gate] slack path
        if {$slack >= $enable_margin} break
        set swapped 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[catch {set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]}]} continue
            if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master]} continue
            set faster [faster_threshold $master]
            if {$faster eq ""} continue
            $inst swapMaster [$db findMaster $faster]
            puts "sram clock gate: enable of [$gate getName] at $slack ps: [$inst getName] $master -> $faster"
            incr swaps
            set swapped 1
            break
        }
        if {!$swapped} break
    }
    puts [format "sram clock gate: enable of %s %.1f ps" [$gate getName] [lindex [enable_slack $gate] 0]]
}
puts "sram clock gate: $swaps threshold swaps on enable logic"

# Repair setup and hold with release 2.1's margins on the nets into the
# macros and the gates alone: the start's cells and every other net are held
# as they are, so that no path the ECO did not touch gains a buffer. (A
# repair over the whole design here read the ingress inputs' hold as this
# session's constraints place the port budgets, which is not sign-off's
# reading, and its hold buffers cost the ingress setup.)
set repair_nets [dict create]
foreach inst [concat $macros $new_insts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ni {SIGNAL}} continue
        if {[[$iterm getMTerm] getName] in {clk CLK}} continue
        dict set repair_nets [$net getName] 1
    }
}
set held_nets 0
foreach net [$block getNets] {
    if {![dict exists $repair_nets [$net getName]]} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
foreach inst $start_insts {
    $inst setDoNotTouch 1
}
puts "sram clock gate: repair on [dict size $repair_nets] nets, $held_nets held"
set setup_margin 2.0
set hold_margin 8.0
eco_repair $setup_margin $hold_margin $rules
foreach inst $start_insts {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Fill the rows again and tie every new cell to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_extract $rules
report_sram_clocks after
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(ECO_OUT)
