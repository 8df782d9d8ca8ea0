# Layout tool settings behind the flow's own variables

# The router's repair buffers nets that run into or over hardened blocks
# against crosstalk, which no sign-off limit asks for. At the top it added
# 6,365 buffers in the spine and overflowed global routing, so a level can
# turn it off with noise_repair 0.
if {[info exists noise_repair] && !$noise_repair} {
  set_signoff_parts -noise_cures 0
}

# Hold repair by default also pads ends that meet the margin narrowly. A
# level sets hold_padding 0 to repair only the ends that miss it.
set hold_repair_options {}
if {[info exists hold_padding] && !$hold_padding} {
  set hold_repair_options {-hold_missed_only}
}

# Timing-driven placement and setup repair by default buy slack beyond the
# margin with area and power. A level sets spend_slack 1 to give that slack
# back to area and power.
if {[info exists spend_slack] && $spend_slack} {
  set_opt_config -spend_slack 1
}

# Options that only the layout tool's own commands take. The flow's scripts
# ask these procs for them, so that a tool without them gets none.

# Clock tree: the bound on skew (ps), without which the builder spends skew
# on timing, and the slew at the registers that the leaves aim at (ps;
# empty for the libraries' own aim).
proc clock_tree_limits {skew {leaf_slew {}}} {
  set options [list -max_skew $skew]
  if {$leaf_slew ne ""} { lappend options -max_slew $leaf_slew }
  return $options
}

# Global placement draws from a fixed seed, so that runs repeat.
proc placement_seed {} {
  return {-random_seed 1}
}

# Taps: rows lower than this (um) get none, as rows narrower than the
# width that tapcell takes.
proc tap_row_height {height} {
  return [list -row_min_height $height]
}
