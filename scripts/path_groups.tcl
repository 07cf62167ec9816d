# Path group report

# Inputs: GROUPS_DB (database) or GROUPS_NETLIST (netlist, for a timer
# without the database), GROUPS_SDC, GROUPS_LIBS (one corner's Liberty),
# GROUPS_RC (wire values), GROUPS_SPEF (optional; otherwise placement
# estimates), GROUPS_TREE (1 once the clock tree is built), GROUPS_OUT (paths)
foreach lib $::env(GROUPS_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(GROUPS_NETLIST)] && $::env(GROUPS_NETLIST) ne ""} {
    read_verilog $::env(GROUPS_NETLIST)
    link_design gce_engine
    set ::env(GROUPS_DB) $::env(GROUPS_NETLIST)
} else {
    read_db $::env(GROUPS_DB)
}

# Read parasitics ahead of the constraints: the port delays count from the
# register nearest the mean clock arrival, which the parasitics decide
set ::clock_tree_built $::env(GROUPS_TREE)
if {[info exists ::env(GROUPS_SPEF)] && $::env(GROUPS_SPEF) ne ""} {
    read_spef $::env(GROUPS_SPEF)
    read_sdc $::env(GROUPS_SDC)
    set parasitics "extracted"
} else {
    read_sdc $::env(GROUPS_SDC)
    source $::env(GROUPS_RC)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated"
}
puts "path groups: $::env(GROUPS_DB), $parasitics parasitics, clock tree $::env(GROUPS_TREE)"

# Registers and macro pins by instance name
proc registers {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

proc macro_inputs {pattern pins} {
    set found {}
    foreach cell [get_cells $pattern] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[string match $pins [get_property $pin lib_pin_name]]} {
                lappend found $pin
            }
        }
    }
    return $found
}

set ingress [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set egress [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set banks [get_cells {u_label_store.u_bank*.u_macro}]
set bank_data [macro_inputs {u_label_store.u_bank*.u_macro} {wd_in*}]
set bank_address [macro_inputs {u_label_store.u_bank*.u_macro} {*addr_in*}]
set hash [registers {u_hash.*}]
set sequencer [registers {u_sequencer.*}]

# Worst path of each group, with its slack in ps
set groups [list \
    ingress_inputs [list -from $ingress] \
    s_axis_tready [list -to [get_ports s_axis_tready]] \
    egress_outputs [list -to $egress] \
    m_axis_tready [list -from [get_ports m_axis_tready]] \
    xor_forward [list -from $banks -to $bank_data] \
    hash_loop [list -from $hash -to $hash] \
    issue [list -from $sequencer -to $bank_address] \
    design [list]]

set out [open $::env(GROUPS_OUT) w]
close $out
set missing 0
foreach {name selection} $groups {
    set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "path groups: FAIL $name has no timed path"
        incr missing
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "path group: %-15s %8.1f ps  %s -> %s" $name $slack $start $end]
    report_checks {*}$selection -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
        -digits 1 -group_path_count 1 >> $::env(GROUPS_OUT)
}
# Each SRAM's access enable: the worst setup to the macro's ce_in and, where
# a clock gate drives the macro's clock pin, to the gate's enable
proc pin_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        return "untimed"
    }
    return [format "%.1f" [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
}
foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
    set name [get_full_name $macro]
    set clock_pin [get_pins $name/clk]
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    set gate [get_cells -of_objects $driver]
    set line [format "sram enable: %-36s ce_in %7s ps" $name [pin_slack [get_pins $name/ce_in]]]
    if {[string match ICG* [get_property $gate ref_name]]} {
        append line [format "  gate %s %s enable %7s ps" [get_full_name $gate] [get_property $gate ref_name] \
            [pin_slack [get_pins [get_full_name $gate]/ENA]]]
    }
    puts $line
}

report_tns
if {$missing} {
    exit 1
}
