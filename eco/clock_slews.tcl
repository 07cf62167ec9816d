# Clock pin slews and register slacks of a routed layout

foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLEW_NETLIST)
link_design $::env(SLEW_DESIGN)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)

# Every load pin of the clock tree's nets, with its slowest transition in ps
if {[info exists ::env(SLEW_OUT)]} {
    set handle [open $::env(SLEW_OUT) w]
    set count 0
    foreach net [get_nets -hierarchical clock_*] {
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set slew [get_property $pin slew_max_rise]
            set fall [get_property $pin slew_max_fall]
            if {$fall > $slew} {
                set slew $fall
            }
            puts $handle "[get_full_name $net]\t[get_full_name [get_cells -of_objects $pin]]\t[format %.1f $slew]"
            incr count
        }
    }
    close $handle
    puts "clock slews: $count pins written to $::env(SLEW_OUT)"
}

# Every register's worst setup slack at its data input and from its output, in ps
if {[info exists ::env(SLACK_OUT)]} {
    set handle [open $::env(SLACK_OUT) w]
    set count 0
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        set line $name
        foreach pin {D QN} {
            set slack 1e6
            set found [get_pins -quiet $name/$pin]
            if {[llength $found]} {
                set value [get_property $found slack_max]
                if {[string is double -strict $value]} {
                    set slack $value
                }
            }
            append line "\t[format %.1f $slack]"
        }
        puts $handle $line
        incr count
    }
    close $handle
    puts "register slacks: $count registers written to $::env(SLACK_OUT)"
}

# Every register's worst hold slack at its data input, in ps
if {[info exists ::env(HOLD_OUT)]} {
    set handle [open $::env(HOLD_OUT) w]
    set count 0
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        set slack 1e6
        set found [get_pins -quiet $name/D]
        if {[llength $found]} {
            set value [get_property $found slack_min]
            if {[string is double -strict $value]} {
                set slack $value
            }
        }
        puts $handle "$name\t[format %.1f $slack]"
        incr count
    }
    close $handle
    puts "register hold slacks: $count registers written to $::env(HOLD_OUT)"
}
