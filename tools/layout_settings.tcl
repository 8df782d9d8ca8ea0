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
