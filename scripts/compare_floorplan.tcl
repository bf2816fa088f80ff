# Floorplan of the final revision against the base (COMPARE_BASE=A.odb COMPARE_FINAL=B.odb openroad -exit ...)

set databases {}
foreach {side variable} {base COMPARE_BASE final COMPARE_FINAL} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts stderr "ERROR: $variable names no database"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  dict set databases $side [[$db getChip] getBlock]
  puts "$side: $::env($variable)"
}

set differences 0
proc box_text {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Items of each side as a dict of name to description, compared name by name. At most ten differences are
# printed for a group, and the count of the rest. A required group that is empty on both sides fails.
proc compare_items {group base final {required 1}} {
  set found {}
  dict for {name description} $base {
    if {![dict exists $final $name]} {
      lappend found "$name: only in the base"
    } elseif {[dict get $final $name] ne $description} {
      lappend found "$name: $description in the base, [dict get $final $name] in the final"
    }
  }
  dict for {name description} $final {
    if {![dict exists $base $name]} {
      lappend found "$name: only in the final"
    }
  }
  if {![dict size $base] && ![dict size $final]} {
    if {$required} {
      puts "FAIL no $group in either database"
      incr ::differences
    } else {
      puts "pass no $group in either"
    }
    return
  }
  if {![llength $found]} {
    puts "pass [dict size $base] $group"
    return
  }
  foreach line [lrange $found 0 9] {
    puts "FAIL [string trimright $group s] $line"
  }
  if {[llength $found] > 10} {
    puts "FAIL [expr {[llength $found] - 10}] more $group differ"
  }
  incr ::differences [llength $found]
}

# Die and core
foreach side {base final} {
  set block [dict get $databases $side]
  dict set outline $side [dict create "die area" [box_text [$block getDieArea]] \
    "core area" [box_text [$block getCoreArea]] "database unit" [$block getDbUnitsPerMicron]]
}
compare_items "outline values" [dict get $outline base] [dict get $outline final]

# Pins
# Each port with every pin's layer, box and status, in the database's port order.
foreach side {base final} {
  set pins {}
  set order {}
  foreach bterm [[dict get $databases $side] getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[box_text $box] [$pin getPlacementStatus]]
      }
    }
    dict set pins [$bterm getName] $shapes
    lappend order [$bterm getName]
  }
  dict set all_pins $side $pins
  dict set pin_order $side $order
}
compare_items pins [dict get $all_pins base] [dict get $all_pins final]

set base_order [dict get $pin_order base]
set final_order [dict get $pin_order final]
if {$base_order eq $final_order} {
  puts "pass pin order of [llength $base_order] ports"
} else {
  for {set i 0} {[lindex $base_order $i] eq [lindex $final_order $i]} {incr i} {}
  puts "FAIL pin order: port $i is [lindex $base_order $i] in the base and [lindex $final_order $i] in the final"
  incr differences
}

# Macros, taps and keep-out
# Taps are compared by place, so that a tap with a new name on the same spot still counts as the same tap.
foreach side {base final} {
  set block [dict get $databases $side]
  set macros {}
  set taps {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set macros [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict set taps [join [$inst getLocation] ,] [list [$master getName] [$inst getOrient]]
    }
  }
  set keepout {}
  foreach blockage [$block getBlockages] {
    dict set keepout "placement [box_text [$blockage getBBox]]" [$blockage isSoft]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict set keepout "[[$box getTechLayer] getName] [box_text $box]" 1
  }
  dict set all_macros $side $macros
  dict set all_taps $side $taps
  dict set all_keepouts $side $keepout
}
compare_items macros [dict get $all_macros base] [dict get $all_macros final]
compare_items taps [dict get $all_taps base] [dict get $all_taps final]
compare_items blockages [dict get $all_keepouts base] [dict get $all_keepouts final]

# Supply grid
# Every special wire and via of VDD and VSS, counted by layer and box, from the grid stage on.
foreach side {base final} {
  set shapes {}
  foreach net [[dict get $databases $side] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          set layer [expr {$via eq "NULL" ? "via [[$box getBlockVia] getName]" : "via [$via getName]"}]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        dict incr shapes "[$net getName] $layer [box_text $box]"
      }
    }
  }
  dict set grid $side $shapes
}
compare_items "supply shapes" [dict get $grid base] [dict get $grid final] 0

if {$differences} {
  puts "compare_floorplan: $differences items differ"
  exit 1
}
puts "compare_floorplan: the floorplans match"
