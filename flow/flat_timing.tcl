# Flat timing of the assembled chip: the top's netlist with every partition
# copy's own netlist and parasitics, in one mode at one corner. The rule
# gives the files, and the session stops on any file it cannot read, any net
# without parasitics and any negative slack, after the reports are written.

source flow/common/platform.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set report_file $::env(FLAT_REPORT)
set faults {}

# One corner a session, as sign-off times them. The SRAMs' typical view
# serves both corners.
set kit_corner [dict get {slow SS fast FF} $corner]
foreach file [concat [kit_libs $kit_corner {LVT SLVT}] $sram_libs] { read_liberty $file }

# netlists, partitions first, and the top linked over them
foreach file $::env(FLAT_NETLISTS) { read_verilog $file }
link_design -no_black_boxes $top

# The top's own nets, then each partition copy under its instance.
read_spef $::env(FLAT_TOP_SPEF)
foreach {instance file} $::env(FLAT_BLOCK_SPEFS) {
  if {[get_cells -quiet $instance] eq ""} { error "flat: no instance $instance in $top" }
  read_spef -path $instance $file
}

# After the tree, clocks are propagated and the port delays count from the
# mean clock arrival, as in sign-off.
if {$::env(FLAT_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc constraints/$top.$mode.sdc
if {$::env(FLAT_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

# Drivers without parasitics. One whose net reaches no load (an unread
# port, a spare adder output) has no wire to extract and is only counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded 0
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {unannotated drivers} $line]} { set listing 1; continue }
  if {!$listing || [string trim $line] eq ""} continue
  if {![string match " *" $line]} { set listing 0; continue }
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} { lappend unannotated $name } else { incr unloaded }
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {[llength $unannotated]} { lappend faults "[llength $unannotated] pins of loaded nets without parasitics" }
if {$setup < 0} { lappend faults [format "setup slack %.1f ps" $setup] }
if {$hold < 0} { lappend faults [format "hold slack %.1f ps" $hold] }

# report
set report [open $report_file w]
puts $report [format "flat timing %s, mode %s, corner %s" $top $mode $corner]
puts $report "netlists: $::env(FLAT_NETLISTS)"
puts $report "parasitics: $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEFS)"
puts $report "clocks: [expr {$::env(FLAT_CLOCK_TREE) ? {propagated} : {ideal}}]"
puts $report [format "setup_wns_ps %.1f" $setup]
puts $report [format "hold_wns_ps %.1f" $hold]
puts $report "unannotated_loaded_pins [llength $unannotated]"
puts $report "unannotated_unloaded_drivers $unloaded"
foreach name [lrange $unannotated 0 49] { puts $report "  no parasitics: $name" }
puts $report "verdict [expr {[llength $faults] ? "FAIL: [join $faults {, }]" : {PASS}}]"
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report_file

puts [format "flat %s %s: setup %.1f ps, hold %.1f ps, %d pins of loaded nets without parasitics" $mode $corner $setup $hold [llength $unannotated]]
if {[llength $faults]} {
  puts "flat $mode $corner FAIL: [join $faults {, }]"
  exit 1
}
