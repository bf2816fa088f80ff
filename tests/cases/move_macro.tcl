# Bad input for compare_floorplan.tcl: a copy of MOVE_DB with its first macro one macro grid step (2.16 um) east

set db [odb::dbDatabase_create]
odb::read_db $db $::env(MOVE_DB)
set block [[$db getChip] getBlock]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    set step [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $step}] $y
    $inst setPlacementStatus $status
    puts "moved: [$inst getName] by $step units east"
    break
  }
}
odb::write_db $db $::env(MOVE_OUT)
