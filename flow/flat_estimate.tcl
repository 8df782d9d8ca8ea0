# Netlist and estimated parasitics of a placed level, which stand in for
# the routed netlist and the extracted SPEF until a whole sign-off run has
# written them. The rule gives the level, its DEF and the two outputs.

source flow/common/platform.tcl
set design $::env(FLOW_LEVEL)
source flow/$design/setup.tcl

# libraries of the slow corner, for the pin loads
foreach file [concat [kit_libs SS $cell_flavours] $sram_libs] { read_liberty $file }
if {[info exists block_libs_slow]} {
  foreach file $block_libs_slow { read_liberty $file }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
read_def $::env(FLOW_INPUT)
set block [ord::get_db_block]
if {[$block getName] ne $design} { error "the DEF holds [$block getName], not $design" }

# No constraints are read, since the estimate leaves out the nets of
# clocks that have no tree yet. Clock nets then count as signal wires.
source $rc_script
estimate_parasitics -placement -spef_file $::env(FLOW_SPEF)

# Cells without logic leave the netlist, as in the sign-off netlist.
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $::env(FLOW_NETLIST)
puts "estimate: $design [llength [$block getInsts]] instances"
