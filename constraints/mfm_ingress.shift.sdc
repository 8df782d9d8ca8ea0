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

set outside [at_mean_arrival clk]

# Ports that the top joins to its own ports, whose delay is already 40% of
# the period before the top's buffers, take half the period.
set through_inputs [get_ports {rst_n lane*_valid lane*_data* desc_valid desc_data* scan_in*}]
set through_outputs [get_ports {lane*_ready desc_ready scan_out*}]
set_input_delay {*}$outside -max 5000 $through_inputs
set_input_delay {*}$outside -min 0 $through_inputs
set_output_delay {*}$outside -max 5000 $through_outputs
set_output_delay {*}$outside -min 0 $through_outputs

# spine ports at 40% of the shift period
set spine_inputs [get_ports {req*_credit res*_valid res*_outcome* res*_ctx res*_region res*_move res*_replace_only mv_* drn_done}]
set spine_outputs [get_ports {req*_valid req*_op* req*_replace_only req*_ctx req*_region req*_size* req*_bucket* req*_key* req*_value* req*_seq* req*_tag* drn_valid drn_ctx drn_overflow}]
set_input_delay {*}$outside -max 4000 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 4000 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
