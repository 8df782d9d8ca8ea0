# Libraries, design and constraints for a layout stage. The make rules give
# the level, the build folder, the stage input, the thread count and the mode.

source flow/common/platform.tcl
set design $::env(FLOW_LEVEL)
source flow/$design/setup.tcl
set build_dir $::env(FLOW_BUILD)
set stage_input $::env(FLOW_INPUT)
set_thread_count $::env(FLOW_THREADS)

# Setup is timed at SS and hold at FF. The SRAMs have one typical view,
# which both corners share. A session that writes a partition's timing view
# loads its one corner alone, since with several loaded every view gets the
# slow clock-to-output.
set corners {slow fast}
if {[info exists ::env(FLOW_CORNER)]} { set corners $::env(FLOW_CORNER) }
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get {slow SS fast FF typical TT} $corner]
  foreach file [kit_libs $kit_corner $cell_flavours] { read_liberty -corner $corner $file }
  foreach file $sram_libs { read_liberty -corner $corner $file }
  if {[info exists block_libs_$corner]} {
    foreach file [set block_libs_$corner] { read_liberty -corner $corner $file }
  }
}

# design, from the netlist with technology, cells and macros, or from the
# previous stage's database
if {[file extension $stage_input] eq ".v"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
  read_verilog $stage_input
  link_design $design
} else {
  read_db $stage_input
}
set block [ord::get_db_block]

# constraints of the mode, functional unless the rule names another, and
# wire values
set flow_mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set sdc_file constraints/$design.$flow_mode.sdc
if {[info exists ::env(FLOW_SDC)]} { set sdc_file $::env(FLOW_SDC) }
read_sdc $sdc_file
source $rc_script
if {[info exists supply_layer_resistance]} {
  foreach {layer resistance} $supply_layer_resistance { set_layer_rc -layer $layer -resistance $resistance }
}
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
if {[llength [$block getRows]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# settings of the layout tool that the make rules name
set hold_repair_options {}
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  source $::env(FLOW_TOOL_SETTINGS)
}

# Inputs that a level names get extra hold in the repair only, as the
# level's own constraints count them from another clock reference than flat
# timing does.
proc tighten_input_hold {} {
  global input_hold_ports input_hold_extra
  if {![info exists input_hold_extra]} return
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$input_hold_extra}] [get_ports $input_hold_ports]
}
