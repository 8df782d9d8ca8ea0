# Pin order by the first placement

# The bus band on the east edge is nearly full, and the pin placer orders
# it from a trial placement, which left ports mid-band whose logic lies
# 50 um north or south (the map controller's result and drain ports, the
# move bus into the rehash engine). Their wires ran along the east edge
# through the band's ends and overflowed there. Each group of ports keeps
# its places, which are handed out again in the order of the mean height
# of the cells on each port's net, and the pins are then fixed.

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

# Each port takes the shape of its new place exactly, so that no pin
# leaves its track or the die.
proc order_pins {port_list} {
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
order_pins $east_ports
order_pins [ports_matching {lane0_* lane1_*}]
order_pins [ports_matching {lane2_* lane3_*}]
order_pins [ports_matching desc_*]
