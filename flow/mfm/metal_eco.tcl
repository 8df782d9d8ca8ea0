# Metal-only ECO of the revised top, on the routed sequence-wrap top
#
# STREAM_HOLD now stops a map only before its first beat, and ID reads
# 4D464D02. Both are built from spare groups and rewired in metal: no cell
# is added, removed, moved or resized, and the router lays only the nets
# whose pins change.

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set folder $build_dir/reports
file mkdir $folder
lassign [split $signal_layers -] bottom_layer top_layer
read_spef [file rootname $stage_input].spef
stage_report metal_eco_start

# The edits name cells and nets of the frozen top, and each is checked
# first, so that a rebuilt top that differs stops the ECO.
proc pin_net {inst pin} {
  set net [[[[ord::get_db_block] findInst $inst] findITerm $pin] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
proc expect {inst function pins} {
  set found [[ord::get_db_block] findInst $inst]
  if {$found eq "NULL"} { error "metal eco: the top has no cell $inst" }
  set master [[$found getMaster] getName]
  if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_(L|R|SL)\$" $master]} {
    error "metal eco: $inst is $master, not a $function"
  }
  dict for {pin net} $pins {
    if {[pin_net $inst $pin] ne $net} { error "metal eco: $inst/$pin is on [pin_net $inst $pin], not $net" }
  }
}

# One pin moved to another net, made where missing. Both nets are routed
# again.
set touched_nets {}
set used_spares {}
proc rewire {inst pin net_name} {
  global touched_nets used_spares
  set block [ord::get_db_block]
  set cell [$block findInst $inst]
  $cell setDoNotTouch 0
  set iterm [$cell findITerm $pin]
  set old [$iterm getNet]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    if {[$old getName] ni $touched_nets} { lappend touched_nets [$old getName] }
  }
  $iterm connect $net
  if {$net_name ni $touched_nets} { lappend touched_nets $net_name }
  if {[string match spare_* $inst] && $inst ni $used_spares} { lappend used_spares $inst }
}

# The net that a pin is on, which must exist
proc net_at {inst pin} {
  set net [pin_net $inst $pin]
  if {$net eq ""} { error "metal eco: $inst/$pin is not connected" }
  return $net
}

# The spare groups by distance from a cell, nearest first
proc nearest_groups {inst_name} {
  set block [ord::get_db_block]
  set box [[$block findInst $inst_name] getBBox]
  set entries {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_flop$} [$inst getName] -> group]} continue
    set other [$inst getBBox]
    lappend entries [list $group [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]]
  }
  return [lmap entry [lsort -integer -index 1 $entries] { lindex $entry 0 }]
}

# A net of the same value as the given one, through the buffers that repair
# put behind it, whose driver stands nearest to a cell
proc nearest_copy {net_name inst_name} {
  set block [ord::get_db_block]
  set box [[$block findInst $inst_name] getBBox]
  set best $net_name
  set best_distance 1e12
  set queue [list $net_name]
  while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getBBox]
        set distance [expr {abs([$driver xMin] - [$box xMin]) + abs([$driver yMin] - [$box yMin])}]
        if {$distance < $best_distance} { set best [$net getName]; set best_distance $distance }
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[[$iterm getInst] findITerm Y] getNet] getName]
      }
    }
  }
  return $best
}

# the input buffer's net of a port
proc port_copy {port_name} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { return [[[$inst findITerm Y] getNet] getName] }
  }
  error "metal eco: port $port_name has no input buffer"
}

