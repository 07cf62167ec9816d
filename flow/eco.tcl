# Timing ECO on the routed design

# Both corners, SRAMs last; the SRAMs have one view for both
set macro_count $::env(ECO_MACRO_LIBS)
set macros [lrange $::env(ECO_LIBS_SLOW) end-[expr {$macro_count - 1}] end]
set slow [lrange $::env(ECO_LIBS_SLOW) 0 end-$macro_count]
set fast [lrange $::env(ECO_LIBS_FAST) 0 end-$macro_count]
foreach lib [concat $slow $fast $macros] {
    read_liberty $lib
}
read_db $::env(ECO_IN)

# Both modes at both corners, so that hold in scan shift is repaired too
set ::clock_tree_built 1
read_sdc -mode func $::env(ECO_SDC_FUNC)
read_sdc -mode shift $::env(ECO_SDC_SHIFT)

# Both modes hold scan_en constant, which would hide its buffer tree from
# the slew and load repair; sign-off checks that tree as well
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [concat $slow $macros]
    define_scene ${mode}_fast -mode $mode -liberty [concat $fast $macros]
}

# Wire values and the cells that repair may not use
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules

# Time the routed design on extracted parasitics
extract_parasitics -ext_model_file $rules -for_timing
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair setup, hold, slew and capacitance, then route and extract again;
# fillers come out first so that new cells find room. The hold margin (ps)
# is for the chip: flat timing across a block reads hold inside it 4 to 6 ps
# worse than the block's own timing, and this extraction differs from
# sign-off's by up to 0.7 ps (route6). The setup margin covers the second.
set setup_margin 5.0
set hold_margin 8.0
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}

# Run the layout's own changes ahead of the repair, if it has any
if {[info exists ::env(ECO_PRE_REPAIR_TCL)] && $::env(ECO_PRE_REPAIR_TCL) ne ""} {
    source $::env(ECO_PRE_REPAIR_TCL)
}
remove_fillers
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]

# Give spare setup slack back for power, where a layout asks for it with a
# script (ECO_RECOVER_POWER): other thresholds of the same footprint only, so
# that no wire moves, keeping ECO_RECOVER_SETUP_MARGIN (ps) of setup in hand
if {[info exists ::env(ECO_RECOVER_POWER)] && $::env(ECO_RECOVER_POWER) ne ""} {
    extract_parasitics -ext_model_file $rules -for_timing
    puts "eco: before power recovery"
    report_worst_slack -max
    report_worst_slack -min
    source $::env(ECO_RECOVER_POWER)
    puts "eco: after power recovery"
    report_worst_slack -max
    report_worst_slack -min
}

# Run the layout's own changes after the repair, if it has any
if {[info exists ::env(ECO_POST_REPAIR_TCL)] && $::env(ECO_POST_REPAIR_TCL) ne ""} {
    source $::env(ECO_POST_REPAIR_TCL)
}

# Fill the rows again and tie every new cell to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $rules -for_timing
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Drop the placement blockages, which only steered placement, so that the
# final DEF and GDS carry none
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
write_db $::env(ECO_OUT)
