# Libraries, design and constraints for a layout stage. The make rules give
# the level, the build folder, the stage input, the thread count and the mode.

source flow/common/platform.tcl
set design $::env(FLOW_LEVEL)
source flow/$design/setup.tcl
set build_dir $::env(FLOW_BUILD)
set stage_input $::env(FLOW_INPUT)
set_thread_count $::env(FLOW_THREADS)

# Setup is timed at SS and hold at FF. The SRAMs have one typical view,
# which both corners share.
define_corners slow fast
foreach file [kit_libs SS $cell_flavours] { read_liberty -corner slow $file }
foreach file [kit_libs FF $cell_flavours] { read_liberty -corner fast $file }
foreach file $sram_libs {
  read_liberty -corner slow $file
  read_liberty -corner fast $file
}
foreach file $block_libs_slow { read_liberty -corner slow $file }
foreach file $block_libs_fast { read_liberty -corner fast $file }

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
read_sdc constraints/$design.$flow_mode.sdc
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
if {[llength [$block getRows]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
