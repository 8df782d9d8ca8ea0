# Scan flops in place of the plain ones

# DFFHQN and SDFH of one drive share clock, data and QN, so each flop keeps
# its name, place and nets. The scan inputs are joined by the stitching.

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFFHQN} [$master getName] SDFH twin]} continue
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set pins {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL"} { lappend pins [[$pin getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $pins { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  incr swapped
}
puts "scan: $swapped flops swapped"
