# Bank tile, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan and test controls are held inactive, so shift paths and the SRAM test
# gating are timed only in the shift mode.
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

# The SRAMs have a typical view only, so their arcs take twice the derate of
# the cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets at the spine edge. Every port is registered on both sides.
# An input leaves a spine register in the top (clock to output about 60 ps)
# and crosses up to half the spine on buffered wire (about 250 ps), so it is
# taken to arrive 500 ps (40% of the period) after the mean clock edge. That
# leaves the tile 1250 - 500 - 40 = 710 ps from pin to register. An output is
# needed 500 ps before the edge at the spine register for the same wire and
# its setup, which leaves the tile 710 ps from its register to the pin.
set outside [at_mean_arrival clk]

# request bus
set request_inputs [get_ports {req_valid req_op* req_replace_only req_ctx req_region req_size* req_bucket* req_key* req_value* req_seq* req_tag*}]
set_input_delay {*}$outside -max 500 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 500 [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# return bus
set return_outputs [get_ports {ret_valid ret_kind* ret_has_entry ret_done ret_ctx ret_key* ret_value* ret_seq* ret_tag*}]
set_output_delay {*}$outside -max 500 $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs
set return_credits [get_ports {ret_drain_credit ret_move_credit}]
set_input_delay {*}$outside -max 500 $return_credits
set_input_delay {*}$outside -min 0 $return_credits

# result bus
set result_outputs [get_ports {res_valid res_outcome* res_ctx res_region res_move res_replace_only}]
set_output_delay {*}$outside -max 500 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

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
