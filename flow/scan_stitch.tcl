# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![is_register $inst] && [$master getType] eq "CORE"}]
}

# Does the net reach the port through logic alone, looking back at most depth cells?
proc reaches_port {net port depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    if {$depth == 0} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![is_logic $inst]} continue
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[reaches_port [$input getNet] $port [expr {$depth - 1}]]} { return 1 }
        }
    }
    return 0
}

# The registers that the net feeds through logic alone, looking ahead at most depth cells
proc registers_fed {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {$depth > 0 && [is_logic $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_fed [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc has_loads {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { return 1 }
    }
    return 0
}

# Remove the buffers and inverters that fed nothing but a scan link, back to
# the register or the shared net that drove them
proc prune {net} {
    while {$net ne "NULL" && ![has_loads $net] && ![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} return
        set upstream NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set upstream [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Record the branch of the clock tree below a net as a list of items, each
# with the centre of its flops: the flops on the net itself, all the flops
# behind each clock gate on it, and each buffered branch below it. Returns the
# flops under the net.
proc measure_branch {net gate} {
    set leaves {}
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend leaves $inst
            dict set ::scan_leaf $inst [list [$net getName] $gate]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend children [list $output $gate branch] }
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} { lappend children [list $output [$inst getName] flops] }
        }
    }
    set groups {}
    if {[llength $leaves]} {
        lappend groups [list flops $leaves $leaves]
    }
    set below $leaves
    foreach child $children {
        lassign $child child_net child_gate kind
        set flops [measure_branch $child_net $child_gate]
        if {![llength $flops]} continue
        lappend groups [list $kind [expr {$kind eq "branch" ? $child_net : $flops}] $flops]
        lappend below {*}$flops
    }
    set items {}
    foreach group $groups {
        lassign $group kind content flops
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $flops {
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend items [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $kind $content]
    }
    dict set ::scan_branch $net $items
    return $below
}

# Index of the entry nearest the last flop placed. The first two elements of
# each entry are its coordinates.
proc nearest {entries} {
    lassign $::scan_position x y
    set best 0
    set best_distance -1
    for {set at 0} {$at < [llength $entries]} {incr at} {
        lassign [lindex $entries $at] x1 y1
        set distance [expr {abs($x1 - $x) + abs($y1 - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $at
            set best_distance $distance
        }
    }
    return $best
}

# Shorten a walk by reversing stretches of it (2-opt) while its start stays
# next to the last flop placed
proc untangle {walk} {
    set points [linsert $walk 0 $::scan_position]
    set count [llength $points]
    set improved 1
    set passes 0
    while {$improved && $passes < 20} {
        set improved 0
        incr passes
        for {set i 1} {$i < $count - 1} {incr i} {
            lassign [lindex $points [expr {$i - 1}]] ax ay
            lassign [lindex $points $i] bx by
            set last [expr {min($count - 1, $i + 60)}]
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                lassign [lindex $points $j] cx cy
                set old [expr {abs($ax - $bx) + abs($ay - $by)}]
                set new [expr {abs($ax - $cx) + abs($ay - $cy)}]
                if {$j + 1 < $count} {
                    lassign [lindex $points [expr {$j + 1}]] dx dy
                    set old [expr {$old + abs($cx - $dx) + abs($cy - $dy)}]
                    set new [expr {$new + abs($bx - $dx) + abs($by - $dy)}]
                }
                if {$new < $old} {
                    set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
                    lassign [lindex $points $i] bx by
                    set improved 1
                }
            }
        }
    }
    return [lrange $points 1 end]
}

# Append the units under a branch to the scan order. The items of a branch,
# and the flops of an item, are taken in a nearest-neighbour walk, which is
# then untangled.
proc order_branch {net} {
    set items [dict get $::scan_branch $net]
    while {[llength $items]} {
        set at [nearest $items]
        lassign [lindex $items $at] x y kind content
        set items [lreplace $items $at $at]
        if {$kind eq "branch"} {
            order_branch $content
            continue
        }
        set left {}
        foreach inst $content {
            if {[dict exists $::scan_unit $inst]} {
                lappend left [list {*}[centre $inst] $inst]
            }
        }
        set walk {}
        set start $::scan_position
        while {[llength $left]} {
            set at [nearest $left]
            lappend walk [lindex $left $at]
            set ::scan_position [lrange [lindex $left $at] 0 1]
            set left [lreplace $left $at $at]
        }
        set ::scan_position $start
        foreach point [untangle $walk] {
            set unit [dict get $::scan_unit [lindex $point 2]]
            lappend ::scan_order $unit
            set ::scan_position [centre [lindex $unit end]]
        }
    }
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] < $chain_count} {
    error "scan stitch: only [llength $flops] scan flops"
}

# Keep each reset synchronizer's first stage right ahead of its second stage, so
# that its output goes only to that stage and no chain ends on it
set follower {}
foreach flop $flops {
    set data [[$flop findITerm D] getNet]
    if {$data ne "NULL" && [reaches_port $data rst_n 4]} {
        set next [lindex [registers_fed [net_of [$flop findITerm QN] "[$flop getName]_qn"] 2] 0]
        if {$next eq ""} {
            error "scan stitch: the synchronizer stage [$flop getName] feeds no register"
        }
        dict set follower $flop $next
        puts "scan stitch: synchronizer [$flop getName] kept ahead of [$next getName]"
    }
}
set followers [dict values $follower]

# Units to order: a flop, or a synchronizer pair, at the first flop's place
set units {}
foreach flop $flops {
    if {$flop in $followers} continue
    set members [list $flop]
    if {[dict exists $follower $flop]} {
        lappend members [dict get $follower $flop]
    }
    lappend units [list {*}[centre $flop] $members]
}

# Find each chain's input net, past the port buffers
set input_nets {}
for {set index 0} {$index < $chain_count} {incr index} {
    set input_port [$block findBTerm "scan_in\[$index\]"]
    if {$input_port eq "NULL"} {
        error "scan stitch: no port scan_in\[$index\]"
    }
    set net [$input_port getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    lappend input_nets $net
}

# Split into 4 columns and each column into 4 bands of equal flop counts, then
# cut a chain from each band, with lengths that differ by at most one
proc split_even {units parts index} {
    set sorted [lsort -integer -index $index $units]
    set total 0
    foreach unit $sorted { incr total [llength [lindex $unit 2]] }
    set pieces {}
    set piece {}
    set count 0
    set done 0
    foreach unit $sorted {
        lappend piece $unit
        incr count [llength [lindex $unit 2]]
        set target [expr {($done + 1) * $total / $parts}]
        if {$count >= $target && [llength $pieces] < $parts - 1} {
            lappend pieces $piece
            set piece {}
            incr done
        }
    }
    lappend pieces $piece
    return $pieces
}

# Order a band as a serpentine over lanes 3 um high
proc serpentine {units} {
    set lane [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set lanes {}
    foreach unit $units {
        dict lappend lanes [expr {[lindex $unit 1] / $lane}] $unit
    }
    set order {}
    set forward 1
    foreach key [lsort -integer [dict keys $lanes]] {
        set row [lsort -integer -index 0 [dict get $lanes $key]]
        if {!$forward} { set row [lreverse $row] }
        lappend order {*}$row
        set forward [expr {!$forward}]
    }
    set flops {}
    foreach unit $order { lappend flops {*}[lindex $unit 2] }
    return $flops
}

set tree_order [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {!$tree_order} {
    # Before the tree: chains by location
    set chains {}
    foreach column [split_even $units 4 0] {
        foreach band [split_even $column 4 1] {
            lappend chains [serpentine $band]
        }
    }
} else {
    # After the tree: take the chains apart, keeping the port buffers, and
    # stitch them again branch by branch. Flops behind one clock gate share
    # their clock path down to it, and the reconvergence credit takes that
    # path off, so a link between them needs no hold delay. Links between
    # gates keep the derates of the whole uncommon path (up to 31 ps of skew
    # at the fast corner), which is why chains by location needed delay.
    puts "scan stitch: restitching [llength $flops] flops along the clock tree"
    for {set index 0} {$index < $chain_count} {incr index} {
        set output_port [$block findBTerm "scan_out\[$index\]"]
        set net [$output_port getNet]
        if {$net ne "NULL"} {
            $output_port disconnect
            prune $net
        }
    }
    foreach flop $flops {
        set iterm [$flop findITerm SI]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        $iterm disconnect
        if {$net ni $input_nets} { prune $net }
    }

    # Walk the tree from the net that the clock enters it by
    set iterm [[lindex $flops 0] findITerm CLK]
    while 1 {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            break
        }
    }
    set root [$iterm getNet]
    set ::scan_leaf {}
    set ::scan_branch {}
    measure_branch $root -
    set ::scan_unit {}
    foreach unit $units {
        dict set ::scan_unit [lindex $unit 2 0] [lindex $unit 2]
    }
    set ::scan_order {}
    set pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
    set ::scan_position [list [$pin_box xMin] [$pin_box yMin]]
    order_branch $root
    if {[llength $::scan_order] != [llength $units]} {
        error "scan stitch: the tree from [$root getName] reaches [llength $::scan_order] of [llength $units] scan units"
    }

    # Cut the order into chains of equal length. A synchronizer pair that
    # would overrun a chain trades places with the next single flop.
    set total [llength $flops]
    set base [expr {$total / $chain_count}]
    set extra [expr {$total % $chain_count}]
    set taken {}
    set next 0
    set chains {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set length [expr {$base + ($index < $extra)}]
        set chain {}
        while {[llength $chain] < $length} {
            while {[dict exists $taken $next]} { incr next }
            set at $next
            while {$at < [llength $::scan_order] && ([dict exists $taken $at]
                    || [llength $chain] + [llength [lindex $::scan_order $at]] > $length)} {
                incr at
            }
            if {$at >= [llength $::scan_order]} {
                error "scan stitch: no unit fits chain $index at [llength $chain] of $length flops"
            }
            lappend chain {*}[lindex $::scan_order $at]
            dict set taken $at 1
        }
        lappend chains $chain
    }
}

# Stitch each chain from its scan_in port to its scan_out port. SDFH has only QN,
# so each stage inverts; a chain of odd length ends in an inverter, which keeps
# scan_out equal to scan_in delayed by the chain length.
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lengths {}
set wire 0
set same_leaf 0
set same_gate 0
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set input_port [$block findBTerm "scan_in\[$index\]"]
    set output_port [$block findBTerm "scan_out\[$index\]"]
    if {$output_port eq "NULL"} {
        error "scan stitch: no port scan_out\[$index\]"
    }

    # Start a chain by location at the end nearer its scan_in port
    set pin [lindex [$input_port getBPins] 0]
    set pin_box [$pin getBBox]
    lassign [centre [lindex $chain 0]] first_x first_y
    lassign [centre [lindex $chain end]] last_x last_y
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {!$tree_order && abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
        set chain [lreverse $chain]
        foreach {flop next} [dict get $follower] {
            set at [lsearch -exact $chain $flop]
            if {$at >= 0} {
                set chain [lreplace $chain $at-1 $at $flop $next]
            }
        }
    }

    # Scan input
    set input_net [lindex $input_nets $index]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in_$index"]
        $input_port connect $input_net
    }
    [[lindex $chain 0] findITerm SI] connect $input_net

    # Register to register
    set previous [lindex $chain 0]
    foreach flop [lrange $chain 1 end] {
        [$flop findITerm SI] connect [net_of [$previous findITerm QN] "[$previous getName]_qn"]
        lassign [centre $previous] x0 y0
        lassign [centre $flop] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$tree_order} {
            lassign [dict get $::scan_leaf $previous] leaf0 gate0
            lassign [dict get $::scan_leaf $flop] leaf1 gate1
            incr same_leaf [expr {$leaf0 eq $leaf1}]
            incr same_gate [expr {$leaf0 ne $leaf1 && $gate0 eq $gate1}]
        }
        set previous $flop
    }

    # Scan output, cut from the constant that drove it. The last QN also feeds
    # logic, so the port gets a driver of its own: an inverter after an odd
    # number of stages, else a buffer.
    set tail [net_of [$previous findITerm QN] "[$previous getName]_qn"]
    if {[llength $chain] % 2} {
        set driver [odb::dbInst_create $block $inverter_master "scan_out_inverter_$index"]
    } else {
        set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    }
    $driver setLocation {*}[$previous getLocation]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $tail
    set tail [odb::dbNet_create $block "scan_out_$index"]
    [$driver findITerm Y] connect $tail
    set constant [$output_port getNet]
    $output_port disconnect
    $output_port connect $tail
    while {$constant ne "NULL" && ![llength [$constant getBTerms]] && [llength [$constant getITerms]] == 1} {
        set driver [lindex [$constant getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} break
        set upstream "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set upstream [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $constant
        set constant $upstream
    }
    lappend lengths [llength $chain]
}

# Supplies of the new inverters
global_connect

# Every scan flop must now be on a chain
foreach flop $flops {
    if {[[$flop findITerm SI] getNet] eq "NULL"} {
        error "scan stitch: [$flop getName] is on no chain"
    }
}
set lengths [lsort -integer $lengths]
puts [format "scan stitch: %d flops in %d chains of %d to %d, %.0f um of register-to-register wire" \
    [llength $flops] $chain_count [lindex $lengths 0] [lindex $lengths end] \
    [expr {$wire / double([$block getDbUnitsPerMicron])}]]
if {$tree_order} {
    set links [expr {[llength $flops] - $chain_count}]
    puts "scan stitch: $links links, $same_leaf within a leaf net, $same_gate between leaf nets\
        behind one clock gate, [expr {$links - $same_leaf - $same_gate}] between clock gates"
} else {
    puts "scan stitch: scan_en reaches [llength $flops] scan enable pins and needs a buffer tree of its own"
}
