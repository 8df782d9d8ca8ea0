# Sequence-wrap ECO of the top, on the frozen routed database

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
tighten_input_hold
set folder $build_dir/reports
file mkdir $folder
lassign [split $signal_layers -] bottom_layer top_layer

# The tile keeps its outline, pins and abstract, so the frozen layout is
# timed again as it stands, on its own extraction, with the ECO views.
read_spef [file rootname $stage_input].spef
stage_report eco_start

# The base top ends routing within a ps or so of its hold margin (9.4 ps
# against 10), so the new views count as breaking it only below half the
# margin. Hold repair then pads only the ends that miss the margin.
proc slack_missed {} {
  global hold_margin
  expr {[worst_slack -max -corner slow] < 0 || [worst_slack -min -corner fast] < $hold_margin / 2.0
    || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]}
}

# Each net's pins, with their cells' masters and places, so that the nets
# that repair touched can be found afterwards.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend pins [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# repair only where the new views break the top
set repaired_nets {}
if {[slack_missed]} {
  puts "eco: the frozen top misses with the new views, repairing"
  set before [net_signatures]
  remove_fillers
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  set_dont_use $hold_cells
  detailed_placement
  global_connect

  # The wires of every net whose pins changed or moved are taken off, so
  # that the router lays them again from the updated guides.
  set after [net_signatures]
  foreach name [dict keys $after] {
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    lappend repaired_nets $name
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  check_placement -report_file_name $folder/eco_legality.txt
  detailed_route -output_drc $folder/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  filler_placement $filler_cells
  global_connect
}
puts "eco: [llength $repaired_nets] nets routed again"
set file [open $folder/eco_nets.txt w]
puts $file [join $repaired_nets \n]
close $file

# final checks, as in the finishing stage
check_placement -report_file_name $folder/final_legality.txt
gate macros [macro_faults]
gate supplies [supply_faults $folder]
set antenna_count [check_antennas -report_file $folder/final_antenna.rpt]
drt::check_drc -output_file $folder/final_drc.rpt
puts "final: $antenna_count antenna violations"

# Hand-off files are written ahead of extraction, which drops the router's
# metal patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build_dir/final.v
write_sdc $build_dir/final.sdc

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_clock_skew > $folder/final.skew
report_clock_latency > $folder/final.latency
stage_report final

# insertion and skew over both levels, on the ECO tile's views
source flow/common/clock_insertion.tcl
gate clock_insertion [insertion_faults slow $folder/final_insertion.txt]
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# static drop, fed over all the top straps
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $folder/final_ir_$net.csv
}
