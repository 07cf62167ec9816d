# Designed clock tree, built ahead of the tree builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set db [ord::get_db]

# Weighted k-means on points {object x y weight}: returns the centres and
# each point's centre, seeded on the points spread along x
proc clusters {points count} {
    set sorted [lsort -real -index 1 $points]
    set step [expr {double([llength $sorted]) / $count}]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $sorted [expr {int(($i + 0.5) * $step)}]] object x y
        lappend centres [list $x $y]
    }
    for {set round 0} {$round < 30} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0.0}]
        set assignment {}
        foreach point $points {
            lassign $point object x y weight
            set best 0
            set best_distance inf
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lappend assignment $best
            lassign [lindex $sums $best] sx sy sw
            lset sums $best [list [expr {$sx + $weight * $x}] [expr {$sy + $weight * $y}] [expr {$sw + $weight}]]
        }
        set moved {}
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $sums $i] sx sy sw
            if {$sw > 0} {
                lappend moved [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
            } else {
                lappend moved [lindex $centres $i]
            }
        }
        set centres $moved
    }
    return [list $centres $assignment]
}

# A point off the macros: pushed to the nearest edge of any macro it falls on
proc clear_of_macros {block x y} {
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {2 * $dbu}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            set moves [list \
                [list [expr {[$box xMin] - $margin}] $y [expr {$x - [$box xMin]}]] \
                [list [expr {[$box xMax] + $margin}] $y [expr {[$box xMax] - $x}]] \
                [list $x [expr {[$box yMin] - $margin}] [expr {$y - [$box yMin]}]] \
                [list $x [expr {[$box yMax] + $margin}] [expr {[$box yMax] - $y}]]]
            lassign [lindex [lsort -real -index 2 $moves] 0] x y
        }
    }
    return [list [expr {round($x)}] [expr {round($y)}]]
}

# A new clock buffer at a point, from one net to a new net named after it
# (a netlist keeps instances and nets in one name space)
proc clock_buffer {block name master x y input} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}[clear_of_macros $block $x $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}

# Centroid of a list of instances
proc centroid {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# Registers of a net split into clusters, each behind a cluster buffer at its
# centroid on the net
proc cluster_registers {block net size most master prefix} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend pins [list $iterm $x $y 1]
        }
    }
    set count [expr {min($most, max(1, int(ceil(double([llength $pins]) / $size))))}]
    lassign [clusters $pins $count] centres assignment
    foreach pin $pins {
        [lindex $pin 0] disconnect
    }
    set outputs {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] x y
        lappend outputs [clock_buffer $block ${prefix}_$i $master $x $y $net]
    }
    foreach pin $pins index $assignment {
        [lindex $pin 0] connect [lindex $outputs $index]
    }
    return $count
}

# A port gate's registers split into branches by place, each behind a branch
# buffer at its centroid on the gate's net, and clustered under it
proc branch_registers {block net branches master size most cluster_master prefix} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend pins [list $iterm $x $y 1]
        }
    }
    lassign [clusters $pins $branches] centres assignment
    foreach pin $pins {
        [lindex $pin 0] disconnect
    }
    set outputs {}
    for {set i 0} {$i < $branches} {incr i} {
        lassign [lindex $centres $i] x y
        lappend outputs [clock_buffer $block ${prefix}_branch_$i $master $x $y $net]
    }
    foreach pin $pins index $assignment {
        [lindex $pin 0] connect [lindex $outputs $index]
    }
    set count 0
    for {set i 0} {$i < $branches} {incr i} {
        incr count [cluster_registers $block [lindex $outputs $i] $size $most $cluster_master ${prefix}_branch_${i}_cluster]
    }
    return $branches
}

# The clock mux, found through the clock port's fanout, and its net
set mux [$block findInst [get_full_name [get_cells -hierarchical *clock_mux*u_mux]]]
set root [[$mux findITerm Y] getNet]
set clock_port [$block findBTerm clk]
puts "clock tree: root net [$root getName] under [$mux getName], [llength [$root getITerms]] pins"

