# Hand-off views of one corner

set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

# This corner's Liberty alone, so that the model carries its own delays
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# Constraints without the port driving cell, which the model would count
# into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics of the routed metal
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $out/${design}_${corner}.spef
read_spef $out/${design}_${corner}.spef
report_worst_slack -max
report_worst_slack -min

# Timing model
write_timing_model -library_name ${design}_${corner} -cell_name $design $out/${design}_${corner}.lib
puts "views: wrote $out/${design}_${corner}.lib and .spef"

# Abstract and netlist, once
if {$::env(VIEW_SHARED) eq "1"} {
    write_abstract_lef $out/$design.lef
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/$design.v
    puts "views: wrote $out/$design.lef and $out/$design.v"
}
