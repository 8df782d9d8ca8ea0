# Global placement stage, with the scan chains and the gate checks

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl

# first placement, for the chains
global_placement -density $place_density {*}[placement_seed] -skip_io
source flow/common/scan_stitch.tcl
global_connect

# Timing-driven placement of the stitched design. A level that orders its
# pins by the first placement fixes them, and this placement then runs
# without -skip_io, which would also turn off its timing and routability
# aims.
if {[file exists flow/$design/pin_order.tcl]} {
  source flow/$design/pin_order.tcl
  global_placement -density $place_density {*}[placement_seed] -incremental -timing_driven
} else {
  global_placement -density $place_density {*}[placement_seed] -skip_io -incremental -timing_driven
}

# gate checks
set folder $build_dir/reports
gate constrained [unconstrained_faults $folder]
gate macros [macro_faults]
gate supplies [supply_faults $folder 0]

stage_report global_place
write_db $build_dir/global_place.odb
write_def $build_dir/global_place.def
write_verilog -remove_cells [list $tap_cell] $build_dir/global_place.v
