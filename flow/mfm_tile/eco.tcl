# Sequence-wrap ECO on the signed-off tile
#
# Each slot's replace compare becomes a serial-number compare by hand, on
# the routed database. With the top bits equal, new is newer when its low 15
# bits are greater, and with them different when they are smaller. The base
# netlist already compares the low 15 bits in a ripple chain, slot 1 as
# "greater" and slot 0 as "not greater", so we keep each chain, replace the
# stage that adds the top bit, and flip the result when the top bits differ
# and the low bits are not equal. Low-bit equality is a new 15-bit compare
# beside the chain, off its critical path. Every other cell keeps its place.

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set folder $build_dir/reports
file mkdir $folder
lassign [split $signal_layers -] bottom_layer top_layer
set suffix _ASAP7_75t_L

# sequence bits at the registers, inverted (the flops give QN)
proc register_net {register} {
  set inst [[ord::get_db_block] findInst "$register\$_DFF_P_"]
  if {$inst eq "NULL"} { error "eco: register $register is missing from the base" }
  return [[[$inst findITerm QN] getNet] getName]
}
for {set bit 0} {$bit < 16} {incr bit} {
  set new_inverted($bit) [register_net "d_request\[[expr {15 + $bit}]\]"]
  foreach slot {0 1} {
    set stored_inverted($slot,$bit) [register_net "d_meta_row\[[expr {32 * $slot + 15 + $bit}]\]"]
  }
}

# The edits name cells and nets of the frozen netlist. Each one is checked
# against the base first, so a rebuilt base that differs stops the ECO
# instead of patching the wrong gates.
proc pin_net {inst pin} {
  set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
# A cell is checked by its function (its master without the drive
# strength and threshold flavour), since timing repair may size it or swap
# its flavour, and the edits only read its output or take it out.
proc expect {inst function pins} {
  set found [[ord::get_db_block] findInst $inst]
  if {$found eq "NULL"} { error "eco: base has no cell $inst" }
  set master [[$found getMaster] getName]
  if {![regexp "^${function}x\[0-9p\]+_ASAP7_75t_(L|R|SL)\$" $master]} {
    error "eco: $inst is $master, not a $function"
  }
  dict for {pin net} $pins {
    if {[pin_net $inst $pin] ne $net} { error "eco: $inst/$pin is on [pin_net $inst $pin], not $net" }
  }
}

set touched_nets {}
proc touch {args} {
  global touched_nets
  foreach net $args { if {$net ne "" && $net ni $touched_nets} { lappend touched_nets $net } }
}
proc add_gate {name master pins} {
  global suffix
  make_instance $name $master$suffix
  dict for {pin net} $pins {
    if {[get_nets -quiet $net] eq ""} { make_net $net }
    connect_pin $net $name/$pin
    touch $net
  }
}
proc remove_gate {name} {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} { touch [[$iterm getNet] getName] }
  }
  delete_instance $name
}

# The base's compare stages that change, found by their connections. Slot
# 1's hit (_03564_) is its chain's "low bits greater" below bit 14
# (_03561_) with the top bit's term added, ANDed with the slot select. Slot
# 0's (_03587_) is "newer and slot 1 not selected", from its chain of "not
# greater" (_03585_), the top bits and the select. Timing repair restructures
# these last stages differently from one layout to the next, so each hit's
# cone is taken back to the chains, the registers and the top bits, and
# every cell whose output stays inside it is replaced. The select is the one
# other net that both cones read.
set new_bit_14 _03531_
set new_bit_15 _03530_
set stored_bit_14(0) _03566_
expect _11142_ INV [list A $new_inverted(14) Y $new_bit_14]
expect _11141_ INV [list A $new_inverted(15) Y $new_bit_15]
expect _11177_ INV [list A $stored_inverted(0,14) Y $stored_bit_14(0)]
expect _11174_ AO221 [list A1 $stored_inverted(1,14) A2 $new_bit_14 B1 $stored_inverted(1,15) B2 $new_bit_15 C _03561_ Y _03563_]
expect _11178_ OA22 [list A1 _03565_ A2 $new_inverted(15) B1 $stored_bit_14(0) B2 $new_inverted(14) Y _03567_]
set anchors [list _03561_ _03585_ _03565_ $new_bit_14 $new_bit_15 $stored_bit_14(0)]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend anchors $new_inverted($bit) $stored_inverted(0,$bit) $stored_inverted(1,$bit)
}

