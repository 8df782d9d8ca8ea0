# Ingress partition settings

set design mfm_ingress
set clock_ports {clk}
set black_boxes {}

# cell flavours, LVT first; SLVT stays under the specification's 32%
set cell_flavours {LVT}

# outline: a strip over the top's full height, cells over the core
set core_utilization 52

# routing and supply layers
set signal_layers M2-M6
set clock_layers M5-M6
set grid_top_layer M6

# scan chains by clock domain (port bits), and their longest length
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13}}
set scan_chain_limit 1000

# partitions placed inside this level, with their views
set block_lefs {}
set block_libs_slow {}
set block_libs_fast {}

# The strip spans the top's core height, two tile rows (86.94 um each) and
# the spine between them; its width follows from the cells. The spine's
# busiest cut routed at 98% at 44.5 um, so it gets 2 um more for the clock
# tree and hold buffers still to come.
set core_height 218.16
set core_margin 1.08
set spine_height 46.44

# spare groups: grid pitch (um), and what they keep clear of
set spare_pitch {20 20}
set spare_halo 0
set spare_edge_room 4.32
set spare_gate_groups 40

# placement
set place_density 0.60
set setup_margin 10
set routing_adjustment 0.25
set hold_margin 5

# Hold repair pads only the ends that miss the margin, and slack beyond the
# setup margin goes back to area and power. Padding ends that met the margin
# and buying slack beyond it took 4,530 hold cells and 0.20 mW, against
# 2,709 and 0.14 mW without (run 35).
set hold_padding 0
set spend_slack 1

# Each port keeps its buffer at the pin. Without it setup repair took the
# buffer off lane 2's context bit and left 18.7 fF of wire at the pin, and
# the top's path to it took 672.6 ps against the port's 640 ps share.
set keep_port_buffers 1

# scan_en reaches every one of the strip's 12,800 flops and is held by case
# analysis, so its tree gets electrical repair with that lifted. Without it
# the SE pins of one lane reached 417 ps at SS, against the 320 ps limit.
set held_ports {scan_en}
