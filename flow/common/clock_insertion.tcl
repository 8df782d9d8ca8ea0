# Clock insertion delay and skew over both levels. A top register counts
# with its clock pin's arrival, a partition with its clock pin's arrival
# plus the earliest and latest latency inside it, from the clock tree paths
# of its timing view at that pin's slew. Derates are taken off, so that the
# figures are the tree's own, and the caller reads the constraints again
# afterwards. The caller also gives the parasitics.

# A lookup table of a Liberty group, read at one index
proc table_value {indices values at} {
  for {set i 1} {$i < [llength $indices]} {incr i} {
    if {$at <= [lindex $indices $i] || $i == [llength $indices] - 1} {
      set x0 [lindex $indices [expr {$i - 1}]]
      set x1 [lindex $indices $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values 0]
}

# min_ and max_clock_tree_path of a view's clock pin, rising: {indices min max}
proc view_tree_paths {lib_file pin_name} {
  set text [read [set file [open $lib_file]]]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} { error "clock insertion: no pin $pin_name in $lib_file" }
  set tables {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    lappend tables [split $values ,]
  }
  set at [string first "lu_table_template($template)" $text]
  regexp -start $at {index_1\("([^"]*)"\)} $text -> indices
  list [split $indices ,] {*}$tables
}

proc insertion_faults {corner report_file {latency_limit 595} {skew_limit 100} {partition_limit 80}} {
  global block views_root
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
  set report [open $report_file w]
  set faults {}
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set earliest 1e9
    set latest -1e9
    set registers 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set clock_pin [expr {[$master isBlock] ? "clk" : "CLK"}]
      set register 0
      foreach pattern {SDF* DFF* ASYNC_DFF*} { if {[string match $pattern [$master getName]]} { set register 1 } }
      if {!$register && ![$master isBlock]} continue
      set pin [get_pins -quiet [$inst getName]/$clock_pin]
      if {$pin eq ""} continue
      if {$clock_name ni [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {[$master isBlock]} {
        set slew [get_property $pin slew_max_rise]
        lassign [view_tree_paths $views_root/[$master getName]/views/[$master getName]_$corner.lib clk] indices low high
        # the view was written with the derates, which come off here too
        set first [expr {$arrival + [table_value $indices $low $slew] / 0.95}]
        set last [expr {$arrival + [table_value $indices $high $slew] / 1.05}]
        puts $report [format "%-12s %-28s pin %6.1f  registers %6.1f .. %6.1f ps" $clock_name [$inst getName] $arrival $first $last]
        if {$last - $first > $partition_limit} {
          lappend faults [format "%s spreads over %.1f ps in %s" $clock_name [expr {$last - $first}] [$inst getName]]
        }
      } else {
        set first $arrival
        set last $arrival
        incr registers
      }
      set earliest [expr {min($earliest, $first)}]
      set latest [expr {max($latest, $last)}]
    }
    if {$latest < 0} continue
    set skew [expr {$latest - $earliest}]
    puts $report [format "%-12s all registers %.1f .. %.1f ps, skew %.1f ps (%d top registers)" $clock_name $earliest $latest $skew $registers]
    puts [format "clock insertion: %s %.1f .. %.1f ps, skew %.1f ps" $clock_name $earliest $latest $skew]
    if {$latest > $latency_limit} { lappend faults [format "%s reaches a register %.1f ps after the entry" $clock_name $latest] }
    if {$skew > $skew_limit} { lappend faults [format "%s spreads over %.1f ps" $clock_name $skew] }
  }
  close $report
  return $faults
}