# The nets of the top that hold a set of the given nets all low, as
# {net {indices}}, found from the cells' Liberty functions. The cones grow
# from the given nets through logic cells whose every input is already in
# them, and each net is evaluated for every pattern of its support.
proc low_terms {inputs} {
  set block [ord::get_db_block]
  set drivers [dict create]
  set support [dict create]
  foreach net $inputs index [lsearch -all $inputs *] { dict set support $net [list $index] }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isCore] || [regexp {^(SDF|DFF|ICG|TIE|FILL|TAP|DECAP)} [$master getName]]} continue
      set output ""
      set complete 1
      set reached {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} { set output [$net getName]; continue }
        if {[dict exists $support [$net getName]]} {
          set reached [lsort -unique -integer [concat $reached [dict get $support [$net getName]]]]
        } else {
          set complete 0
        }
      }
      if {!$complete || ![llength $reached] || $output eq "" || [dict exists $support $output]} continue
      dict set support $output $reached
      dict set drivers $output $inst
      set grown 1
    }
  }
  set terms {}
  foreach net [dict keys $drivers] {
    set reached [dict get $support $net]
    set low 1
    for {set pattern 0} {$pattern < (1 << [llength $reached]) && $low} {incr pattern} {
      set values [dict create]
      foreach index $reached bit [lsearch -all $reached *] { dict set values [lindex $inputs $index] [expr {($pattern >> $bit) & 1}] }
      if {[net_value $net drivers values] != ($pattern == 0)} { set low 0 }
    }
    if {$low} { lappend terms [list $net $reached] }
  }
  return $terms
}

# a net's value in one pattern, from its driver's Liberty function
proc net_value {net drivers_name values_name} {
  upvar $drivers_name drivers $values_name values
  if {[dict exists $values $net]} { return [dict get $values $net] }
  set inst [dict get $drivers $net]
  set expression ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set port [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
      set expression [get_property $port function]
    }
  }
  if {$expression eq ""} { error "metal eco: [$inst getName] has no function" }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isOutputSignal] || $input eq "NULL" || [$input getSigType] ne "SIGNAL"} continue
    set bit [net_value [$input getName] drivers values]
    set expression [regsub -all "\\m[[$iterm getMTerm] getName]\\M" $expression $bit]
  }
  set bit [expr [string map {* && + || ^ ^} $expression] ? 1 : 0]
  dict set values $net $bit
  return $bit
}

# Stream hold, from the spare group nearest the slice's tlast register. Its
# flop holds "a map's first beat is next" (between_maps). It is hung on the
# main register's gated clock, loaded with the tlast bit of every beat that
# the main register takes, and set by the core reset through the NAND. The
# synchronized hold bit then acts only when its QN is low.
set last_register {u_stream_slice.main_beat[258]$_DFF_P_}
set hold_register {u_stream_hold_sync.stage2$_DFF_P_}
expect $last_register SDFH {}
expect $hold_register SDFH {}
expect {top_rst_n$_DFF_P_} SDFH {}
report_checks -path_delay max -corner slow -from [get_pins $hold_register/CLK] -group_path_count 3 -fields {cap fanout} \
  -digits 1 > $folder/metal_eco_hold_path_before.txt
set group [lindex [nearest_groups $last_register] 0]
set last_loaded [net_at $last_register D]
set main_clock [net_at $last_register CLK]
set hold_inverted [net_at $hold_register QN]

# The core reset's true value comes from an inverter on the local reset
# flop's QN.
set reset_inverter ""
foreach iterm [[$block findNet [net_at {top_rst_n$_DFF_P_} QN]] getITerms] {
  if {[regexp {^INVx} [[[$iterm getInst] getMaster] getName]]} { set reset_inverter [[$iterm getInst] getName]; break }
}
if {$reset_inverter eq ""} { error "metal eco: no inverter reads the local reset flop" }
set core_running [nearest_copy [net_at $reset_inverter Y] ${group}_nand0]

