# Ingress floorplan: a strip over the top's full height on its west edge.
# The lane and descriptor ports face the parser on the west edge, and the
# request, result, move and drain buses leave on the east edge into the
# spine, with the clock.

source flow/common/sizing.tcl

# width from the cells at their scan size
lassign [scan_sized_area] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) * 100.0 / $core_utilization}]
set core_width [snap_up [expr {$core_area / $core_height}] 0.432]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $tracks_script
puts [format "floorplan: core %.3f x %.3f um, cells %.1f um2" $core_width $core_height $cell_area]

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Power grid: M1 rails with M2 follow-pins, M5 and M6 straps, and the M6
# straps as the block's supply pins for the top's drops.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Ports. The spine runs along the middle of the strip, so every bus port
# and the core reset sit on the east edge within its height, one track
# apart on M4 and M6, with the clock in the middle. Scan and test ports go
# north of that band. On the west edge the descriptors face the band, and
# lanes 0 and 1 enter north of it and lanes 2 and 3 south of it, so that
# the shared logic takes the middle and the lanes the strip's ends.
set spine_bottom [snap_up [expr {($die_height - $spine_height) / 2}] 0.192]
set spine_top [snap_down [expr {($die_height + $spine_height) / 2}] 0.192]
set_io_pin_constraint -region left:$spine_top-[snap_down $die_height 0.192] -pin_names [get_ports {lane0_* lane1_*}]
set_io_pin_constraint -region left:0-$spine_bottom -pin_names [get_ports {lane2_* lane3_*}]
set_io_pin_constraint -region left:$spine_bottom-$spine_top -pin_names [get_ports desc_*]
set test_ports [get_ports {scan_* test_mode}]
set bus_ports {}
foreach port [get_ports *] {
  if {![string match lane* [get_name $port]] && ![string match desc_* [get_name $port]] && $port ni $test_ports} {
    lappend bus_ports $port
  }
}
set_io_pin_constraint -region right:$spine_bottom-$spine_top -pin_names $bus_ports
set_io_pin_constraint -region right:$spine_top-[snap_down $die_height 0.192] -pin_names $test_ports
place_pin -pin_name clk -layer M6 -location [list $die_width [expr {[snap_down [expr {$die_height / 2}] 0.064] + 0.016}]] -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 1 -min_distance_in_tracks -exclude top:* -exclude bottom:*

set_routing_layers -signal $signal_layers -clock $clock_layers
