# Constraint check of one mode on the placed design

source flow/common/load.tcl
source flow/common/checks.tcl

file mkdir $build_dir/reports
# In the shift mode OpenSTA passes no edge through the clock gates that
# scan_en holds open, so only the reading is checked there.
if {$flow_mode eq "func"} {
  gate constrained [unconstrained_faults $build_dir/reports]
}
