# Top clock trees. Both clocks enter at the northwest corner; the core
# clock's trunk runs down the west channel into the spine and reaches the
# partitions' clock pins on its edges, the fabric clock's the east strip.
# The upper levels run on M5 to M7 at double width and spacing.

create_ndr -name clock_double -width {M5:M7 *2} -spacing {M5:M7 *2}
set_cts_config -apply_ndr half

# The builder takes each partition's clock pin as a sink with the latency of
# its timing view, so that the partition's registers line up with the top's.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 40 -sink_clustering_size 24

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
