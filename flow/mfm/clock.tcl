# Top clock trees. Both clocks enter at the northwest corner; the core
# clock's trunk runs down the west channel into the spine and reaches the
# partitions' clock pins on its edges, the fabric clock's the east strip.
# The upper levels run on M5 to M7 at double width and spacing.

create_ndr -name clock_double -width {M5:M7 *2} -spacing {M5:M7 *2}
set_cts_config -apply_ndr half

# The builder takes each partition's clock pin as a sink with the latency of
# its timing view, so that the partition's registers line up with the top's.
# The leaves aim at a slew of 45 ps at the registers, against the 32.6 ps
# that the libraries give, as in the ingress: with that and the slack given
# back to power the tree took 545 buffers, against 600, and the top's own
# cells drew 3.506 mW against 3.548, both on run 34's ingress (run 35).
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 {*}[clock_tree_limits 40 45]

# Insertion delay and skew over both levels. The derates that the check
# takes off come back with the constraints, which the stage reads again.
source flow/common/clock_insertion.tcl
estimate_parasitics -placement
gate clock_insertion [insertion_faults slow $build_dir/reports/cts_insertion.txt]

# The check must find a fault in this tree against limits that no tree
# meets (1 ps of insertion and of skew).
if {![llength [insertion_faults slow $build_dir/reports/cts_insertion_selftest.txt 1 1 1]]} {
  error "clock insertion: the check passed limits of 1 ps"
}

# Flat timing counts the block's port delays from the mean clock arrival of
# all its registers, partitions' included, which at FF lies about 18 ps
# before the mean of the top's own registers that the top is repaired
# against. The host writer's ready reaches the stream slice with less hold
# than that to spare (flat, shift mode at FF: -0.7 ps on
# u_stream_slice.last_accepted), so a delay cell behind its port buffer,
# which no repair may take out, gives its paths the margin.
set block [ord::get_db_block]
set ready_loads [[[$block findBTerm m_axis_tready] getNet] getITerms]
if {[llength $ready_loads] != 1} { error "clock: m_axis_tready has [llength $ready_loads] loads, not its port buffer alone" }
set ready_buffer [[lindex $ready_loads 0] getInst]
set ready_net [[$ready_buffer findITerm Y] getNet]
unset_dont_use $hold_cells
set ready_hold [insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -net [$ready_net getName] \
  -buffer_name ready_hold -net_name ready_hold]
set_dont_use $hold_cells
set_dont_touch $ready_hold
puts "clock: [get_full_name $ready_hold] delays m_axis_tready behind [$ready_buffer getName]"

# The spine return registers sit between the tiles' registers and the
# return FIFO entries, but the builder clocked them after both (about 40 ps
# after the tiles' registers at FF), so each tile output needed hold cells.
# Their gates move up one level of the tree, which leaves them between the
# two.
if {![llength [get_cells -quiet g_spine*.u_return.u_data_gate.u_cell]]} { error "clock: no spine return gates" }
foreach gate [get_cells -quiet g_spine*.u_return.u_data_gate.u_cell] {
  set inst [$block findInst [get_full_name $gate]]
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  set driver ""
  foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} { error "clock: [get_full_name $gate] is not behind a tree buffer" }
  set upper [[$driver findITerm A] getNet]
  set old_name [$net getName]
  $pin disconnect
  $pin connect $upper
  if {[llength [$net getITerms]] == 1} {
    foreach other [$driver getITerms] { if {[$other getNet] ne "NULL"} { $other disconnect } }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
  }
  puts "clock: [get_full_name $gate] moved from $old_name to [$upper getName]"
}

# Shift paths between gated branches took about half of the top's hold
# cells, so the chains take their order from the tree.
source flow/mfm/scan_order.tcl