# cells of a net's cone whose outputs feed only the cone, and its inputs
proc replaced_cone {output anchors} {
  set block [ord::get_db_block]
  set cone {}
  set inputs {}
  set queue [list $output]
  while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [[$driver getMaster] getName] eq "" || [string match SDF* [[$driver getMaster] getName]]} {
      error "eco: the cone of $output reaches [$net getName], which no gate drives"
    }
    if {[$driver getName] in $cone} continue
    lappend cone [$driver getName]
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set name [[$iterm getNet] getName]
      set inside [expr {$name ni $anchors}]
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getName] ni $cone} { set inside 0 }
      }
      if {$inside} { lappend queue $name } elseif {$name ni $inputs} { lappend inputs $name }
    }
  }
  return [list $cone $inputs]
}
lassign [replaced_cone _03564_ $anchors] cone_1 inputs_1
lassign [replaced_cone _03587_ $anchors] cone_0 inputs_0
set shared {}
foreach net $inputs_1 { if {$net in $inputs_0 && $net ni $anchors} { lappend shared $net } }
if {[llength $shared] != 1} { error "eco: the hits share [llength $shared] nets besides the anchors: $shared" }
set slot_select [lindex $shared 0]
foreach {slot cone inputs} [list 1 $cone_1 $inputs_1 0 $cone_0 $inputs_0] {
  set others [lmap net $inputs { expr {$net in $anchors || $net eq $slot_select ? [continue] : $net} }]
  if {[llength $others]} { error "eco: slot $slot's hit also reads $others" }
  if {[llength $cone] > 8} { error "eco: slot $slot's hit has [llength $cone] cells to replace" }
}
if {"_11174_" ni $cone_1 || "_11178_" ni $cone_0} { error "eco: a compare's top stage lies outside its hit's cone" }
set file [open $folder/eco_replaced.txt w]
puts $file "select $slot_select\nslot 1: $cone_1\nslot 0: $cone_0"
close $file
puts "eco: select $slot_select, slot 1 replaces $cone_1, slot 0 replaces $cone_0"

# fill comes out so that the new gates find room, and every other cell is
# locked where it stands
remove_fillers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# One slot's serial-number flip: the low bits' equality and the top bits'
# sameness give "flip", which inverts the low bits' order.
proc serial_flip {slot} {
  global new_inverted stored_inverted
  set name eco_seq
  for {set bit 0} {$bit < 15} {incr bit} {
    add_gate ${name}_equal_${slot}_$bit XNOR2x1 \
      [list A $new_inverted($bit) B $stored_inverted($slot,$bit) Y ${name}_equal_${slot}_${bit}_out]
  }
  foreach group {0 1 2} {
    set pins {}
    foreach pin {A B C D E} offset {0 1 2 3 4} {
      lappend pins $pin ${name}_equal_${slot}_[expr {5 * $group + $offset}]_out
    }
    add_gate ${name}_equal_${slot}_group$group AND5x1 [concat $pins Y ${name}_equal_${slot}_group${group}_out]
  }
  add_gate ${name}_low_equal_$slot AND3x1 [list A ${name}_equal_${slot}_group0_out B ${name}_equal_${slot}_group1_out \
    C ${name}_equal_${slot}_group2_out Y ${name}_low_equal_${slot}_out]
  add_gate ${name}_top_same_$slot XNOR2x1 [list A $new_inverted(15) B $stored_inverted($slot,15) Y ${name}_top_same_${slot}_out]
  add_gate ${name}_flip_$slot NOR2x1 [list A ${name}_top_same_${slot}_out B ${name}_low_equal_${slot}_out Y ${name}_flip_${slot}_out]
  return ${name}_flip_${slot}_out
}

# slot 1: newer is the low bits' "greater" flipped, taken when slot 1 is
# selected. The chain's result (_03561_) arrives last, so it selects
# between the two hits worked out ahead of it: with it set, the low bits
# are greater and newer is the flip's inverse.
set flip [serial_flip 1]
foreach name $cone_1 { remove_gate $name }
add_gate eco_seq_top_greater_1 AND2x2 [list A $stored_inverted(1,14) B $new_bit_14 Y eco_seq_top_greater_1_out]
add_gate eco_seq_top_newer_1 XOR2x2 [list A eco_seq_top_greater_1_out B $flip Y eco_seq_top_newer_1_out]
add_gate eco_seq_hit_low_1 AND2x2 [list A eco_seq_top_newer_1_out B $slot_select Y eco_seq_hit_low_1_out]
add_gate eco_seq_not_flip_1 INVx1 [list A $flip Y eco_seq_not_flip_1_out]
add_gate eco_seq_hit_high_1 AND2x2 [list A eco_seq_not_flip_1_out B $slot_select Y eco_seq_hit_high_1_out]
add_gate eco_seq_chain_low_1 INVx1 [list A _03561_ Y eco_seq_chain_low_1_out]
add_gate eco_seq_hit_1 AO22x2 [list A1 _03561_ A2 eco_seq_hit_high_1_out B1 eco_seq_chain_low_1_out B2 eco_seq_hit_low_1_out Y _03564_]

