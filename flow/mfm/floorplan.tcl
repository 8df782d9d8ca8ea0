# Top floorplan, from the partitions' abstracts. The ingress strip is the
# die's west column over the full core height. The tiles stand in two rows
# east of it, the north row mirrored so that every tile's ports face the
# spine between the rows, and the top's own strip takes the east side.
#   height: core = ingress strip (220.3) = 2 tile rows (2 x 86.9) + spine
#   spine: about 1,070 bus wires cross its busiest cut; with some 24 tracks
#     per um left on M2, M4 and M6 beside the spine's own cells that needs
#     45 um, and the strip's height gives 46.6
#   width: 3:2 of the die height (222.8) = 334.1, less the port buffer
#     column (4.3), the ingress (59.6), two tile columns (2 x 117.9) and two
#     channels (4.5, 4.3), leaves the east strip (23.3)

source flow/common/sizing.tcl

proc partitions {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}

# partitions by query: one ingress, four tiles in name order
set ingress [partitions mfm_ingress]
set tiles [partitions mfm_tile]
if {[llength $ingress] != 1 || [llength $tiles] != 4} {
  error "floorplan: [llength $ingress] ingress and [llength $tiles] tile partitions, expected 1 and 4"
}
set ingress_width [microns [[$ingress getMaster] getWidth]]
set ingress_height [microns [[$ingress getMaster] getHeight]]
set tile_width [microns [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [microns [[[lindex $tiles 0] getMaster] getHeight]]

# The ingress's east pins sit on the M4 and M6 tracks, which repeat every
# 0.192 um in y, and the tiles' spine pins on the M3 and M5 tracks, which
# repeat every 0.432 um in x together with the sites.
set ingress_bottom [snap_up $core_margin 0.192]
set core_height [snap_up [expr {$ingress_bottom + $ingress_height - $core_margin}] 0.27]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [snap_down [expr {$aspect_ratio * $die_height - 2 * $core_margin}] 0.054]
set die_width [expr {$core_width + 2 * $core_margin}]
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $tracks_script

# partitions
set ingress_left [expr {$core_margin + $port_strip}]
set ingress_right [expr {$ingress_left + $ingress_width}]
set west_column [snap_up [expr {$ingress_right + $partition_channel}] 0.432]
set east_column [snap_up [expr {$west_column + $tile_width + $partition_channel}] 0.432]
set south_row [snap_up $core_margin 0.048]
set north_row [snap_down [expr {$core_top - $tile_height}] 0.048]
set strip_left [expr {$east_column + $tile_width}]
set spine_bottom [expr {$south_row + $tile_height}]
set spine_height [expr {$north_row - $spine_bottom}]
if {$strip_left + $partition_channel > $core_right} { error "floorplan: no room for the east strip" }
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um, east strip %.3f um, channels %.3f and %.3f um" \
  $die_width $die_height $spine_height [expr {$core_right - $strip_left}] \
  [expr {$west_column - $ingress_right}] [expr {$east_column - $west_column - $tile_width}]]

place_macro -macro_name [$ingress getName] -location [list $ingress_left $ingress_bottom] -orientation R0 -exact
lassign $tiles north_west north_east south_west south_east
place_macro -macro_name [$north_west getName] -location [list $west_column $north_row] -orientation MX -exact
place_macro -macro_name [$north_east getName] -location [list $east_column $north_row] -orientation MX -exact
place_macro -macro_name [$south_west getName] -location [list $west_column $south_row] -orientation R0 -exact
place_macro -macro_name [$south_east getName] -location [list $east_column $south_row] -orientation R0 -exact
foreach inst [concat $ingress $tiles] { $inst setPlacementStatus FIRM }

# In shift mode test mode passes rst_n through the bypass to top_rst_n, a
# path that the functional mode's hold repair never sees, and it missed
# hold by 7 ps at FF. A delay cell in front of the bypass, kept with it,
# gives that path margin.
unset_dont_use $hold_cells
insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [get_pins u_reset_sync.u_bypass/A2] \
  -buffer_name reset_bypass_delay -net_name reset_bypass_delay
set_dont_use $hold_cells
set_dont_touch [get_cells $kept_cells]

# The top's cells go only into the spine, the east strip and the channels:
# rows are cut under the partitions, and blockages keep a halo round them.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width 2.16 {*}[tap_row_height 2.16]
foreach inst [concat $ingress $tiles] {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_margin, [microns [$box xMin]] - $partition_halo)}] \
    [expr {max($core_margin, [microns [$box yMin]] - $partition_halo)}] \
    [expr {min($core_right, [microns [$box xMax]] + $partition_halo)}] \
    [expr {min($core_top, [microns [$box yMax]] + $partition_halo)}]]
}

# Power grid: the top's rows get M1 rails, M2 follow-pins and M5 and M6
# straps like the partitions'. M7 straps run north and south over
# everything and land on the partitions' M6 straps, and the M8 and M9 mesh
# feeds them, with its M9 straps as the supply pins. The cut pitches keep
# the M6 to M7 and M8 to M9 via arrays apart by the rules' spacing, which
# the generated arrays miss. The M6 straps lie in line with the ingress's
# own, whose east pins leave those tracks free.
#
# Each partition draws its current at the top through the M7 straps over
# it. With M7 every 10.8 um and M8 and M9 every 21.6 um the drop at a tile
# was 2.4%, against the top's 2%. M7 every 5.4 um alone gave 1.85%, and
# M8 and M9 every 10.8 um alone 2.0%, so the top has both.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {$ingress_bottom + 0.513}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name partitions -macro -cells {mfm_tile mfm_ingress} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen

# Ports. Lanes and descriptors meet the ingress's west pins, the stream
# leaves east, the AHB-Lite port and the fabric reset enter south below the
# east strip, and both clocks enter at the northwest corner above the west
# channel, which carries their trunk down into the spine.
set_io_pin_constraint -region left:$ingress_bottom-[expr {$ingress_bottom + $ingress_height}] \
  -pin_names [get_ports {lane* desc_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports m_axis_*]
set_io_pin_constraint -region bottom:$strip_left-$die_width -pin_names [get_ports {ahb_* frst_n}]
set clock_x [snap_down [expr {($ingress_right + $west_column) / 2}] 0.064]
place_pin -pin_name clk -layer M7 -location [list [expr {$clock_x + 0.016}] $die_height] -force_to_die_boundary
place_pin -pin_name fclk -layer M7 -location [list [expr {$clock_x - 0.512 + 0.016}] $die_height] -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

set_routing_layers -signal $signal_layers -clock $clock_layers
