# Parasitics of a routed level for its timing views, extracted from its DEF
# as sign-off extracts them

source flow/common/platform.tcl
set design $::env(FLOW_LEVEL)
source flow/$design/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
read_def $::env(FLOW_INPUT)
set block [ord::get_db_block]
if {[$block getName] ne $design} { error "the DEF holds [$block getName], not $design" }

# The extractor takes each cut's resistance from the technology, where the
# LEF leaves none, so the platform's via values (kilohms a cut) go there.
set tech [ord::get_db_tech]
set rc_file [open $rc_script]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(FLOW_SPEF)
puts "view parasitics: $design [llength [$block getNets]] nets"
