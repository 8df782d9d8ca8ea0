# Spare groups on a grid over the standard-cell rows

# One group holds what a late fix needs: a scan flop, inverters, NANDs,
# NORs, an AND-OR select, a buffer, a delay cell and both constants. The
# gates' inputs are tied low.
#
# Neighbouring groups share a clock gate, so that the clock tree gains few
# sinks: a gate in every group took 21 more tree buffers and 64 uW in a
# tile. A gate opens in scan shift, and one of its flops closes it: that
# flop's data is tied high and its QN drives the gate's enable, so the first
# edge after shift or power-up stops the spare clock. A gate enable tied to a constant would leave the flops
# unclocked in timing analysis, and the next flop on each chain with an
# unconstrained scan input. An ECO that takes a spare flop hangs it on the
# gated clock that its logic needs.
set spare_kinds {
  flop SDFHx1_ASAP7_75t_L
  inv0 INVx1_ASAP7_75t_L
  inv1 INVx1_ASAP7_75t_L
  nand0 NAND2xp5_ASAP7_75t_L
  nand1 NAND2xp5_ASAP7_75t_L
  nor0 NOR2xp33_ASAP7_75t_L
  nor1 NOR2xp33_ASAP7_75t_L
  select AO22x1_ASAP7_75t_L
  buffer BUFx2_ASAP7_75t_L
  delay HB1xp67_ASAP7_75t_L
  one TIEHIx1_ASAP7_75t_L
  zero TIELOx1_ASAP7_75t_L
}
set spare_gate_master ICGx1_ASAP7_75t_L

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set group_width 0
foreach {kind master_name} $spare_kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spares: no cell $master_name" }
  dict set spare_masters $kind $master
  incr group_width [$master getWidth]
}
set gate_master [$db findMaster $spare_gate_master]
set slot_width [expr {$group_width + [$gate_master getWidth]}]

# keep-outs: macros and partitions with their halo, placement blockages,
# and the port buffers' room along every edge that holds pins
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($spare_halo * $dbu)}]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die [$block getDieArea]
set room [expr {round($spare_edge_room * $dbu)}]
set pin_edges {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { dict set pin_edges W 1 }
      if {[$box xMax] >= [$die xMax]} { dict set pin_edges E 1 }
      if {[$box yMin] <= [$die yMin]} { dict set pin_edges S 1 }
      if {[$box yMax] >= [$die yMax]} { dict set pin_edges N 1 }
    }
  }
}
foreach edge [dict keys $pin_edges] {
  switch $edge {
    W { lappend keep_outs [list [$die xMin] [$die yMin] [expr {[$core xMin] + $room}] [$die yMax]] }
    E { lappend keep_outs [list [expr {[$core xMax] - $room}] [$die yMin] [$die xMax] [$die yMax]] }
    S { lappend keep_outs [list [$die xMin] [$die yMin] [$die xMax] [expr {[$core yMin] + $room}]] }
    N { lappend keep_outs [list [$die xMin] [expr {[$core yMax] - $room}] [$die xMax] [$die yMax]] }
  }
}

proc overlaps_any {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
  }
  return 0
}

