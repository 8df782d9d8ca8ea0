# Top level settings

set design mfm
set clock_ports {clk fclk}

# The partitions are hardened: the top sees their abstracts.
set black_boxes {mfm_tile mfm_ingress}

# The reset synchronizer's test bypass is a kit cell in the RTL, which
# repair must not rebuild, or the raw reset may reach the logic again. The
# floorplan puts a delay cell in front of it.
set kept_cells {u_reset_sync.u_bypass reset_bypass_delay*}

# cell flavours, LVT first; SLVT stays under the specification's 32%
set cell_flavours {LVT}

# routing and supply layers
set signal_layers M2-M7
set clock_layers M5-M7
set grid_top_layer M9

# The platform's wire values give M8 and M9 no resistance, which stops the
# power grid analysis, so they take the extraction rules' values.
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# scan chains of the top's own registers by clock domain (port bits), and
# the synchronizer stages that end no chain
set scan_chains {clk {38 39 40 41 42 43 44 45 46 47} fclk {48}}
set scan_chain_limit 1000
set synchronizer_first_stages {*_sync.stage1$*}

# partitions placed inside this level, with their views from the build
# folder
set views_root [expr {[info exists ::env(FLOW_BUILD_ROOT)] ? $::env(FLOW_BUILD_ROOT) : "build"}]
set block_lefs {}
foreach partition {mfm_tile mfm_ingress} {
  lappend block_lefs $views_root/$partition/views/$partition.lef
  foreach corner {slow fast typical} {
    lappend block_libs_$corner $views_root/$partition/views/${partition}_$corner.lib
  }
}

# outline: 3:2, two tile rows with the spine between them, the ingress
# strip west and the top's own strip east
set aspect_ratio 1.5
set core_margin 1.08
set partition_channel 4.32

# Every port needs a buffer of its own, and the lane and descriptor ports
# face the ingress's west pins, so a column of port buffers lies between the
# die's west edge and the ingress.
set port_strip 4.32
set partition_halo 0.5

# spare groups: grid pitch (um), and what they keep clear of
set spare_pitch {24 24}
set spare_halo $partition_halo
set spare_edge_room 4.32
set spare_gate_groups 6

# placement
set place_density 0.45
set setup_margin 10
set routing_adjustment 0.25
# Hold is repaired to 5 ps against the partitions' views. Flat timing at FF
# read the ingress's request outputs up to 1.7 ps sooner than their views
# give, and sign-off read the top's own paths 1.4 to 1.8 ps below the
# repair's margin.
set hold_margin 5

# Flat timing counts the input delays from the mean clock arrival of every
# register, the partitions' included, and that came 10 ps before the top's
# own mean. The ports that end on top registers (the top's clk scan chains
# and the stream's ready) are therefore repaired with 15 ps more hold.
set input_hold_ports {}
foreach bit {38 39 40 41 42 43 44 45 46 47} { lappend input_hold_ports "scan_in\[$bit\]" }
lappend input_hold_ports m_axis_tready
set input_hold_extra 15

# Hold repair pads only the ends that miss the margin. Launch and capture
# share little of the top's tree, so the derates take about 10 ps from every
# transfer, and padding ends that already met the margin added about 1,300
# delay cells.
set hold_padding 0

# Slack beyond the setup margin goes back to area and power.
set spend_slack 1

# No sign-off limit asks for crosstalk repair, and on the nets over the
# partitions it filled the spine with buffers.
set noise_repair 0
