# Gate checks on a placed level. Each proc returns its faults, one line each.

# endpoints and outputs that no clock or delay reaches
proc unconstrained_faults {folder} {
  check_setup -verbose -unconstrained_endpoints > $folder/unconstrained.txt
  set faults {}
  set listing 0
  foreach line [split [read [set file [open $folder/unconstrained.txt]]] \n] {
    if {[regexp {unconstrained endpoint} $line]} { set listing 1; continue }
    if {$listing && [string trim $line] ne ""} { lappend faults "unconstrained endpoint [string trim $line]" }
  }
  close $file
  return $faults
}

# macros: placed and fixed, inside the core, on the manufacturing grid and
# the M4 pin tracks, in an orientation that keeps the pins upright, and
# apart from each other
proc macro_faults {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set track [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro $name is [$inst getPlacementStatus], not fixed" }
    if {[$inst getOrient] ni {R0 MY MX R180}} { lappend faults "macro $name is turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid} { lappend faults "macro $name is off the manufacturing grid at $value" }
    }
    if {[$box yMin] % $track} { lappend faults "macro $name is off the M4 pin tracks" }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  return $faults
}

# supply pins left off their nets, and grids that are not joined; before
# legal placement only the grid's own shapes are checked
proc supply_faults {folder {placed 1}} {
  set options [expr {$placed ? {} : {-floorplanning}}]
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] ni {POWER GROUND}} continue
      if {[$pin getNet] eq "NULL"} { lappend faults "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected" }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options -error_file $folder/grid_$net.txt} message]} {
      lappend faults "grid $net: $message"
    }
  }
  return $faults
}

proc gate {name faults} {
  global build_dir
  set file [open $build_dir/reports/gate_$name.txt w]
  puts $file [join $faults \n]
  close $file
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "gate $name: $fault" }
    error "gate $name: [llength $faults] faults"
  }
  puts "gate $name: clean"
}

# Electrical repair. Static timing gives a net that case analysis holds no
# slew, so repair leaves scan_en's tree alone, while sign-off still judges
# the slew at its SE pins. A level that sets held_ports has their case
# analysis lifted while repair runs, and the constraints read again after.
proc held_port_repair {} {
  global held_ports sdc_file
  if {![info exists held_ports]} {
    repair_design
    return
  }
  foreach port [get_ports $held_ports] { unset_case_analysis $port }
  repair_design
  read_sdc $sdc_file
}
