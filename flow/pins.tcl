# Pin placement

set block [ord::get_db_block]

# Largest stretch of a core edge (west, east or south) that no macro abuts, in um,
# less a clearance at each macro's end
proc free_span {edge clearance} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    if {$edge eq "south"} {
        set span [list [$core xMin] [$core xMax]]
    } else {
        set span [list [$core yMin] [$core yMax]]
    }
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        switch $edge {
            west  { set touches [expr {[$box xMin] - [$core xMin] < $dbu}] }
            east  { set touches [expr {[$core xMax] - [$box xMax] < $dbu}] }
            south { set touches [expr {[$box yMin] - [$core yMin] < $dbu}] }
        }
        if {!$touches} continue
        if {$edge eq "south"} {
            lappend taken [list [$box xMin] [$box xMax]]
        } else {
            lappend taken [list [$box yMin] [$box yMax]]
        }
    }
    set best {}
    set start [lindex $span 0]
    foreach range [concat [lsort -integer -index 0 $taken] [list [list [lindex $span 1] [lindex $span 1]]]] {
        lassign $range low high
        set free [list [expr {$start + ($start > [lindex $span 0] ? $clearance * $dbu : 0)}] \
                       [expr {$low - ($low < [lindex $span 1] ? $clearance * $dbu : 0)}]]
        if {![llength $best] || [lindex $free 1] - [lindex $free 0] > [lindex $best 1] - [lindex $best 0]} {
            set best $free
        }
        set start [expr {max($start, $high)}]
    }
    return [lmap value $best { expr {$value / double($dbu)} }]
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Spread pins evenly along a span of one edge
proc spread {pins layer edge low high} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set step [expr {($high - $low) / [llength $pins]}]
    set position [expr {$low + $step / 2}]
    foreach pin $pins {
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
            south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    puts [format "pins: %d on the %s edge on %s from %.1f to %.1f um, %.3f um apart" \
        [llength $pins] $edge $layer $low $high $step]
}

# Ingress on the west edge, between the seeds and the tile buffers
set ingress [concat [lrange [bus s_axis_tdata 256] 0 127] \
    s_axis_tvalid s_axis_tlast [bus s_axis_tuser 2] s_axis_tready \
    [lrange [bus s_axis_tdata 256] 128 255]]
spread $ingress M4 west {*}[free_span west 2.0]

# Egress on the east edge
set egress [concat [lrange [bus m_axis_tdata 256] 0 127] \
    m_axis_tvalid m_axis_tlast [bus m_axis_tuser 2] m_axis_tready \
    [lrange [bus m_axis_tdata 256] 128 255]]
spread $egress M4 east {*}[free_span east 2.0]

# Clock, reset and test on the south edge, clocks in the middle next to the clock mux
set pitch 1.0
set south [concat [bus scan_in 16] scan_en rst_n clk scan_clk test_mode [bus scan_out 16]]
lassign [free_span south 2.0] low high
set middle [expr {($low + $high) / 2}]
set half [expr {[llength $south] * $pitch / 2}]
spread $south M5 south [expr {$middle - $half}] [expr {$middle + $half}]

# Every port must now have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        error "pins: [$bterm getName] has no place"
    }
}
