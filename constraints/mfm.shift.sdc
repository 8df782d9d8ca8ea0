# Dosso-MFM top level, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name fclk -period 10000 [get_ports fclk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks {clk fclk}]

# Shift is timed with the chains enabled, as the tester drives them.
set_case_analysis 1 [get_ports scan_en]
# Test mode hands rst_n straight to the core reset, past the synchronizer.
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

# every port at 40% of the shift period, on its own clock
set core [at_mean_arrival clk]
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend core_scan_inputs "scan_in\[$bit\]"
  lappend core_scan_outputs "scan_out\[$bit\]"
}
set core_inputs [get_ports [concat {rst_n lane*_valid lane*_data* desc_valid desc_data* m_axis_tready} $core_scan_inputs]]
set core_outputs [get_ports [concat {lane*_ready desc_ready m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser*} $core_scan_outputs]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Test mode passes rst_n to the core reset, which is timed as a synchronous
# input. Its clears of the synchronizer's two asynchronous stages, which
# test mode bypasses, have no removal requirement.
set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_reset_sync.stage1_n* u_reset_sync.stage2_n*}]

set fabric [at_mean_arrival fclk]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready frst_n scan_in[48]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[48]}]
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Crossings. The Gray-coded counters, the stream hold level and the core
# reset state cross through two-stage synchronizers, and paths into them are
# bounded to one shift period.
set_max_delay 10000 -from [get_clocks clk] -to [get_clocks fclk] -ignore_clock_latency
# core to fabric: no hold check across unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]
# The stream hold level crosses into the core within one shift period.
set_max_delay 10000 -from [get_clocks fclk] -to [get_clocks clk] -ignore_clock_latency
# fabric to core: no hold check across unrelated clocks
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]