# slot 0: "not newer" is the low bits' "not greater" flipped, and the hit
# is its NOR with the select of slot 1. Here too the chain's result
# (_03585_) selects between hits worked out ahead of it.
set flip [serial_flip 0]
foreach name $cone_0 { remove_gate $name }
add_gate eco_seq_top_not_greater_0 OR2x2 [list A $stored_bit_14(0) B $new_inverted(14) Y eco_seq_top_not_greater_0_out]
add_gate eco_seq_top_not_newer_0 XOR2x2 [list A eco_seq_top_not_greater_0_out B $flip Y eco_seq_top_not_newer_0_out]
add_gate eco_seq_hit_high_0 NOR2x1 [list A eco_seq_top_not_newer_0_out B $slot_select Y eco_seq_hit_high_0_out]
add_gate eco_seq_hit_low_0 NOR2x1 [list A $flip B $slot_select Y eco_seq_hit_low_0_out]
add_gate eco_seq_chain_low_0 INVx1 [list A _03585_ Y eco_seq_chain_low_0_out]
add_gate eco_seq_hit_0 AO22x2 [list A1 _03585_ A2 eco_seq_hit_high_0_out B1 eco_seq_chain_low_0_out B2 eco_seq_hit_low_0_out Y _03587_]

# New gates start at the middle of the pins they join, and the legalizer
# moves them alone, since every base cell is locked.
set added {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE"} continue
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} continue
      set box [[$other getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  $inst setLocation [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]
  $inst setPlacementStatus PLACED
  lappend added $inst
}
global_connect
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
check_placement -report_file_name $folder/eco_legality.txt
puts "eco: [llength $added] cells added, [llength $touched_nets] nets rerouted"

# Wires of every net whose pins changed are taken up, and the router joins
# them again from the updated guides.
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $folder/eco_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# fill and final checks, as the finishing stage has them
filler_placement $filler_cells
global_connect
check_placement -report_file_name $folder/final_legality.txt
gate macros [macro_faults]
gate supplies [supply_faults $folder]
set antenna_count [check_antennas -report_file $folder/final_antenna.rpt]
drt::check_drc -output_file $folder/final_drc.rpt
puts "final: $antenna_count antenna violations"
gate routing [expr {[file size $folder/final_drc.rpt] ? [list "router violations in $folder/final_drc.rpt"] : {}}]

# Hand-off files go out ahead of extraction, which drops the router's metal
# patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build_dir/final.v
write_sdc $build_dir/final.sdc

# extracted timing, and the replace decision through the new gates
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_clock_skew > $folder/final.skew
report_clock_latency > $folder/final.latency
stage_report final
set faults {}
if {[worst_slack -max -corner slow] < 0} { lappend faults "setup misses at the slow corner" }
if {[worst_slack -min -corner fast] < 0} { lappend faults "hold misses at the fast corner" }
gate slack $faults
file delete $folder/eco_decision.txt
foreach slot {0 1} {
  set last eco_seq_hit_$slot/Y
  report_checks -path_delay max -corner slow -through [get_pins $last] -to [get_pins u_*_sram.u_macro/we_in] \
    -fields {slew cap fanout} -digits 1 >> $folder/eco_decision.txt
  report_checks -path_delay max -corner slow -through [get_pins $last] -to [get_pins u_*_sram.u_clock_gate.u_cell/ENA] \
    -fields {slew cap fanout} -digits 1 >> $folder/eco_decision.txt
  report_checks -path_delay max -corner slow -through [get_pins $last] -fields {slew cap fanout} -digits 1 >> $folder/eco_decision.txt
  report_checks -path_delay max -corner slow -through [get_pins eco_seq_flip_$slot/Y] -digits 1 >> $folder/eco_decision.txt
  report_checks -path_delay min -corner fast -through [get_pins $last] -digits 1 >> $folder/eco_decision.txt
}
