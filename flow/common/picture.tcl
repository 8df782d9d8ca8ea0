# Layout picture of a stage's DEF, drawn by openroad: openroad -exit with
# FLOW_LEVEL, FLOW_INPUT (DEF) and FLOW_PICTURE set

source flow/common/platform.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
read_def $::env(FLOW_INPUT)

set resolution 0.08
if {[info exists ::env(FLOW_PICTURE_RESOLUTION)]} { set resolution $::env(FLOW_PICTURE_RESOLUTION) }

# a part of the die only, in microns: x0 y0 x1 y1
set area {}
if {[info exists ::env(FLOW_PICTURE_AREA)]} { set area [list -area $::env(FLOW_PICTURE_AREA)] }

save_image -resolution $resolution {*}$area $::env(FLOW_PICTURE)

# The same without the supply nets, whose straps hide the cells, beside it
save_image -resolution $resolution {*}$area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file rootname $::env(FLOW_PICTURE)]_cells.png
