# Ingress partition, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan and test controls are held inactive, so shift paths are timed only in
# the shift mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set outside [at_mean_arrival clk]

# Parse lanes and descriptors. They reach the top's west pins through a
# port buffer, and the top's share also holds the offset between its own
# registers' mean, from which the external delay counts, and ours. Lanes
# arrive 550 + 90 = 640 ps after the edge and descriptors 500 + 100 =
# 600 ps; both readies are needed 50 ps ahead of their external delay.
set lane_inputs [get_ports {lane*_valid lane*_data*}]
set_input_delay {*}$outside -max 640 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 600 [get_ports lane*_ready]
set_output_delay {*}$outside -min 0 [get_ports lane*_ready]
set_input_delay {*}$outside -max 600 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$outside -max 550 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# Spine buses. Every port is registered on both sides: an input leaves a
# spine register in the top (about 60 ps) and crosses up to half the spine
# (about 250 ps), so it arrives 500 ps (40% of the period) after the edge,
# and an output is needed 500 ps before it. The ingress keeps 710 ps on
# either side.
set request_outputs [get_ports {req*_valid req*_op* req*_replace_only req*_ctx req*_region req*_size* req*_bucket* req*_key* req*_value* req*_seq* req*_tag*}]
set_output_delay {*}$outside -max 500 $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs
set_input_delay {*}$outside -max 500 [get_ports req*_credit]
set_input_delay {*}$outside -min 0 [get_ports req*_credit]
set result_inputs [get_ports {res*_valid res*_outcome* res*_ctx res*_region res*_move res*_replace_only}]
set_input_delay {*}$outside -max 500 $result_inputs
set_input_delay {*}$outside -min 0 $result_inputs
set move_inputs [get_ports {mv_valid mv_missed mv_has_entry mv_done mv_tile* mv_ctx mv_key* mv_value* mv_seq* mv_tag*}]
set_input_delay {*}$outside -max 500 $move_inputs
set_input_delay {*}$outside -min 0 $move_inputs
set_output_delay {*}$outside -max 500 [get_ports {drn_valid drn_ctx drn_overflow}]
set_output_delay {*}$outside -min 0 [get_ports {drn_valid drn_ctx drn_overflow}]
set_input_delay {*}$outside -max 500 [get_ports drn_done]
set_input_delay {*}$outside -min 0 [get_ports drn_done]

# core reset, already synchronous to clk
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chain ends. The top joins them to its own scan ports, which keep
# 500 ps outside, through its port buffers and more, so they take 800 ps.
# The chains are quiet here.
set_input_delay {*}$outside -max 800 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 800 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
