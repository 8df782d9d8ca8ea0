# Bank tile, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift is timed with the chains enabled and the SRAMs held quiet, as the
# tester drives them.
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

# The SRAMs have a typical view only, so their arcs take twice the derate of
# the cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

set outside [at_mean_arrival clk]

# Ports that the top joins to its own ports, whose delay is already 40% of
# the period before the top's buffers, take half the period.
set through_inputs [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -max 5000 $through_inputs
set_input_delay {*}$outside -min 0 $through_inputs
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# spine ports at 40% of the shift period
set spine_inputs [get_ports {req_valid req_op* req_replace_only req_ctx req_region req_size* req_bucket* req_key* req_value* req_seq* req_tag* ret_drain_credit ret_move_credit}]
set spine_outputs [get_ports {req_credit ret_valid ret_kind* ret_has_entry ret_done ret_ctx ret_key* ret_value* ret_seq* ret_tag* res_valid res_outcome* res_ctx res_region res_move res_replace_only}]
set_input_delay {*}$outside -max 4000 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 4000 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
