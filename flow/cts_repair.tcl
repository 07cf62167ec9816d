# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_clock_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Walk the tree's buffers from the root, listing its nets
set root [$block findNet $::clock_root_net]
set tree_nets [list $root]
set pending [list $root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_inverter $inst]} {
            error "clock tree: inverter [$inst getName] in the tree; the SRAM taps assume buffers"
        }
        if {[is_clock_buffer $inst]} {
            set child [output_net $inst]
            if {$child ne "NULL" && [lsearch -exact $tree_nets $child] < 0} {
                lappend tree_nets $child
                lappend pending $child
            }
        }
    }
}
puts "clock tree: [llength $tree_nets] buffered nets under the root"

# Time with the built tree: port budgets now follow the registers' mean arrival
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
estimate_parasitics -placement

# Hang each SRAM on the register tree through a buffer of its own beside its
# clock pin. The buffer's input goes to the tree net near the SRAM that brings
# its clock closest to SRAM_CLOCK_ADVANCE ahead of the mean arrival at the
# registers that drive the SRAM. That covers most of the SRAMs' 55 ps derated
# hold without delay chains on their inputs.
set advance $::env(SRAM_CLOCK_ADVANCE)
set reach [expr {round($::env(SRAM_CLOCK_REACH) * $dbu)}]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set pin [get_pins $inst_name/$pin_name]

    # Aim at the registers that drive its inputs
    set sum 0.0
    set count 0
    foreach start [get_fanin -to [get_pins $inst_name/* -filter "direction == input"] -startpoints_only] {
        if {![get_property $start is_register_clock]} continue
        set arrival [get_property $start arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "clock tree: no registers drive $inst_name"
    }
    set target [expr {$sum / $count - $advance}]

    # Own buffer just outside the macro, level with the pin
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - 3 * $dbu}]
    } else {
        set x [expr {[$box xMax] + 3 * $dbu}]
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block sram_clock_$index]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    $iterm connect $branch
    incr index

    # Try the tree nets within reach and keep the one nearest the aim
    set best NULL
    set best_error 0
    set best_arrival 0
    foreach net $tree_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set driver_x $pin_x
            set driver_y $pin_y
        } else {
            lassign [[$driver getInst] getLocation] driver_x driver_y
        }
        if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $reach && $net ne $root} continue
        if {$net eq $root && [info exists ::env(SRAM_CLOCK_SKIP_ROOT)]} continue
        [$buffer findITerm A] connect $net
        # Each buffer cell of SRAM_CLOCK_BUFFERS, where given, or the one
        set masters [list $buffer_master]
        if {[info exists ::env(SRAM_CLOCK_BUFFERS)]} {
            set masters {}
            foreach name $::env(SRAM_CLOCK_BUFFERS) {
                lappend masters [[ord::get_db] findMaster $name]
            }
        }
        foreach master $masters {
            if {[$buffer getMaster] ne $master} {
                $buffer swapMaster $master
            }
            estimate_parasitics -placement
            set arrival [get_property $pin arrival_max_rise]
            set miss [expr {abs($arrival - $target)}]
            if {$best eq "NULL" || $miss < $best_error} {
                set best $net
                set best_master $master
                set best_error $miss
                set best_arrival $arrival
            }
        }
        [$buffer findITerm A] disconnect
    }
    if {[$buffer getMaster] ne $best_master} {
        $buffer swapMaster $best_master
    }
    [$buffer findITerm A] connect $best
    puts [format "clock tree: %s/%s through %s (%s) from %s, arrival %.1f ps for an aim of %.1f ps" \
        $inst_name $pin_name [$buffer getName] [$best_master getName] [$best getName] $best_arrival $target]
}

# Restitch the scan chains in the order of the built tree, ahead of hold repair
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# Free the kit's delay cells for hold repair. The platform bars every xp cell
# for its weak drive, but a hold cell drives one short net, and HB4xp67 gives
# 35 ps at the fast corner in the area of a BUFx4, which gives 20.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# Setup and hold at both corners, then legal places for the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