# The root's sinks: free register clock pins and clock gates
set free_pins {}
set gates {}
foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend free_pins $iterm
    }
}
puts "clock tree: [llength $free_pins] free register clock pins, [llength $gates] clock gates"

# Port registers: the ingress registers and the s_axis_tready register, found
# from their ports, and the clock gates whose registers are mostly port
# registers
set port_registers [dict create]
foreach pin [get_fanout -from [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}] -endpoints_only] {
    dict set port_registers [$block findInst [get_full_name [get_property $pin instance]]] 1
}
foreach pin [get_fanin -to [get_ports s_axis_tready] -startpoints_only] {
    dict set port_registers [$block findInst [get_full_name [get_property $pin instance]]] 1
}
set port_free_pins {}
set other_free_pins {}
foreach iterm $free_pins {
    if {[dict exists $port_registers [$iterm getInst]]} {
        lappend port_free_pins $iterm
    } else {
        lappend other_free_pins $iterm
    }
}
set free_pins $other_free_pins
set port_gates {}
foreach gate $gates {
    set ported 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        incr count
        if {[dict exists $port_registers [$iterm getInst]]} {
            incr ported
        }
    }
    if {2 * $ported > $count} {
        lappend port_gates $gate
    }
}
puts "clock tree: [dict size $port_registers] port registers, [llength $port_free_pins] of them free, [llength $port_gates] port clock gates"
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}

# The mux to the middle of the core, the port's buffer at the port, the
# trunk buffer beside the mux
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
$mux setLocation {*}[clear_of_macros $block $middle_x $middle_y]
$mux swapMaster [$db findMaster $::env(CLOCK_MUX_CELL)]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
}
set port_buffer_net [clock_buffer $block clock_root [$db findMaster $::env(CLOCK_ROOT_CELL)] \
    [$port_box xMin] [expr {[$core yMin] + $dbu}] $port_net]
[$mux findITerm A1] connect $port_buffer_net
lassign [$mux getLocation] mux_x mux_y

# Free registers in groups behind middle buffers, which take the clock
# gates' place in the tree
set points {}
foreach iterm $free_pins {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y 1]
}
set groups [expr {max(1, int(ceil(double([llength $points]) / $::env(CLOCK_FREE_GROUP))))}]
lassign [clusters $points $groups] centres assignment
set middle_nets {}
set holder [odb::dbNet_create $block clock_unplaced]
for {set i 0} {$i < $groups} {incr i} {
    lassign [lindex $centres $i] x y
    lappend middle_nets [clock_buffer $block clock_middle_$i [$db findMaster $::env(CLOCK_MIDDLE_CELL)] $x $y $holder]
}
foreach point $points index $assignment {
    [lindex $point 0] connect [lindex $middle_nets $index]
}
set port_middle_net ""
if {[llength $port_free_pins]} {
    set insts [lmap iterm $port_free_pins {$iterm getInst}]
    set port_middle_net [clock_buffer $block clock_middle_ports [$db findMaster $::env(CLOCK_PORT_MIDDLE_CELL)] \
        {*}[centroid $insts] $holder]
    foreach iterm $port_free_pins {
        $iterm connect $port_middle_net
    }
}

