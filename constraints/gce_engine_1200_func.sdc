# Engine constraints, functional mode, 1,200 MHz grade

set period 833.3

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The clock mux passes clk alone in this mode. scan_clk is asynchronous to clk
# and only shift mode runs it, so the two clocks are never timed together.
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off in this mode, so each clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# scan_clk reaches nothing while the mux passes clk, and the constant keeps its
# port out of the input checks.
set_case_analysis 0 [get_ports scan_clk]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their arcs take 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Their setup and hold times grow by 10% as well. The timer applies the early
# factor to hold checks, so both factors are 1.10 here.
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$outside -max 610 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 610 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Egress
set_input_delay {*}$outside -max 420 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$outside -max 420 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# Reset
set_input_delay {*}$outside 0 [get_ports rst_n]

# rst_n is asserted and released at any time and only enters the two-stage
# synchronizer, so its path gets a one-period bound in place of a clocked check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]

# An asynchronous input has no hold requirement, so its hold check goes while
# the bound above stays.
set_false_path -hold -from [get_ports rst_n]

# Scan ports
set_output_delay {*}$outside 0 [get_ports {scan_out[*]}]

# The scan inputs are held low in functional use, and shift mode times them.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The chain ends carry nothing that the system reads in functional use, and
# shift mode times them.
set_false_path -to [get_ports {scan_out[*]}]
