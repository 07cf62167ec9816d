# Ingress threshold options at one corner

# Time the routed design at one corner as sign-off does (parasitics read
# ahead of the constraints), with the threshold swaps of TUNE_SWAPS applied,
# and write for each ingress register its setup and hold slack, the setup
# slack of the paths that start at it, and the change that each other
# threshold of a cell on its input path would make to them.
foreach lib $::env(TUNE_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TUNE_NETLIST)
link_design $::env(TUNE_DESIGN)
read_spef $::env(TUNE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TUNE_SDC)

# Apply the swaps chosen so far
set applied 0
if {[file exists $::env(TUNE_SWAPS)]} {
    set handle [open $::env(TUNE_SWAPS)]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] != 2} continue
        lassign $line name master
        replace_cell [get_cells $name] [get_lib_cells */$master]
        incr applied
    }
    close $handle
}
puts "ingress tune: $::env(TUNE_CORNER) corner, $applied swaps applied"

# Cells between a register's D pin and its port
proc input_path_cells {register} {
    set cells {}
    set pin [get_pins [get_full_name $register]/D]
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} break
        lappend cells $cell
        set pin [get_pins [get_full_name $cell]/A]
    }
    return $cells
}

proc other_thresholds {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} {
        return {}
    }
    return [lmap other {SL L R} {expr {$other eq $flavor ? [continue] : "$stem$other"}}]
}

# A reading alone: the worst setup and hold slack over the ingress registers'
# data pins in this session's mode and corner, with the swaps applied
if {[info exists ::env(TUNE_READING)] && $::env(TUNE_READING) ne ""} {
    set worst_setup inf
    set worst_hold inf
    set count 0
    foreach register [get_cells u_ingress.beat_*] {
        if {![regexp {^SDF} [get_property $register ref_name]]} continue
        set pin [get_pins [get_full_name $register]/D]
        foreach {property name} {slack_max worst_setup slack_min worst_hold} {
            set value [get_property $pin $property]
            if {[string is double -strict $value] && abs($value) < 1e6} {
                set $name [expr {min([set $name], $value)}]
            }
        }
        incr count
    }
    if {$count == 0 || $worst_setup == inf || $worst_hold == inf} {
        error "ingress tune: no ingress register with a timed data pin"
    }
    report_worst_slack -max
    report_worst_slack -min
    puts [format "ingress reading: %s %s, %d registers, worst setup %s ps, worst hold %s ps" \
        $::env(TUNE_READING) $::env(TUNE_CORNER) $count $worst_setup $worst_hold]
    exit 0
}

# A register's hold: its data pin's, or its scan input's where that is less,
# since a new threshold of the register changes the hold time of both
proc register_hold {pin scan_pin} {
    set hold [get_property $pin slack_min]
    set scan_hold [get_property $scan_pin slack_min]
    if {[string is double -strict $scan_hold] && abs($scan_hold) < 1e6} {
        set hold [expr {min($hold, $scan_hold)}]
    }
    return $hold
}

# A register's setup on the paths that start at it, which a slower
# threshold of the register itself makes longer
proc output_setup {register} {
    set worst 1e9
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Report the design's worst slacks with the swaps so far, ahead of the
# trial swaps. After the trials the worst slack that the timer reports can be
# out of date, though each slack read at a pin stays right.
report_worst_slack -max
report_worst_slack -min

set out [open $::env(TUNE_OUT) w]
set count 0
foreach register [get_cells u_ingress.beat_*] {
    if {![regexp {^SDF} [get_property $register ref_name]]} continue
    set pin [get_pins [get_full_name $register]/D]
    set scan_pin [get_pins [get_full_name $register]/SI]
    set setup [get_property $pin slack_max]
    set hold [register_hold $pin $scan_pin]
    set onward [output_setup $register]
    puts $out "base [get_full_name $register] $setup $hold $onward"
    foreach cell [concat [list $register] [input_path_cells $register]] {
        set master [get_property $cell ref_name]
        foreach other [other_thresholds $master] {
            replace_cell $cell [get_lib_cells */$other]
            set changed_setup [get_property $pin slack_max]
            set changed_hold [register_hold $pin $scan_pin]
            set changed_onward [output_setup $register]
            replace_cell $cell [get_lib_cells */$master]
            puts $out "option [get_full_name $register] [get_full_name $cell] $other [expr {$changed_setup - $setup}] [expr {$changed_hold - $hold}] [expr {$changed_onward - $onward}]"
        }
    }
    incr count
}
close $out
puts "ingress tune: $count registers written to $::env(TUNE_OUT)"
