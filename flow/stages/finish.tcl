# Finishing stage: fill, final checks and the hand-off database, DEF,
# netlist and parasitics

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set folder $build_dir/reports

# Every gap in the rows gets a filler or decap cell, so that the wells and
# implants run unbroken between the taps.
filler_placement $filler_cells
global_connect
check_placement -report_file_name $folder/final_legality.txt

# final checks
gate macros [macro_faults]
gate supplies [supply_faults $folder]
set antenna_count [check_antennas -report_file $folder/final_antenna.rpt]
drt::check_drc -output_file $folder/final_drc.rpt
puts "final: $antenna_count antenna violations"

# Hand-off files are written ahead of extraction, which in OpenROAD drops
# the router's metal patches. The netlist leaves out the cells without
# logic.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build_dir/final.v
write_sdc $build_dir/final.sdc

# extracted timing
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_clock_skew > $folder/final.skew
report_clock_latency > $folder/final.latency
stage_report final

# insertion and skew over both levels on the extracted tree
if {[llength $black_boxes]} {
  source flow/common/clock_insertion.tcl
  gate clock_insertion [insertion_faults slow $folder/final_insertion.txt]
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# Static drop of each supply fed over all its top straps, a first look
# beside sign-off's from its own feed points. The platform gives M8 and M9
# no resistance, which stops the analysis where straps run there, so they
# take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $folder/final_ir_$net.csv
}
