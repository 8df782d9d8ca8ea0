# The top's share of every partition pin against the partition's own port
# delays, a session for each partition and mode, then for each top mode and
# corner.

source flow/common/platform.tcl

set step $::env(PORT_STEP)
set mode $::env(PORT_MODE)
set report_file $::env(PORT_REPORT)
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}

proc number {text what} {
  if {![string is double -strict $text] || [string match -nocase *inf* $text] || [string match -nocase *nan* $text]} {
    error "cannot read $what from '$text'"
  }
  return $text
}

# partition: mean clock arrival, delays and held ports
if {$step eq "partition"} {
  set level $::env(PORT_LEVEL)
  define_corners slow fast
  foreach corner {slow fast} {
    set kit_corner [dict get {slow SS fast FF} $corner]
    foreach file [concat [kit_libs $kit_corner {LVT SLVT}] $sram_libs] { read_liberty -corner $corner $file }
  }
  read_verilog $::env(PORT_NETLIST)
  link_design -no_black_boxes $level
  foreach {corner file} $::env(PORT_SPEFS) { read_spef -corner $corner $file }

  set ::clock_tree_built 1
  read_sdc constraints/$level.$mode.sdc
  set_propagated_clock [all_clocks]

  # The constraints as the timer holds them, one port a line.
  set written [file rootname $report_file].sdc
  write_sdc -digits 4 $written
  set channel [open $written]
  set lines [split [read $channel] \n]
  close $channel

  set report [open $report_file w]
  puts $report "level $level mode $mode"
  set clock [get_clocks clk]
  puts $report "period [number [get_property $clock period] period]"
  foreach corner {slow fast} {
    puts $report [format "mean %s %.3f" $corner [number [mean_clock_arrival clk $corner] "mean clock arrival"]]
  }
  set delays 0
  foreach line $lines {
    if {[regexp {^set_clock_uncertainty -setup (\S+) (\S+)$} $line -> value name] && $name in {clk {[get_clocks {clk}]}}} {
      puts $report "uncertainty [number $value uncertainty]"
    } elseif {[regexp {^set_(input|output)_delay (\S+) .*-max.* \[get_ports \{(.+)\}\]$} $line -> kind value port]} {
      puts $report "$kind $port [number $value "$kind delay of $port"]"
      incr delays
    } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(.+)\}\]$} $line -> value port]} {
      puts $report "held $port $value"
    }
  }
  puts $report "complete"
  close $report
  if {!$delays} { error "no port delays in $level's $mode constraints" }
  puts "port budgets: $level $mode, mean clock arrival [format %.1f [mean_clock_arrival clk slow]] ps slow, [format %.1f [mean_clock_arrival clk fast]] ps fast"
  exit 0
}

# top: the routed netlist with the partitions' views at one corner
set corner $::env(PORT_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
foreach file [concat [kit_libs $kit_corner {LVT SLVT}] $sram_libs $::env(PORT_VIEWS)] { read_liberty $file }
read_verilog $::env(PORT_NETLIST)
link_design -no_black_boxes mfm
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/mfm.$mode.sdc
set_propagated_clock [all_clocks]
set top_setup [sta::worst_slack -max]

# budget table: level group direction func shift ports...
set table {}
set channel [open $::env(PORT_TABLE)]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] < 7} { error "budget table line $number: too few fields" }
  lassign $line level group direction func shift quiet
  if {$direction ni {in out held clock}} { error "budget table line $number: direction '$direction'" }
  set budget [dict get [dict create func $func shift $shift] $mode]
  if {$direction in {in out}} { set budget [number $budget "budget on line $number"] }
  foreach name [split $quiet ,] {
    if {$name ni {- func shift}} { error "budget table line $number: quiet mode '$name'" }
  }
  lappend table [list $level $group $direction $budget [expr {$mode in [split $quiet ,]}] [lrange $line 6 end]]
}
close $channel

# what each partition's constraints give in this mode
foreach {level file} $::env(PORT_PARTITIONS) {
  set channel [open $file]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {$line eq ""} continue
    switch -- [lindex $line 0] {
      level {}
      period { dict set partition $level period [number [lindex $line 1] "period in $file"] }
      uncertainty { dict set partition $level uncertainty [number [lindex $line 1] "uncertainty in $file"] }
      mean { dict set partition $level mean [lindex $line 1] [number [lindex $line 2] "mean in $file"] }
      input - output { dict set partition $level delay [lindex $line 1] [list [lindex $line 0] [number [lindex $line 2] "delay in $file"]] }
      held { dict set partition $level held [lindex $line 1] [lindex $line 2] }
      complete { dict set partition $level complete 1 }
      default { error "$file line $number: cannot read '$line'" }
    }
  }
  close $channel
  foreach key {complete period uncertainty mean delay} {
    if {![dict exists $partition $level $key]} { error "$file has no $key" }
  }
  if {![dict exists $partition $level mean $corner]} { error "$file has no mean at $corner" }
}

# the partition's mean clock edge in the top, in ps
proc mean_edge {instance level} {
  global partition corner
  set pin [get_pins $instance/clk]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk]} { error "no clock arrival at $instance/clk" }
  set at_pin [sta::time_sta_ui [lindex [dict get $arrival clk] 1]]
  return [list $at_pin [expr {$at_pin + [dict get $partition $level mean $corner]}]]
}

# a finite timing figure, or nothing
proc timed {pin property} {
  set value [get_property $pin $property]
  if {[string match -nocase *inf* $value]} { return {} }
  return [number $value "$property of [get_full_name $pin]"]
}

