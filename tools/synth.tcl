# Engine synthesis

# Usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL...
# Liberty comes from SYNTH_LIBS (standard cells, slow corner) and MACRO_LIBS,
# barred cells from SYNTH_DONT_USE, threads from NUM_CORES.
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

# Libraries, the standard cells first since the first file sets the units
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(MACRO_LIBS)
set_thread_count $::env(NUM_CORES)

# Keep every flop a DFFHQN with a scan twin; DFFHQx4 has none
set_dont_use $::env(SYNTH_DONT_USE)

# Registers pair by name with the RTL and store its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN) {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the clock gates that the RTL instantiates, also those held open
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: [llength $clock_gates] instantiated clock gates kept"
set_dont_touch $clock_gates

synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$::env(DESIGN).v
