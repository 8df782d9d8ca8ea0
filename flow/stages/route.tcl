# Routing stage

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
tighten_input_hold
set folder $build_dir/reports
lassign [split $signal_layers -] bottom_layer top_layer

# setup and hold repair, hold with the delay cells, then legal placement
proc repair_and_place {} {
  global setup_margin hold_margin hold_cells hold_repair_options
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  set_dont_use $hold_cells
  detailed_placement
  global_connect
}

proc route_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# Detailed route, and timing on its extracted parasitics. The database is
# written ahead of extraction, which in OpenROAD drops the router's metal
# patches.
proc route_and_extract {} {
  global folder build_dir bottom_layer top_layer extraction_rules
  detailed_route -output_drc $folder/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

  # A call that stops with violations left is continued from its wires, at
  # most twice. The ingress's east pins once left 45 of them in one call.
  for {set call 1} {$call <= 2 && [route_violations $folder/route_drc.rpt] > 0} {incr call} {
    detailed_route -output_drc $folder/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  }
  check_antennas -report_file $folder/route_antenna.rpt
  write_db $build_dir/route.odb
  write_def $build_dir/route.def
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/route.spef
  read_spef $build_dir/route.spef
}

# global route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $folder/route_congestion.rpt -verbose

# repair on the global routes, which are brought up to date after it
estimate_parasitics -global_routing
global_route -start_incremental
held_port_repair
set_propagated_clock [all_clocks]
repair_and_place
global_route -end_incremental
check_placement -report_file_name $folder/route_legality.txt

# antennas, where the technology has rules
set antenna_count [check_antennas -report_file $folder/route_antenna_global.rpt]
if {$antenna_count > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $folder/route_antenna_repaired.rpt
}

route_and_extract

# A miss on the extracted wires is repaired on them, and the changed nets
# are routed again. Hold counts as missed below its margin: detailed routing
# took an ingress scan path from the margin to 0 ps, and sign-off then read
# -0.7 ps, so the margin is kept after routing too.
if {[worst_slack -max -corner slow] < 0 || [worst_slack -min -corner fast] < $hold_margin} {
  global_route -start_incremental
  repair_and_place
  global_route -end_incremental
  route_and_extract
}

report_clock_skew > $folder/route.skew
stage_report route
