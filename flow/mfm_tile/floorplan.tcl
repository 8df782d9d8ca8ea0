# Bank tile floorplan: the key and metadata SRAMs face each other across the
# compare and window logic, the value SRAM stands behind the key SRAM, and
# every port is on the north edge, which meets the spine.

source flow/common/sizing.tcl

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "floorplan: [llength $found] macros match $pattern, expected one" }
  return [lindex $found 0]
}

# core size from the cells at their scan size and the SRAMs
lassign [scan_sized_area] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) * 100.0 / $core_utilization}]

# The core is 3:2 unless the tall SRAMs need more height.
set key [find_macro $key_sram]
set value [find_macro $value_sram]
set meta [find_macro $meta_sram]
set sram_width [microns [[$key getMaster] getWidth]]
set sram_height [microns [[$key getMaster] getHeight]]
set core_height [expr {max(sqrt($core_area / $aspect_ratio), $sram_height + 0.6)}]
set core_height [snap_up $core_height 0.54]
set core_width [snap_up [expr {$core_area / $core_height}] 0.432]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $tracks_script
puts [format "floorplan: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" $core_width $core_height $cell_area $macro_area]

# SRAMs on the M4 pin tracks, pins facing the logic. The value SRAM's pins
# face the key SRAM's back across the channel and reach the logic on M5
# and M6 over it.
set sram_bottom [snap_up [expr {$core_margin + ($core_height - $sram_height) / 2}] 0.048]
set value_left [snap_up $core_margin 0.432]
set key_left [snap_up [expr {$value_left + $sram_width + $sram_channel}] 0.432]
place_macro -macro_name [$value getName] -location [list $value_left $sram_bottom] -orientation MY -exact
place_macro -macro_name [$key getName] -location [list $key_left $sram_bottom] -orientation MY -exact

set meta_width [microns [[$meta getMaster] getWidth]]
set meta_height [microns [[$meta getMaster] getHeight]]
set meta_left [snap_down [expr {$core_right - $meta_width}] 0.432]
set meta_bottom [snap_up [expr {$core_margin + ($core_height - $meta_height) / 2}] 0.048]
place_macro -macro_name [$meta getName] -location [list $meta_left $meta_bottom] -orientation R0 -exact
foreach inst [list $value $key $meta] { $inst setPlacementStatus FIRM }

# Taps, with rows cut around the SRAMs. The halo keeps the pin channel and
# the slivers beside the SRAMs free of rows.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 2.16 {*}[tap_row_height 2.16]
set column_right [expr {$key_left + $sram_width}]

# Power grid: M1 rails with M2 follow-pins, M5 and M6 straps, and the M6
# straps as the block's supply pins for the top's drops. The M5 straps cross
# the SRAMs and land on their M4 supply pins.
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
define_pdn_grid -name sram -macro -cells $sram_names -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# ports on the north edge between the SRAMs, clock in the middle
set pin_left [expr {$column_right + $macro_halo}]
set pin_right [expr {$meta_left - $macro_halo}]
set_io_pin_constraint -region top:$pin_left-$pin_right -pin_names [get_ports *]
place_pin -pin_name clk -layer M5 -location [list [snap_down [expr {($pin_left + $pin_right) / 2}] 0.048] $die_height] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers {M3 M5} \
  -exclude left:* -exclude right:* -exclude bottom:*

set_routing_layers -signal $signal_layers -clock $clock_layers