# The synchronized hold bit reaches the assembler's offer and the slice's
# fill and skid terms, and the next flop's scan input, with no buffer.
set hold_loads {}
foreach iterm [[$block findNet $hold_inverted] getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
  lappend hold_loads [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}
if {[llength $hold_loads] != 8} { error "metal eco: the hold bit reaches $hold_loads" }
foreach {inst pin} $hold_loads {
  if {[regexp {^(BUF|INV|HB)} [[[$block findInst $inst] getMaster] getName]]} { error "metal eco: the hold bit is buffered at $inst" }
}

rewire ${group}_inv0 A $last_loaded
rewire ${group}_inv0 Y eco_last_inverted
rewire ${group}_nand0 A $core_running
rewire ${group}_nand0 B eco_last_inverted
rewire ${group}_nand0 Y eco_between_maps
rewire ${group}_flop D eco_between_maps
rewire ${group}_flop CLK $main_clock
rewire ${group}_nor0 A $hold_inverted
rewire ${group}_nor0 B ${group}_state
rewire ${group}_nor0 Y eco_hold_first
rewire ${group}_inv1 A eco_hold_first
rewire ${group}_inv1 Y eco_hold_first_inverted
foreach {inst pin} $hold_loads { rewire $inst $pin eco_hold_first_inverted }
set hold_group $group

# ID, from the two spare groups nearest the AHB read data. Bit 0 of the read
# data loses the ID term and bit 1 gains it, gated by the fabric reset as
# the register's own data is. Word 0 is the AND of the fewest nets of the
# read decode that hold all of haddr[11:2] low between them.
set data_register_0 {u_regs.ahb_hrdata[0]$_SDFF_PP0_}
set data_register_1 {u_regs.ahb_hrdata[1]$_SDFF_PP0_}
expect $data_register_0 SDFH {}
expect $data_register_1 SDFH {}
set read_data_0 [net_at $data_register_0 D]
set read_data_1 [net_at $data_register_1 D]
lassign [lsearch -all -inline -not -exact [nearest_groups $data_register_0] $hold_group] group other_group
set fabric_running [nearest_copy [port_copy frst_n] ${other_group}_select]

set word_bits [lmap bit {2 3 4 5 6 7 8 9 10 11} { port_copy "ahb_haddr\[$bit\]" }]
set terms [lsort -decreasing -command {apply {{a b} { expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]} }}} \
  [low_terms $word_bits]]
set cover {}
set covered {}
while {[llength $covered] < [llength $word_bits]} {
  set best ""
  set best_gain 0
  foreach term $terms {
    set gain 0
    foreach index [lindex $term 1] { if {$index ni $covered} { incr gain } }
    if {$gain > $best_gain} { set best $term; set best_gain $gain }
  }
  if {$best eq ""} { error "metal eco: the read decode's nets do not cover haddr\[11:2\] all low" }
  lappend cover [lindex $best 0]
  set covered [lsort -unique -integer [concat $covered [lindex $best 1]]]
}
puts "metal eco: word 0 is haddr\[11:2\] all low on [join $cover {, }]"
switch [llength $cover] {
  1 {
    set selected [lindex $cover 0]
    rewire ${group}_inv0 A $selected
    rewire ${group}_inv0 Y eco_id_not_selected
  }
  2 {
    rewire ${group}_nand0 A [lindex $cover 0]
    rewire ${group}_nand0 B [lindex $cover 1]
    rewire ${group}_nand0 Y eco_id_not_selected
    set selected eco_id_selected
    rewire ${group}_inv0 A eco_id_not_selected
    rewire ${group}_inv0 Y eco_id_selected
  }
  3 {
    rewire ${group}_nand0 A [lindex $cover 0]
    rewire ${group}_nand0 B [lindex $cover 1]
    rewire ${group}_nand0 Y eco_id_first_set
    rewire ${group}_inv0 A [lindex $cover 2]
    rewire ${group}_inv0 Y eco_id_last_set
    rewire ${group}_nor0 A eco_id_first_set
    rewire ${group}_nor0 B eco_id_last_set
    rewire ${group}_nor0 Y eco_id_selected
    set selected eco_id_selected
    rewire ${group}_inv1 A eco_id_selected
    rewire ${group}_inv1 Y eco_id_not_selected
  }
  default { error "metal eco: word 0 needs [llength $cover] terms of the read decode" }
}
set not_selected eco_id_not_selected
rewire ${group}_select A1 $read_data_0
rewire ${group}_select A2 $not_selected
rewire ${group}_select Y eco_read_data_0
rewire $data_register_0 D eco_read_data_0

