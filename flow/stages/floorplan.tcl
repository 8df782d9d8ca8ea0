# Floorplan stage

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/$design/floorplan.tcl
source flow/common/scan_swap.tcl
global_connect

stage_report floorplan
write_db $build_dir/floorplan.odb
