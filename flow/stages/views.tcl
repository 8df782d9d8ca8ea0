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

# parasitics extracted with the routed stage, else estimated
set spef [file rootname $stage_input].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ${design}_$corner $folder/${design}_$corner.lib
