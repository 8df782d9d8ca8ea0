# Detailed placement stage

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl

# electrical repair. Kept cells are freed while the ports get their
# buffers, which are not put on nets of untouchable cells.
if {[info exists kept_cells]} { unset_dont_touch [get_cells $kept_cells] }
buffer_ports
if {[info exists kept_cells]} { set_dont_touch [get_cells $kept_cells] }
estimate_parasitics -placement
held_port_repair
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect
check_placement -report_file_name $build_dir/reports/place_legality.txt

# congestion
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/place_congestion.rpt

set folder $build_dir/reports
gate macros [macro_faults]
gate supplies [supply_faults $folder]

estimate_parasitics -placement
stage_report place
write_db $build_dir/place.odb
write_def $build_dir/place.def
