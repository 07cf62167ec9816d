# Timing model against the routed design

set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set paths_file $::env(VIEW_PATHS)

# Figures of the worst path from or to one port. An input gives its latest
# (setup) or earliest (hold) arrival at the port that still meets the check,
# an output its clock-to-port delay. Both count from the clock edge at the
# clk pin, so a model session and a layout session give the same figure.
proc measure {direction check port} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set found [get_ports -quiet $port]
    if {![llength $found]} {
        return {}
    }
    if {$direction eq "in"} {
        set ends [find_timing_paths -from $found -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $found -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set required [sta::time_sta_ui [$end data_required_time]]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    if {$direction eq "in"} {
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set figure [expr {$check eq "setup" ? $start + $slack : $start - $slack}]
        set anchor $start
    } else {
        set figure $arrival
        set anchor $required
    }
    return [list $figure $slack $anchor [get_full_name [get_property $end endpoint]]]
}

# Name of the worst port of a group at setup
proc worst_port {direction ports} {
    set found [get_ports $ports]
    if {$direction eq "in"} {
        set ends [find_timing_paths -from $found -path_delay max -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $found -path_delay max -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $ends]} {
        puts "FAIL: no timed path [expr {$direction eq "in" ? "from" : "to"}] $ports"
        exit 1
    }
    return [get_full_name [get_property [lindex $ends 0] [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]]
}

if {$side eq "layout"} {
    # Load the routed design at this corner
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
    read_db $::env(VIEW_DB)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    read_spef $::env(VIEW_SPEF)
    puts "model check: routed design at the $corner corner with $::env(VIEW_SPEF)"

    # Pick one port of each group and measure it
    set groups [list \
        [list ingress in [worst_port in {s_axis_tdata[*] s_axis_tvalid}]] \
        [list egress out [worst_port out {m_axis_tdata[*]}]] \
        [list egress_ready in m_axis_tready] \
        [list ingress_ready out s_axis_tready]]
    set handle [open $paths_file w]
    foreach group $groups {
        lassign $group name direction port
        foreach check {setup hold} {
            set result [measure $direction $check $port]
            if {![llength $result]} {
                puts "FAIL: the routed design has no $check path [expr {$direction eq "in" ? "from" : "to"}] $port"
                exit 1
            }
            lassign $result figure slack anchor endpoint
            puts [format "model check: layout %-13s %-18s %-5s figure %8.2f slack %8.2f (%s)" $name $port $check $figure $slack $endpoint]
            puts $handle [list $name $direction $port $check $figure $slack $anchor]
        }
    }
    close $handle
    puts "model check: wrote $paths_file"
    exit 0
}

# Load the model, and the SRAM Liberty whose cells the SDC derates by name
read_liberty $::env(VIEW_MODEL)
foreach lib $::env(VIEW_MACRO_LIBS) {
    read_liberty $lib
}
set design $::env(VIEW_DESIGN)
set model [lindex [get_lib_cells -quiet */$design] 0]
if {$model eq ""} {
    puts "FAIL: $::env(VIEW_MODEL) has no cell $design"
    exit 1
}

# Write a chip-level wrapper with one instance of the model
set ports {}
set iterator [$model liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus_bit] || [$port is_pwr_gnd]} continue
    set range [expr {[$port is_bus] ? [regsub {^[^\[]*} [$port bus_name] ""] : ""}]
    lappend ports [list [get_name $port] [sta::liberty_port_direction $port] $range]
}
$iterator finish
set wrapper $::env(VIEW_WRAPPER)
set handle [open $wrapper w]
puts $handle "module ${design}_chip ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
    lassign $port name direction range
    puts $handle "  $direction $range $name;"
}
puts $handle "  $design u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design ${design}_chip
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
puts "model check: $::env(VIEW_MODEL) at the $corner corner, [llength $ports] ports, in $wrapper"

# Measure the layout's paths on the model
set tolerance $::env(VIEW_TOLERANCE)
if {![file exists $paths_file]} {
    puts "FAIL: $paths_file does not exist"
    exit 1
}
set handle [open $paths_file]
set rows [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $rows] != 8} {
    puts "FAIL: $paths_file holds [llength $rows] paths, not 8"
    exit 1
}
set names {ingress "ingress input to register" egress "egress register to output"
    egress_ready "m_axis_tready to register" ingress_ready "register to s_axis_tready"}
set figures {in,setup "latest arrival" in,hold "earliest arrival" out,setup "clock to output, max" out,hold "clock to output, min"}
set lines [list [format "Timing model %s against the routed design, %s corner, tolerance %.1f ps" [file tail $::env(VIEW_MODEL)] $corner $tolerance] ""]
lappend lines [format "%-26s %-18s %-5s %-21s %9s %9s %7s %9s %9s %8s" \
    Path Port Check Figure Layout Model Diff "Slack lay" "Slack mod" Offset]
set misses 0
foreach row $rows {
    lassign $row name direction port check layout_figure layout_slack layout_anchor
    set result [measure $direction $check $port]
    if {![llength $result]} {
        puts "FAIL: the model has no $check path [expr {$direction eq "in" ? "from" : "to"}] $port"
        incr misses
        lappend lines [format "%-26s %-18s %-5s %-21s %9.2f %9s" [dict get $names $name] $port $check \
            [dict get $figures $direction,$check] $layout_figure "none"]
        continue
    }
    lassign $result figure slack anchor
    set difference [expr {round(($figure - $layout_figure) * 100) / 100.0 + 0.0}]
    set offset [expr {$layout_anchor - $anchor}]
    lappend lines [format "%-26s %-18s %-5s %-21s %9.2f %9.2f %7.2f %9.2f %9.2f %8.2f" [dict get $names $name] $port $check \
        [dict get $figures $direction,$check] $layout_figure $figure $difference $layout_slack $slack $offset]
    if {abs($difference) > $tolerance} {
        puts [format "FAIL: %s %s %s: the model gives %.2f ps, the routed design %.2f ps, %.2f ps apart" \
            $port $check [dict get $figures $direction,$check] $figure $layout_figure $difference]
        incr misses
    }
}
lappend lines "" "Figures in ps from the clock edge at the clk pin. Offset is the port budget's reference in the" \
    "routed design, the clock arrival at the register nearest the mean, which the model session lacks." \
    "The slacks differ by it: the model slack is the layout slack plus the offset at input setup and" \
    "output hold, and minus the offset at output setup and input hold."
set handle [open $::env(VIEW_TABLE) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts "model check: wrote $::env(VIEW_TABLE)"
if {$misses} {
    puts "model check: $misses of [llength $rows] figures of the $corner model miss the routed design by more than $tolerance ps"
    exit 1
}
puts "PASS: the $corner model gives every figure within $tolerance ps of the routed design"
