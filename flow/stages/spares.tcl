# Spare stage: groups of spare cells placed and fixed ahead of the logic

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/spares.tcl
global_connect

stage_report spares
write_db $build_dir/spares.odb
write_def $build_dir/spares.def
