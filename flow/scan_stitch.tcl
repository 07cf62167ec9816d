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

set chains {}
set column_index 0
foreach column [split_even $units 4 0] {
    foreach band [split_even $column 4 1] {
        lappend chains [serpentine $band]
    }
}

# Stitch each chain from its scan_in port to its scan_out port. SDFH has only QN,
# so each stage inverts; a chain of odd length ends in an inverter, which keeps
# scan_out equal to scan_in delayed by the chain length.
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
set lengths {}
set wire 0
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set input_port [$block findBTerm "scan_in\[$index\]"]
    set output_port [$block findBTerm "scan_out\[$index\]"]
    if {$input_port eq "NULL" || $output_port eq "NULL"} {
        error "scan stitch: no port scan_in\[$index\] or scan_out\[$index\]"
    }

    # Start the chain at the end nearer its scan_in port
    set pin [lindex [$input_port getBPins] 0]
    set pin_box [$pin getBBox]
    lassign [centre [lindex $chain 0]] first_x first_y
    lassign [centre [lindex $chain end]] last_x last_y
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
        set chain [lreverse $chain]
        foreach {flop next} [dict get $follower] {
            set at [lsearch -exact $chain $flop]
            if {$at >= 0} {
                set chain [lreplace $chain $at-1 $at $flop $next]
            }
        }
    }

    # Scan input
    set input_net [$input_port getNet]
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
        set previous $flop
    }

    # Scan output, cut from the constant that drove it
    set tail [net_of [$previous findITerm QN] "[$previous getName]_qn"]
    if {[llength $chain] % 2} {
        set inverter [odb::dbInst_create $block $inverter_master "scan_out_inverter_$index"]
        $inverter setLocation {*}[$previous getLocation]
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $tail
        set tail [odb::dbNet_create $block "scan_out_$index"]
        [$inverter findITerm Y] connect $tail
    }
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
puts "scan stitch: scan_en reaches [llength $flops] scan enable pins and needs a buffer tree of its own"
