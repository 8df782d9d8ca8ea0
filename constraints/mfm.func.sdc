# Dosso-MFM top level, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core and fabric clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name fclk -period 2500 [get_ports fclk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks {clk fclk}]

# Scan shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer is in use outside test.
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

# core clock ports
set core [at_mean_arrival clk]

# parse lanes
set lane_inputs [get_ports {lane*_valid lane*_data*}]
set_input_delay {*}$core -max 550 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 550 [get_ports lane*_ready]
set_output_delay {*}$core -min 0 [get_ports lane*_ready]

# message descriptors
set_input_delay {*}$core -max 500 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core -max 500 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# AXI4-Stream to the host writer
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$core -max 600 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs
set_input_delay {*}$core -max 600 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# scan chains of the partitions and of the top's core logic, at 40% of the
# period
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend core_scan_inputs "scan_in\[$bit\]"
  lappend core_scan_outputs "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 500 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 500 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]

# fabric clock ports
set fabric [at_mean_arrival fclk]

# AHB-Lite slave, and the fabric reset, which the fabric releases on fclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready frst_n}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# the register block's scan chain
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[48]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[48]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[48]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[48]}]

# The core reset pin asserts at any time and reaches only the synchronizer's
# clears: its paths are bounded to one core period.
set_max_delay 1250 -from [get_ports rst_n] -ignore_clock_latency
# A clear that asserts asynchronously has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# Crossings. The stream counters reach the fabric as Gray codes, and the
# stream hold bit and the core reset state cross as levels, each bit through
# a two-stage synchronizer. Paths into the synchronizers are bounded to one
# core period, so that the bits of a Gray code land within one count.
set_max_delay 1250 -from [get_clocks clk] -to [get_clocks fclk] -ignore_clock_latency
# core to fabric: no hold check across unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]
# The stream hold level crosses into the core within one core period.
set_max_delay 1250 -from [get_clocks fclk] -to [get_clocks clk] -ignore_clock_latency
# fabric to core: no hold check across unrelated clocks
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]
