# Scan chains by location, within each clock domain of this level

# the clock port behind gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
    if {$driver eq ""} { return "" }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} { set inputs [list $clock_pin] }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# nets of a port and of an output pin, made where missing
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin_name} {
  set pin [$inst findITerm $pin_name]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin_name"]
    $pin connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# first stages of the synchronizers, by the level's name patterns
proc first_stage {inst} {
  global synchronizer_first_stages
  if {![info exists synchronizer_first_stages]} { return 0 }
  foreach pattern $synchronizer_first_stages {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# flops in groups by the net at their clock pins, which is a clock gate's
# output before the tree is built
proc gate_groups {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  concat {*}[dict values $groups]
}

# flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend domains $source $inst
}

set chain_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set stitched {}
set old_drivers {}
set removed {}
dict for {source flops} $domains {
  if {![dict exists $scan_chains $source]} { error "scan: [llength $flops] flops on clock '$source', which has no chains" }
  set bits [dict get $scan_chains $source]
  set count [llength $bits]
  if {[llength $flops] > $count * $scan_chain_limit} {
    error "scan: [llength $flops] flops on $source need more than $count chains of $scan_chain_limit"
  }

  # Stripes of equal count, west to east. Each chain runs down the west half
  # of its stripe and back up the east half, so both ends lie near the north
  # edge. SDFH has only QN, so the chains invert.
  set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[centre $flop] }]]
  set total [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $by_x [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $stripe $half end]]
    set order [lmap entry [concat $down $up] { lindex $entry 0 }]
    set bit [lindex $bits $chain]

    # Flops behind one clock gate follow each other, groups in the order in
    # which the path first meets them. Each gate's branch of the tree has
    # its own depth, and a shift path between branches needed two hold
    # cells on average.
    set order [gate_groups $order]

    # A chain never ends on a synchronizer's first stage, whose output would
    # then also reach a scan port; the last other flop moves to the end.
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && [first_stage [lindex $order $index]]} { incr index -1 }
    if {$index >= 0 && $index < [llength $order] - 1} {
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    # Spare flops close the chain, in the path's order, so that no register
    # of the logic reads a spare's output, not even at its scan input.
    set spares [lmap flop $order { expr {[string match spare_*_flop [$flop getName]] ? $flop : [continue]} }]
    set order [concat [lmap flop $order { expr {$flop in $spares ? [continue] : $flop} }] $spares]

    # scan_in to the first flop, each QN to the next SI
    set net [port_net "scan_in\[$bit\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [output_net $flop QN]
    }

    # The port's old driver (a tie, or a buffer behind one) gives way to a
    # buffer from the last flop.
    set out_net [port_net "scan_out\[$bit\]"]
    foreach pin [$out_net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend old_drivers [$pin getInst]
        $pin disconnect
      }
    }
    set buffer [odb::dbInst_create $block $chain_buffer "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    lappend stitched [list $source $bit [llength $order]]
  }
}

# The old drivers of the scan outputs, and the ties behind them, once
# nothing reads them
proc unloaded {inst} {
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal]} continue
    set net [$pin getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
  }
  return 1
}
set swept 0
while {[llength $old_drivers]} {
  set inst [lindex $old_drivers 0]
  set old_drivers [lrange $old_drivers 1 end]
  if {[dict exists $removed $inst] || ![unloaded $inst]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    $pin disconnect
    if {[$pin isInputSignal]} {
      foreach other [$net getITerms] { if {[$other isOutputSignal]} { lappend old_drivers [$other getInst] } }
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }
  dict set removed $inst 1
  odb::dbInst_destroy $inst
  incr swept
}

set report [open $build_dir/reports/scan_chains.txt w]
foreach entry $stitched {
  lassign $entry source bit length
  puts $report "chain $bit clock $source flops $length"
}
close $report
puts "scan: [llength $stitched] chains stitched, $swept unloaded drivers removed"
