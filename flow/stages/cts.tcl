# Clock tree stage

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl

source flow/$design/clock.tcl

# The constraints are read again behind the tree, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/$design.$flow_mode.sdc
set_propagated_clock [all_clocks]
tighten_input_hold

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# hold repair may use the delay cells
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_connect
check_placement -report_file_name $build_dir/reports/cts_legality.txt

set folder $build_dir/reports
gate supplies [supply_faults $folder]

estimate_parasitics -placement
report_clock_skew > $folder/cts.skew
report_clock_latency > $folder/cts.latency
stage_report cts
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
