# Ingress partition, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift is timed with the chains enabled, as the tester drives them.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# every port at 40% of the shift period
set outside [at_mean_arrival clk]
set port_inputs [get_ports {rst_n lane*_valid lane*_data* desc_valid desc_data* req*_credit res*_valid res*_outcome* res*_ctx res*_region res*_move res*_replace_only mv_* drn_done scan_in*}]
set port_outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $port_inputs
set_input_delay {*}$outside -min 0 $port_inputs
set_output_delay {*}$outside -max 4000 $port_outputs
set_output_delay {*}$outside -min 0 $port_outputs