rewire ${other_group}_select A1 $selected
rewire ${other_group}_select A2 $fabric_running
rewire ${other_group}_select B1 $read_data_1
rewire ${other_group}_select B2 ${other_group}_high
rewire ${other_group}_select Y eco_read_data_1
rewire $data_register_1 D eco_read_data_1
set id_groups [list $group $other_group]

# Used spares and their constants stay untouchable. A net left with one
# pin (a spare input that moved off its constant) keeps it.
foreach name $used_spares { [$block findInst $name] setDoNotTouch 1 }
foreach group [concat [list $hold_group] $id_groups] {
  foreach suffix {low high} { [$block findNet ${group}_$suffix] setDoNotTouch 1 }
}
puts "metal eco: [llength $used_spares] spare cells used (groups $hold_group, $id_groups), [llength $touched_nets] nets rerouted"

# Each used spare's distance from the logic that it joins: the driver of
# each net that it reads, and the loads of the net that it drives.
set report [open $folder/metal_eco_spares.txt w]
puts $report "spare\tcell\tx_um\ty_um\tfarthest_um"
foreach name $used_spares {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set farthest 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [$iterm isOutputSignal] == [$other isOutputSignal]} continue
      set other_box [[$other getInst] getBBox]
      set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  puts $report [format "%s\t%s\t%.2f\t%.2f\t%.2f" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$farthest / 1000.0}]]
}
close $report
set report [open $folder/metal_eco_nets.txt w]
puts $report [join [lsort $touched_nets] \n]
close $report

# Only the touched nets are routed again, from new guides; every cell and
# the fill stay where they are.
global_route -start_incremental
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $folder/metal_eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# final checks, as in the finishing stage
check_placement -report_file_name $folder/final_legality.txt
gate macros [macro_faults]
gate supplies [supply_faults $folder]
set antenna_count [check_antennas -report_file $folder/final_antenna.rpt]
drt::check_drc -output_file $folder/final_drc.rpt
puts "final: $antenna_count antenna violations"
gate routing [expr {[file size $folder/final_drc.rpt] ? [list "router violations in $folder/final_drc.rpt"] : {}}]

# Hand-off files are written ahead of extraction, which drops the router's
# metal patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build_dir/final.v
write_sdc $build_dir/final.sdc

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_clock_skew > $folder/final.skew
report_clock_latency > $folder/final.latency
stage_report final

# the first-beat hold path again, and each rerouted net's wire against
# the half perimeter of its pins
report_checks -path_delay max -corner slow -from [get_pins $hold_register/CLK] -group_path_count 3 -fields {cap fanout} \
  -digits 1 > $folder/metal_eco_hold_path_after.txt
set dbu [$block getDbUnitsPerMicron]
set report [open $folder/metal_eco_wires.txt w]
puts $report "net\tpins\twire_um\thalf_perimeter_um"
foreach name [lsort $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  puts $report [format "%s\t%d\t%.1f\t%.1f" $name [llength [$net getITerms]] [expr {[[$net getWire] getLength] / double($dbu)}] $span]
}
close $report

# the new paths at SS and at FF
file delete $folder/metal_eco_paths.txt
foreach group [concat [list $hold_group] $id_groups] {
  set outputs [get_pins -quiet [list ${group}_*/Y ${group}_flop/QN]]
  report_checks -path_delay max -corner slow -through $outputs -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $folder/metal_eco_paths.txt
  report_checks -path_delay min -corner fast -through $outputs -group_path_count 3 -digits 1 >> $folder/metal_eco_paths.txt
  report_checks -path_delay max -corner slow -to [get_pins ${group}_flop/D] -digits 1 >> $folder/metal_eco_paths.txt
}
set faults {}
if {[worst_slack -max -corner slow] < 0} { lappend faults "setup misses at the slow corner" }
if {[worst_slack -min -corner fast] < 0} { lappend faults "hold misses at the fast corner" }
gate slack $faults

# insertion and skew over both levels
source flow/common/clock_insertion.tcl
gate clock_insertion [insertion_faults slow $folder/final_insertion.txt]
