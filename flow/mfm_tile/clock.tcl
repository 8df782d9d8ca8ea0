# Bank tile clock tree. The tree's upper levels run on M5 and M6 at double
# width and spacing; the leaf nets at the registers keep the default rule.

create_ndr -name clock_double -width {M5:M6 *2} -spacing {M5:M6 *2}
set_cts_config -apply_ndr half

# Skew is bounded, or the tree builder spends it on timing; the partition
# may use 80 ps of the clock's, and routing takes some of it.
# Below the root the tree takes BUFx4f and BUFx6f only. Most of its buffers
# sit behind clock gates, and with BUFx8 and BUFx12f as well the tree drew
# about 10% more power on the workload, for about the same skew.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -sink_clustering_size 24 {*}[clock_tree_limits 50]

# The tree builder gives each SRAM a leaf of its own under the registers'
# trunk and pads it to their latency. The SRAM clock pins stand 25 to 65 um
# from the nearest register leaf, and SRAMs hung on such leaves, or on
# twins of them, came 30 to 50 ps late and cost up to 400 more hold cells,
# so the builder's leaves stay. A later tree that clocks an SRAM far from
# the registers' mean stops the stage.
proc late_arrival {name} {
  get_property [get_pins $name] arrival_max_rise
}

estimate_parasitics -placement
set arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend arrivals [late_arrival [$inst getName]/CLK] }
}
set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sram_clock_window 40
set sram_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set arrival [late_arrival [$inst getName]/clk]
  puts [format "clock: %s at %.1f ps, registers' mean %.1f ps" [$inst getName] $arrival $register_arrival]
  if {abs($arrival - $register_arrival) > $sram_clock_window} {
    lappend sram_faults [format "%s clocked at %.1f ps, %.1f ps from the registers' mean" [$inst getName] $arrival \
      [expr {$arrival - $register_arrival}]]
  }
}
gate sram_clocks $sram_faults
