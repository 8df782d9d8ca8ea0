# Bank tile settings

set design mfm_tile
set clock_ports {clk}
set black_boxes {}

# cell flavours, LVT first; SLVT stays under the specification's 32%
set cell_flavours {LVT}

# outline: 3:2, cells and macros over the core
set core_utilization 54
set aspect_ratio 1.5

# routing and supply layers
set signal_layers M2-M6
set clock_layers M5-M6
set grid_top_layer M6

# scan chains by clock domain (port bits), and their longest length
set scan_chains {clk {0 1 2 3 4 5}}
set scan_chain_limit 1000

# partitions placed inside this level, with their views
set block_lefs {}
set block_libs_slow {}
set block_libs_fast {}

# SRAM roles by instance name, and the floorplan around them
set key_sram *key*
set value_sram *value*
set meta_sram *meta*
set sram_channel 4.32
set macro_halo 2.0
set core_margin 1.08

# spare groups: grid pitch (um), and what they keep clear of
set spare_pitch {20 20}
set spare_halo $macro_halo
set spare_edge_room 4.32
set spare_gate_groups 20

# placement
set place_density 0.60
set setup_margin 10
set routing_adjustment 0.25
set hold_margin 5