# Cluster buffers under each clock gate and middle buffer; each clock gate
# at the centroid of its clusters, sized by their number
set cluster_master [$db findMaster $::env(CLOCK_CLUSTER_CELL)]
set middles {}
foreach net $middle_nets {
    set count [cluster_registers $block $net $::env(CLOCK_CLUSTER_SIZE) $::env(CLOCK_CLUSTERS_MOST) $cluster_master [$net getName]_cluster]
    lappend middles [[$net getFirstOutput] getInst]
}
set port_middle ""
if {$port_middle_net ne ""} {
    branch_registers $block $port_middle_net 1 [$db findMaster $::env(CLOCK_PORT_BRANCH_CELL)] \
        $::env(CLOCK_PORT_CLUSTER_SIZE) $::env(CLOCK_PORT_CLUSTERS_MOST) $cluster_master clock_middle_ports
    set port_middle [[$port_middle_net getFirstOutput] getInst]
}
set index 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {[lsearch -exact $port_gates $gate] >= 0} {
        set count [branch_registers $block $gated $::env(CLOCK_PORT_BRANCHES) [$db findMaster $::env(CLOCK_PORT_BRANCH_CELL)] \
            $::env(CLOCK_PORT_CLUSTER_SIZE) $::env(CLOCK_PORT_CLUSTERS_MOST) $cluster_master clock_gate_${index}]
    } else {
        set count [cluster_registers $block $gated $::env(CLOCK_CLUSTER_SIZE) $::env(CLOCK_CLUSTERS_MOST) $cluster_master clock_gate_${index}_cluster]
    }
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[lsearch -exact $port_gates $gate] >= 0} {
        # A port gate at the middle of its clusters' span, so that its
        # farthest cluster is as near as can be
        set xs [lmap inst $loads {lindex [$inst getLocation] 0}]
        set ys [lmap inst $loads {lindex [$inst getLocation] 1}]
        $gate setLocation {*}[clear_of_macros $block \
            [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
    } else {
        $gate setLocation {*}[clear_of_macros $block {*}[centroid $loads]]
    }
    foreach {most cell} $::env(CLOCK_GATE_CELLS) {
        if {$count <= $most} break
    }
    $gate swapMaster [$db findMaster $cell]
    incr index
}
foreach middle [concat $middles [list $port_middle]] {
    if {$middle eq ""} continue
    set loads {}
    foreach iterm [[[$middle findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    $middle setLocation {*}[clear_of_macros $block {*}[centroid $loads]]
}

# Taps at the weighted centres of the clock gates and middle buffers
set points {}
foreach gate $gates {
    if {[lsearch -exact $port_gates $gate] >= 0} continue
    lassign [$gate getLocation] x y
    lappend points [list [$gate findITerm CLK] $x $y 1]
}
foreach middle $middles {
    lassign [$middle getLocation] x y
    lappend points [list [$middle findITerm A] $x $y 1]
}
lassign [clusters $points $::env(CLOCK_TAPS)] centres assignment

# The trunk buffer beside the mux, and the taps on it
set trunk [clock_buffer $block clock_trunk [$db findMaster $::env(CLOCK_TRUNK_CELL)] \
    [expr {$mux_x + 2 * $dbu}] $mux_y $root]
set tap_nets {}
for {set i 0} {$i < $::env(CLOCK_TAPS)} {incr i} {
    lassign [lindex $centres $i] x y
    lappend tap_nets [clock_buffer $block clock_tap_$i [$db findMaster $::env(CLOCK_TAP_CELL)] $x $y $trunk]
}
foreach point $points index $assignment {
    [lindex $point 0] connect [lindex $tap_nets $index]
}

# The port tap beside the mux, on the mux's net
set port_loads [lmap gate $port_gates {$gate findITerm CLK}]
if {$port_middle ne ""} {
    lappend port_loads [$port_middle findITerm A]
}
set port_tap_net [clock_buffer $block clock_tap_ports [$db findMaster $::env(CLOCK_PORT_TAP_CELL)] \
    [expr {$mux_x + 2 * $dbu}] [expr {$mux_y + 2 * $dbu}] $root]
foreach iterm $port_loads {
    $iterm connect $port_tap_net
}
odb::dbNet_destroy $holder
foreach net $tap_nets {
    puts "clock tree: [$net getName] drives [expr {[llength [$net getITerms]] - 1}] clock gates and middle buffers"
}

set_dont_touch [get_cells {clock_root clock_trunk clock_tap_* clock_middle_* *_cluster_* *_branch_*}]
