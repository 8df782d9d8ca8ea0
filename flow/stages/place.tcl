# Detailed placement stage

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl

# electrical repair. Kept cells are freed while the ports get their
# buffers, which are not put on nets of untouchable cells.
if {[info exists kept_cells]} { unset_dont_touch [get_cells $kept_cells] }
buffer_ports
if {[info exists kept_cells]} { set_dont_touch [get_cells $kept_cells] }
# A level with keep_port_buffers 1 keeps each port's buffer at its pin: the
# net between them is held, so that later repair neither drops the buffer
# nor moves the pin's load inward, and the level above sees one buffer.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set held_port_nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set master [[[lindex [$net getITerms] 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} { lappend held_port_nets [$net getName] }
  }
  set_dont_touch [get_nets $held_port_nets]
  puts "place: [llength $held_port_nets] port nets held at their buffers"
}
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
