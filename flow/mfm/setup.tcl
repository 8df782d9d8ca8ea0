# Top level settings

set design mfm
set clock_ports {clk fclk}

# The partitions are hardened: the top sees their abstracts.
set black_boxes {mfm_tile mfm_ingress}

# cell flavours, LVT first; SLVT stays under the specification's 32%
set cell_flavours {LVT}

# routing and supply layers
set signal_layers M2-M7
set clock_layers M5-M7
set grid_top_layer M9

# scan chains of the top's own registers by clock domain (port bits)
set scan_chains {clk {32 33 34 35} fclk {36}}
set scan_chain_limit 1000

# partitions placed inside this level, with their views
set block_lefs {}
set block_libs_slow {}
set block_libs_fast {}
