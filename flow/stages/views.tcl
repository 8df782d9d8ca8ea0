# Abstract and timing view of a partition, for the level above it. The rule
# runs it once for each corner, with that corner alone loaded and the
# constraints without their driving cells, which would otherwise count into
# every arc from the clock port.

source flow/common/load.tcl

set corner [lindex $corners 0]
set folder $build_dir/views
file mkdir $folder
set source_stage [file rootname [file tail $stage_input]]

# Behind the tree the constraints are read again with the clock
# propagated, so that the view carries the tree's latency and the port
# delays count from the registers' mean arrival.
if {$source_stage ni {floorplan global_place place}} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# Every layer that the partition uses is closed to the level above over the
# whole outline, so that its wires reach the pins from outside only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}

# A routed level is timed on the parasitics that the rule extracts as
# sign-off does, else on the estimate. The flow's own extraction reads about
# 8% more capacitance, and a fast view written from it put the ingress's
# request outputs 2.4 to 3.0 ps later than flat timing does, which the top's
# hold repair then took as slack.
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ${design}_$corner $folder/${design}_$corner.lib