set report [open $report_file w]
puts $report "port budgets, mode $mode, corner $corner"
puts $report "netlist: $::env(PORT_NETLIST)"
puts $report "parasitics: $::env(PORT_SPEF)"
puts $report "views: $::env(PORT_VIEWS)"
puts $report "table: $::env(PORT_TABLE)"
puts $report [format "top setup_wns_ps %.1f" $top_setup]
puts $report [format "%-32s %-4s %-15s %9s %9s %9s" pin dir group budget top margin]

set worst {}
set untimed {}
set instances 0
foreach row $table { dict set levels [lindex $row 0] 1 }
foreach level [dict keys $levels] {
  if {![dict exists $partition $level]} { error "no constraints read for $level" }
  set cells [get_cells -quiet -filter "ref_name == $level" *]
  if {![llength $cells]} { error "no instance of $level in the top" }
  set period [dict get $partition $level period]
  set uncertainty [dict get $partition $level uncertainty]
  foreach cell $cells {
    incr instances
    set instance [get_full_name $cell]
    lassign [mean_edge $instance $level] at_pin edge
    puts $report [format "%s: clock %.1f ps at the pin, mean edge %.1f ps" $instance $at_pin $edge]
    foreach pin [get_pins -of_objects $cell] {
      set name [get_property $pin lib_pin_name]
      set full [get_full_name $pin]
      set direction [dict get {input in output out} [get_property $pin direction]]
      set found {}
      foreach row $table {
        lassign $row row_level group kind budget quiet patterns
        if {$row_level ne $level} continue
        foreach pattern $patterns {
          if {[string match $pattern $name]} { set found $row; break }
        }
        if {$found ne ""} break
      }
      if {$found eq ""} { fault "$full: no budget for $level port $name"; continue }
      lassign $found row_level group kind budget quiet
      if {$kind eq "clock"} continue

      # A pin that nothing in the top drives or loads has no path to budget.
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        puts $report [format "%-32s %-4s %-15s unconnected in the top" $full $direction $group]
        dict incr untimed "$level $group unconnected"
        continue
      }

      # held: the partition holds the port, and the top gives it a constant
      if {$kind eq "held"} {
        if {![dict exists $partition $level held $name]} { fault "$full: held in the table but not in $level's $mode constraints" }
        if {[timed $pin arrival_max_rise] ne "" || [timed $pin arrival_max_fall] ne ""} { fault "$full: held in $level but switching in the top" }
        continue
      }
      if {$kind ne $direction} { fault "$full: the table's $group is '$kind' but the pin is an $direction"; continue }

      # the partition's constraints must give the table's figure
      set delay {}
      if {[dict exists $partition $level delay $name]} { set delay [dict get $partition $level delay $name] }
      set wanted [dict get {in input out output} $direction]
      if {[lindex $delay 0] ne $wanted} {
        fault "$full: $level's $mode constraints give the port no $wanted delay"
      } elseif {abs([lindex $delay 1] - $budget) > 0.05} {
        fault [format "%s: %s's %s constraints give %.1f ps, the table %.1f ps" $full $level $mode [lindex $delay 1] $budget]
      }

      # top's side: arrival at an input pin, or what the top needs after an
      # output pin before the next mean edge
      set values {}
      foreach transition {rise fall} {
        set arrival [timed $pin arrival_max_$transition]
        if {$arrival eq ""} continue
        if {$direction eq "in"} {
          lappend values [expr {$arrival - $edge}]
        } else {
          set slack [timed $pin slack_max_$transition]
          if {$slack eq ""} continue
          lappend values [expr {$period - $uncertainty - ($arrival + $slack - $edge)}]
        }
      }
      # Untimed: a constant of this mode, or an output that no check in the
      # top captures. The table names the modes where a group may be so.
      if {![llength $values]} {
        set constant [sta::pin_sim_logic_value $pin]
        set reason [expr {$constant in {0 1} ? "constant $constant" : ($direction eq "in" ? "no arrival" : "not captured")}]
        if {$quiet} {
          puts $report [format "%-32s %-4s %-15s %s in %s" $full $direction $group $reason $mode]
          dict incr untimed "$level $group [string map {" " _} $reason]"
        } else {
          fault "$full: $reason in the top ($mode, $corner), and the table does not let $group rest in $mode"
        }
        continue
      }
      set top [tcl::mathfunc::max {*}$values]
      set margin [expr {$budget - $top}]
      puts $report [format "%-32s %-4s %-15s %9.1f %9.1f %9.1f" $full $direction $group $budget $top $margin]
      set key "$level $group"
      if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $margin $top $budget $full]
      }
      if {$margin < 0} {
        fault [format "%s %s %s: the top needs %.1f ps, over the budget of %.1f ps" $full $mode $corner $top $budget]
      }
    }
  }
}

puts $report ""
puts $report "worst margin by group:"
dict for {key entry} $worst {
  lassign $entry margin top budget full
  set line [format "port budgets %s %s %-28s margin %7.1f ps (top %.1f of %.1f ps, %s)" $mode $corner $key $margin $top $budget $full]
  puts $report $line
  puts $line
}
dict for {key count} $untimed {
  puts $report "untimed $key: $count pins"
  puts "port budgets $mode $corner untimed $key: $count pins"
}
puts $report "instances $instances"
puts $report "verdict [expr {[llength $faults] ? "FAIL: [llength $faults] faults" : {PASS}}]"
close $report
if {[llength $faults]} { exit 1 }
