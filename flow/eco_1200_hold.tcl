# Ingress hold after the timing ECO's repair

# The repair can leave a few port registers short of hold at FF while their
# inputs keep 15 to 35 ps of setup in hand at SS (run r14), because its
# smallest step costs more setup than the repair's margins leave. Put an SLVT
# delay cell in front of each such register whose setup in hand covers the
# cell's delay at SS, or else the next size of a delay cell already on its
# path, and place and route the changed cells with every other cell held
# where it is. Then tune the thresholds of the cells between each port
# and its register, which keeps every footprint and wire, one step at a time:
# slower where hold is short while setup keeps its margin, faster where setup
# is short while hold keeps its aim, each time the change with the best gain
# for its cost. The aim is 4 ps of hold, since sign-off read the ingress hold
# from 3.3 ps under to 2.3 ps over this extraction (run r14), and setup keeps
# 0.5 ps, since this extraction reads the ingress setup 3 to 6 ps under
# sign-off's (run r15). Slacks are in ps, the unit of the kit's Liberty.
source $::env(ECO_HOOKS)
set hold_aim 4.0
if {[info exists ::env(ECO_INGRESS_HOLD_AIM)]} {
    set hold_aim $::env(ECO_INGRESS_HOLD_AIM)
}
set setup_keep 0.5
set delay_cell HB1xp67_ASAP7_75t_SL
set delay_cell_slow 22.2

# Extra delay of the next size of delay cell, in each threshold, at FF and SS
set size_steps {SL {5.2 8.7} L {6.0 10.8} R {7.3 14.8}}

# Cells between a register's D pin and its port
proc input_path_cells {inst} {
    set cells {}
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} break
        lappend cells $cell
        set net [[$cell findITerm A] getNet]
    }
    return $cells
}

# The same cell one threshold slower or faster, or nothing
proc other_threshold {master direction} {
    if {$direction eq "slower"} {
        set steps {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
    } else {
        set steps {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
    }
    foreach {from to} $steps {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

proc d_pin {inst} {
    set pin [get_pins -quiet "[$inst getName]/D"]
    if {[llength $pin] != 1} {
        error "ingress hold: no D pin on [$inst getName]"
    }
    return $pin
}

# Delay cells
eco_extract $rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental
set added {}
set resized_cells {}
foreach inst [port_register_insts] {
    set pin [d_pin $inst]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold >= $hold_aim} continue
    if {$setup - $setup_keep < $delay_cell_slow} {
        # Too little for a new cell: take the next size of a delay cell on
        # the path instead, where its extra delay fits
        set resized 0
        foreach cell [input_path_cells $inst] {
            set master [[$cell getMaster] getName]
            if {![regexp {^HB([123])xp67_ASAP7_75t_(SL|L|R)$} $master -> size flavor]} continue
            lassign [dict get $size_steps $flavor] fast slow
            if {$fast < $hold_aim - $hold || $slow > $setup - $setup_keep} continue
            set bigger HB[expr {$size + 1}]xp67_ASAP7_75t_$flavor
            $cell swapMaster [[ord::get_db] findMaster $bigger]
            lappend resized_cells [$cell getName]
            puts [format "ingress hold: %s has %.1f ps of hold and %.1f ps of setup, %s made %s" \
                [$inst getName] $hold $setup [$cell getName] $bigger]
            set resized 1
            break
        }
        if {!$resized} {
            puts [format "ingress hold: %s has %.1f ps of hold and %.1f ps of setup, too little for a delay cell" \
                [$inst getName] $hold $setup]
        }
        continue
    }
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ingress_hold -net_name ingress_hold_net]
    lappend added [get_full_name $buffer]
    puts [format "ingress hold: %s has %.1f ps of hold and %.1f ps of setup, given a delay cell" \
        [$inst getName] $hold $setup]
}
puts "ingress hold: [llength $added] delay cells added, [llength $resized_cells] resized"

# Place the new and resized cells with the rest held, then route what
# changed, the resized cells' nets from scratch
set changed [concat $added $resized_cells]
if {[llength $changed]} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach name $resized_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
global_route -end_incremental
if {[llength $changed]} {
    detailed_route -verbose 1
}

# Threshold steps on the routed result
eco_extract $rules
set db [ord::get_db]
set steps 0
set short 0
foreach inst [port_register_insts] {
    set pin [d_pin $inst]
    foreach {direction check} {slower hold faster setup} {
        while {1} {
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$check eq "hold" && $hold >= $hold_aim} break
            if {$check eq "setup" && $setup >= $setup_keep} break
            set best ""
            set best_score 0.0
            foreach cell [input_path_cells $inst] {
                set master [[$cell getMaster] getName]
                set other [other_threshold $master $direction]
                if {$other eq ""} continue
                $cell swapMaster [$db findMaster $other]
                set new_hold [get_property $pin slack_min]
                set new_setup [get_property $pin slack_max]
                $cell swapMaster [$db findMaster $master]
                if {$check eq "hold"} {
                    if {$new_setup < $setup_keep || $new_hold <= $hold} continue
                    set score [expr {($new_hold - $hold) / max($setup - $new_setup, 0.1)}]
                } else {
                    if {$new_hold < $hold_aim || $new_setup <= $setup} continue
                    set score [expr {($new_setup - $setup) / max($hold - $new_hold, 0.1)}]
                }
                if {$score > $best_score} {
                    set best [list $cell $other]
                    set best_score $score
                }
            }
            if {$best eq ""} break
            lassign $best cell other
            $cell swapMaster [$db findMaster $other]
            incr steps
        }
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold < $hold_aim || $setup < $setup_keep} {
        puts [format "ingress hold: %s ends at %.1f ps of hold and %.1f ps of setup" [$inst getName] $hold $setup]
        incr short
    }
}
puts "ingress hold: $steps threshold steps, $short registers short of the aims"
