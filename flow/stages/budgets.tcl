# Port budgets of a partition, listed from its constraints of both modes:
# tclsh flow/stages/budgets.tcl LEVEL OUT

lassign $argv level out_file

# The constraints are read with their commands standing in for records, so
# no design or library is needed. Every delay counts from the mean clock
# arrival of the partition's registers.
set budgets [dict create]
set order {}
rename source tcl_source
proc source {args} {}
proc get_ports {patterns} { return $patterns }
proc get_clocks {names} { return $names }
proc get_lib_cells {names} { return $names }
proc all_inputs {} { return "all inputs" }
proc all_outputs {} { return "all outputs" }
proc at_mean_arrival {clock} { return [list -clock $clock] }
foreach name {create_clock set_clock_uncertainty set_driving_cell set_load set_timing_derate} { proc $name {args} {} }

proc record {direction bound value clock ports} {
  global budgets order mode
  set key [list $mode $direction $clock $ports]
  if {![dict exists $budgets $key]} { lappend order $key }
  dict set budgets $key $bound $value
}

proc port_delay {direction arguments} {
  set ports [lindex $arguments end]
  set clock -
  set bound both
  set value ""
  foreach {option argument} [lrange $arguments 0 end-1] {
    switch -- $option {
      -clock { set clock $argument }
      -max { set bound max; set value $argument }
      -min { set bound min; set value $argument }
      -reference_pin {}
      default { error "budgets: $direction delay option $option not understood" }
    }
  }
  if {$value eq ""} { error "budgets: $direction delay without -max or -min on $ports" }
  record $direction $bound $value $clock $ports
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }
proc set_case_analysis {value ports} { record held value $value - $ports }

foreach mode {func shift} {
  set file [open constraints/$level.$mode.sdc]
  eval [read $file]
  close $file
}
if {![llength $order]} { error "budgets: no port delays in the constraints of $level" }

set out [open $out_file w]
puts $out [join {mode direction clock max_ps min_ps ports} \t]
foreach key $order {
  lassign $key mode direction clock ports
  set values [dict get $budgets $key]
  if {$direction eq "held"} {
    puts $out [join [list $mode held - [dict get $values value] - $ports] \t]
    continue
  }
  foreach bound {max min} {
    if {![dict exists $values $bound]} { error "budgets: $mode $direction $ports has no $bound delay" }
  }
  puts $out [join [list $mode $direction $clock [dict get $values max] [dict get $values min] $ports] \t]
}
close $out
