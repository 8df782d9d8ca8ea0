# Bank tile clock tree. The tree's upper levels run on M5 and M6 at double
# width and spacing; the leaf nets at the registers keep the default rule.

create_ndr -name clock_double -width {M5 *2 M6 *2} -spacing {M5 *2 M6 *2}
set_cts_config -apply_ndr half

# Skew is bounded, or the tree builder spends it on timing; the partition
# may use 80 ps of the clock's, and routing takes some of it.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 50 -sink_clustering_size 24
