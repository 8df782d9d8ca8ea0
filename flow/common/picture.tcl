# Layout picture of a stage's DEF, drawn by openroad: openroad -exit with
# FLOW_LEVEL, FLOW_INPUT (DEF) and FLOW_PICTURE set

source flow/common/platform.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
read_def $::env(FLOW_INPUT)

save_image -resolution 0.08 $::env(FLOW_PICTURE)