# fixed cells (taps) by row, as spans the groups must not cover
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[[[lindex $rows 0 3] getBBox] yMax] - [lindex $rows 0 0]}]
set fixed_spans {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# The free place in a row nearest to x, on the row's sites, or none
proc free_place {row x width} {
  global fixed_spans keep_outs row_height
  set box [$row getBBox]
  set y [$box yMin]
  set step [$row getSpacing]
  set spans {}
  if {[dict exists $fixed_spans $y]} { set spans [dict get $fixed_spans $y] }
  set count [expr {([$box xMax] - [$box xMin] - $width) / $step}]
  set home [expr {max(0, min($count, round(($x - $width / 2 - [$box xMin]) / double($step))))}]
  for {set offset 0} {$offset <= $count} {incr offset} {
    foreach site [list [expr {$home - $offset}] [expr {$home + $offset}]] {
      if {$site < 0 || $site > $count} continue
      set left [expr {[$box xMin] + $site * $step}]
      set right [expr {$left + $width}]
      set clear 1
      foreach span $spans {
        if {$left < [lindex $span 1] && [lindex $span 0] < $right} { set clear 0; break }
      }
      if {$clear && ![overlaps_any $left $y $right [expr {$y + $row_height}] $keep_outs]} { return $left }
    }
  }
  return ""
}

# grid points over the core, each moved to the nearest free row place
lassign $spare_pitch pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $dbu)}]
set pitch_y [expr {round($pitch_y * $dbu)}]
set places {}
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
  for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
    if {[overlaps_any $x $y [expr {$x + 1}] [expr {$y + 1}] $keep_outs]} continue

    # nearest row with room, within half a pitch
    foreach entry [lsort -real -index 0 [lmap entry $rows { list [expr {abs([lindex $entry 0] - $y)}] {*}$entry }]] {
      lassign $entry distance row_y row_left row_right row
      if {$distance > $pitch_y / 2} break
      if {$x < $row_left || $x > $row_right} continue
      set left [free_place $row $x $slot_width]
      if {$left ne "" && abs($left + $slot_width / 2 - $x) <= $pitch_x / 2} {
        lappend places [list $row $left $row_y]
        dict lappend fixed_spans $row_y [list $left [expr {$left + $slot_width}]]
        break
      }
    }
  }
}

# Groups share clock gates in runs of up to spare_gate_groups, taken in
# order of x and then y, and each run's gate stands in its middle group.
set places [lsort -integer -index 2 $places]
set places [lsort -integer -index 1 $places]
set gate_of {}
set runs [expr {([llength $places] + $spare_gate_groups - 1) / $spare_gate_groups}]
for {set run 0} {$run < $runs} {incr run} {
  set first [expr {$run * [llength $places] / $runs}]
  set last [expr {($run + 1) * [llength $places] / $runs - 1}]
  for {set index $first} {$index <= $last} {incr index} { lappend gate_of $run }
  lappend gate_hosts [expr {($first + $last) / 2}]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set clock_net [[$block findBTerm [lindex $clock_ports 0]] getNet]
set groups 0
foreach place $places run $gate_of {
  lassign $place row left row_y

  # the group's cells side by side, fixed in place
  set name [format "spare_%02d" $groups]
  set cells {}
  foreach {kind master} $spare_masters {
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    incr left [$master getWidth]
    dict set cells $kind $inst
  }

  # constants and tied inputs
  set zero [odb::dbNet_create $block ${name}_low]
  set one [odb::dbNet_create $block ${name}_high]
  [[dict get $cells zero] findITerm L] connect $zero
  [[dict get $cells one] findITerm H] connect $one
  foreach kind {inv0 inv1 nand0 nand1 nor0 nor1 select buffer delay} {
    foreach pin [[dict get $cells $kind] getITerms] {
      if {[$pin isInputSignal]} { $pin connect $zero }
    }
  }
  set clock_name spare_clock_$run
  set spare_clock [$block findNet $clock_name]
  if {$spare_clock eq "NULL"} { set spare_clock [odb::dbNet_create $block $clock_name] }
  set flop [dict get $cells flop]
  set state [odb::dbNet_create $block ${name}_state]
  [$flop findITerm CLK] connect $spare_clock
  [$flop findITerm D] connect $one
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm QN] connect $state

  # the run's spare clock gate, closed by this group's flop
  if {$groups == [lindex $gate_hosts $run]} {
    set gate [odb::dbInst_create $block $gate_master spare_gate_$run]
    $gate setOrient [$row getOrient]
    $gate setLocation $left $row_y
    $gate setPlacementStatus FIRM
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm ENA] connect $state
    [$gate findITerm SE] connect $scan_enable
    [$gate findITerm GCLK] connect $spare_clock
  }
  incr groups
}

# Repair and sizing must leave the gates and constants alone. The flops and
# the clock gate stay free for the tree builder, which refuses untouchable
# sinks; being fixed, they keep their places.
set_dont_touch [get_cells -quiet {spare_*_inv* spare_*_nand* spare_*_nor* spare_*_select spare_*_buffer spare_*_delay spare_*_one spare_*_zero}]
set_dont_touch [get_nets -quiet {spare_*_low spare_*_high}]
puts "spares: $groups groups of [expr {[llength $spare_kinds] / 2}] cells, [format %.2f [expr {$group_width / double($dbu)}]] um wide, and $runs clock gates"
