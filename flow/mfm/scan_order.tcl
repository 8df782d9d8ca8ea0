# Scan order from the clock tree. Each chain keeps its flops and its last
# flop, but the others follow each other by clock gate, from the gate with
# the latest mean arrival to the one with the earliest, and within a gate by
# leaf of the tree, from the earliest leaf to the latest. A shift path between two
# gates then launches from the first gate's latest leaf into the next
# gate's earliest. The caller has built the tree, taken the derates off and
# estimated the parasitics.

# The next flop on a chain from a net, through any buffers and inverter
# pairs that repair put in: {flop buffers}
proc next_on_chain {net} {
  set queue [list [list $net {}]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net buffers
    set queue [lrange $queue 1 end]
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "SI"} { return [list [$pin getInst] $buffers] }
    }
    if {[llength $buffers] >= 6} continue
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || [[$pin getMTerm] getName] ne "A"} continue
      set inst [$pin getInst]
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [llength [$inst getITerms]] > 4 || [$output getNet] eq "NULL"} continue
      lappend queue [list [$output getNet] [concat $buffers [list $inst]]]
    }
  }
  return [list "" {}]
}

# the clock gate, or the clock port, behind a register's clock pin
proc clock_branch {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return [$driver getName] }
    set net [$input getNet]
  }
  return ""
}

# Hold is checked at the fast corner, whose arrivals are the earliest.
proc clock_arrival {flop} {
  get_property [get_pins [$flop getName]/CLK] arrival_min_rise
}

# {mean arrival, flops} of a list of flops
proc arrival_entry {flops} {
  set total 0.0
  foreach flop $flops { set total [expr {$total + [clock_arrival $flop]}] }
  list [expr {$total / [llength $flops]}] $flops
}

set reordered 0
set moved_pins 0
set removed_buffers 0
dict for {source bits} $scan_chains {
  foreach bit $bits {

    # the chain as stitched, with the buffers between its flops
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set chain {}
    set chain_buffers {}
    set inversions 0
    while {1} {
      lassign [next_on_chain $net] flop buffers
      if {$flop eq ""} break
      if {[llength $chain]} {
        lappend chain_buffers {*}$buffers
        foreach buffer $buffers {
          if {[string match INV* [[$buffer getMaster] getName]]} { incr inversions }
        }
      } else {
        set first_net [[$flop findITerm SI] getNet]
      }
      lappend chain $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {[llength $chain] < 2} { error "scan order: chain $bit has [llength $chain] flops from scan_in" }

    # Each flop inverts once, and the new order joins the flops directly,
    # so the buffers and inverters between them must not invert on the
    # whole, or the chain would change its polarity.
    if {$inversions % 2} {
      error "scan order: chain $bit inverts $inversions times between its flops"
    }

    # The last flop stays last, since its way to scan_out may share cells
    # with its logic, and it ends on no synchronizer's first stage. Spare
    # flops stay at the end as stitched.
    set last_flop [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    set spares [lmap flop $chain { expr {[string match spare_*_flop [$flop getName]] ? $flop : [continue]} }]
    set chain [lmap flop $chain { expr {$flop in $spares ? [continue] : $flop} }]

    # gates by mean arrival, latest first, and their leaves earliest first
    set gates {}
    foreach flop $chain {
      dict lappend gates [clock_branch $flop] $flop
    }
    set gate_entries {}
    dict for {gate flops} $gates {
      set leaves {}
      foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
      }
      set leaf_entries [lmap {leaf leaf_flops} $leaves { arrival_entry $leaf_flops }]
      set gate_order {}
      foreach entry [lsort -real -increasing -index 0 $leaf_entries] { lappend gate_order {*}[lindex $entry 1] }
      lappend gate_entries [list [lindex [arrival_entry $flops] 0] $gate_order]
    }
    set order {}
    foreach entry [lsort -real -decreasing -index 0 $gate_entries] { lappend order {*}[lindex $entry 1] }
    if {[llength $order] != [llength $chain]} { error "scan order: chain $bit lost flops" }

    # scan_in to the first flop, and each QN to the next SI
    set net $first_net
    foreach flop [concat $order $spares [list $last_flop]] {
      set pin [$flop findITerm SI]
      if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
        incr moved_pins
      }
      set net [[$flop findITerm QN] getNet]
    }

    # buffers and inverters that served only the old order
    set sweep 1
    while {$sweep} {
      set sweep 0
      set kept {}
      foreach buffer $chain_buffers {
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
          lappend kept $buffer
          continue
        }
        foreach pin [$buffer getITerms] { if {[$pin getNet] ne "NULL"} { $pin disconnect } }
        odb::dbNet_destroy $output
        odb::dbInst_destroy $buffer
        incr removed_buffers
        set sweep 1
      }
      set chain_buffers $kept
    }
    incr reordered
  }
}
puts "scan order: $reordered chains in order of clock arrival, $moved_pins scan inputs moved, $removed_buffers buffers removed"
