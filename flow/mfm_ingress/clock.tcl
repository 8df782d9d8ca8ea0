# Ingress clock tree. The upper levels run on M5 and M6 at double width and
# spacing, and the leaf nets at the registers keep the default rule.

create_ndr -name clock_double -width {M5:M6 *2} -spacing {M5:M6 *2}
set_cts_config -apply_ndr half

# Placement leaves most clock gates next to their enable logic, a mean of
# 100 um and up to 170 um from the registers that they clock, and the
# branch behind a rehash entry's gate then came about 30 ps after the rest
# of the tree, which every level above balances to. Each gate is moved to
# the centroid of its registers before the tree is built.
set block [ord::get_db_block]
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    if {[$pin getInst] eq $inst} continue
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr moved_gates
}
detailed_placement
puts "clock: $moved_gates clock gates moved to their registers"

# Skew is bounded, or the tree builder spends it on timing. The top balances
# against one latency for the whole strip, so the bound is tighter than the
# tile's: at 50 ps the registers spread over 29 ps, at 20 ps over 16 ps.
# Below the root the tree takes BUFx4f and BUFx6f only. Most of its buffers
# sit behind clock gates, and with BUFx8 and BUFx12f as well the tree drew
# about 10% more power on the workload, for about the same skew. The leaves
# aim at a slew of 45 ps at the registers, against the 32.6 ps that the
# libraries give: the tree then takes 1,259 buffers, against 1,545, and the
# strip drew 8.914 mW against 8.946 (run 35). The sign-off limit on clock
# pin slew is 60 ps at the typical corner.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -sink_clustering_size 24 {*}[clock_tree_limits 20 45]
