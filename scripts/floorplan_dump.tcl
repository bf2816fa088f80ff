# Outline, macros, keep-out, pins and cells of a placed or routed database, in um, for floorplan_picture.py

set database $::env(PICTURE_DB)
set output $::env(PICTURE_DATA)
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc box {shape} {
  set scale $::dbu
  format "%.3f %.3f %.3f %.3f" [expr {[$shape xMin] / $scale}] [expr {[$shape yMin] / $scale}] \
    [expr {[$shape xMax] / $scale}] [expr {[$shape yMax] / $scale}]
}

set channel [open $output w]
puts $channel "block [$block getName] [file tail $database]"
puts $channel "die [box [$block getDieArea]]"
puts $channel "core [box [$block getCoreArea]]"
foreach blockage [$block getBlockages] {
  puts $channel "blockage [box [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  puts $channel "obstruction [[$shape getTechLayer] getName] [box $shape]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $channel "pin [$bterm getName] [[$shape getTechLayer] getName] [box $shape]"
    }
  }
}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $channel "macro [$inst getName] [$master getName] [box [$inst getBBox]]"
  } elseif {![$master isFiller] && [$inst isPlaced]} {
    puts $channel "cell [box [$inst getBBox]]"
    incr cells
  }
}
close $channel
puts "floorplan_dump: $cells cells of [file tail $database] in $output"
