# Correction order logic constraints

set period 937.5

# Core clock and its two gated branches
create_clock -name clk -period $period [get_ports clk]
create_clock -name first_clock -period $period [get_ports first_clock]
create_clock -name second_clock -period $period [get_ports second_clock]
set_clock_uncertainty 30 [all_clocks]

# Cut nets, each at its latest arrival in the release 1.0 layout (slow corner)
# less the 400 ps of the clock tree, which this netlist does not have. The
# head beat and the head's take decisions come late, register outputs early.
set_input_delay 100 -clock clk [all_inputs]
set_input_delay 500 -clock clk [get_ports head_data*]
set_input_delay 680 -clock clk [get_ports {correction_beat0_next config_start_next}]
set_input_delay 560 -clock clk [get_ports word16_next]
set_input_delay 400 -clock clk [get_ports code_next*]

# Outputs feed register inputs, except the status, which feeds the issue
# logic with about 180 ps to spare
set_output_delay 60 -clock clk [all_outputs]
set_output_delay 750 -clock clk [get_ports status_n_patched*]
