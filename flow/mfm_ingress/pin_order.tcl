# Pin order by the first placement

# The bus band on the east edge is over half full, and the pin placer
# orders it from a trial placement, which left ports mid-band whose logic
# lies 50 um north or south. Their wires ran along the east edge through
# the band's ends and overflowed there. Each group of ports keeps its
# places, which are handed out again in the order of the mean height of
# the cells on each port's net, and the pins are then fixed.
#
# The placer also packs the bus band's ends onto every track of M4 and M6.
# The top's router then found more nets than tracks just outside the edge
# there, so the bus ports get places spread evenly over the band instead.

source flow/common/sizing.tcl

proc logic_height {port} {
  set heights {}
  foreach pin [[$port getNet] getITerms] {
    lappend heights [lindex [centre [$pin getInst]] 1]
  }
  if {![llength $heights]} { return "" }
  expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}
}

proc ports_matching {patterns} {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} { lappend found $port; break }
    }
  }
  return $found
}

# As many places as given, on tracks spaced evenly between the lowest and
# highest given place and shared out by each layer's free tracks. A track
# next to a pin of another port on the same edge (the clock) is left free,
# and so is an M6 track beside the block's own M6 straps, since the top's
# straps continue them across the channel and would block the pin's wire.
proc even_places {places ordered} {
  set block [ord::get_db_block]
  set low [tcl::mathfunc::min {*}[lmap place $places { lindex $place 2 }]]
  set high [tcl::mathfunc::max {*}[lmap place $places { lindex $place 4 }]]
  set edge [lindex [lindex $places 0] 3]
  set taken {}
  foreach port [$block getBTerms] {
    if {$port in $ordered} continue
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box xMax] == $edge} { lappend taken [list [[$box getTechLayer] getName] [$box yMin] [$box yMax]] }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6" && ![$box isVia]} {
          lappend taken [list M6 [$box yMin] [$box yMax]]
        }
      }
    }
  }

  # free tracks and a shape for each layer
  set layer_names {}
  foreach place $places {
    set layer [lindex $place 0]
    set name [$layer getName]
    if {$name in $layer_names} continue
    lappend layer_names $name
    lassign $place layer x_min y_min x_max y_max
    set height [expr {$y_max - $y_min}]
    set pitch [$layer getPitch]
    set tracks($name) {}
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y - $height / 2 < $low || $y + $height / 2 > $high} continue
      set free 1
      foreach entry $taken {
        lassign $entry taken_layer taken_low taken_high
        if {$taken_layer eq $name && $y + $pitch >= $taken_low && $y - $pitch <= $taken_high} { set free 0; break }
      }
      if {$free} { lappend tracks($name) $y }
    }
    set shape($name) [list $layer $x_min $x_max $height]
  }
  set capacity 0
  foreach name $layer_names { incr capacity [llength $tracks($name)] }

  set result {}
  set remaining [llength $places]
  foreach name $layer_names {
    set count [expr {$name eq [lindex $layer_names end] ? $remaining :
      round(double([llength $places]) * [llength $tracks($name)] / $capacity)}]
    set remaining [expr {$remaining - $count}]
    if {[llength $tracks($name)] < $count} { error "pins: $count ports for [llength $tracks($name)] tracks of $name" }
    lassign $shape($name) layer x_min x_max height
    for {set i 0} {$i < $count} {incr i} {
      set y [lindex $tracks($name) [expr {int(($i + 0.5) * [llength $tracks($name)] / $count)}]]
      lappend result [list $layer $x_min [expr {$y - $height / 2}] $x_max [expr {$y + $height / 2}]]
    }
    puts "pins: $count on $name, [llength $tracks($name)] free tracks"
  }
  return $result
}

# Each port takes the shape of its new place exactly, so that no pin
# leaves its track or the die.
proc order_pins {port_list {even 0}} {
  set ports {}
  set places {}
  foreach port $port_list {
    if {[$port getNet] eq "NULL"} continue
    set pin [lindex [$port getBPins] 0]
    if {[$pin getPlacementStatus] in {FIRM LOCKED}} continue
    set height [logic_height $port]
    if {$height eq ""} continue
    set box [lindex [$pin getBoxes] 0]
    lappend ports [list $port $height]
    lappend places [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$even} { set places [even_places $places [lmap entry $ports { lindex $entry 0 }]] }
  set ports [lsort -real -index 1 $ports]
  set places [lsort -integer -index 2 $places]
  foreach entry $ports place $places {
    set port [lindex $entry 0]
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin {*}$place
    $pin setPlacementStatus FIRM
  }
  puts "pins: [llength $ports] ports ordered by their logic"
}

# east band buses, west lane groups and descriptors
set east_ports {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![string match lane* $name] && ![string match desc_* $name] && ![string match scan_* $name] && $name ni {test_mode clk}} {
    lappend east_ports $port
  }
}
order_pins $east_ports 1
order_pins [ports_matching {lane0_* lane1_*}]
order_pins [ports_matching {lane2_* lane3_*}]
order_pins [ports_matching desc_*]
