# Sizes for the floorplans, in microns

proc microns {dbu} { expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# Area of the cells, each flop at the size of its scan twin, and of the
# macros: {cells macros}
proc scan_sized_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN} [$master getName] SDFH twin]} {
      set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $macros
}
