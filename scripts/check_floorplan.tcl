# Floorplan targets on the placed database (openroad -exit scripts/check_floorplan.tcl)

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/3_place.odb"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$flow_dir/2_1_floorplan.odb"}]
foreach file [list $placed_db $floorplan_db] {
  if {![file exists $file]} {
    puts stderr "ERROR: $file is missing"
    exit 1
  }
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "pass $message"
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Each shape of a routed net's wire as {layer xmin ymin xmax ymax}, a via once on each of its two layers; none for NULL
proc wire_layer_boxes {wire} {
  set found {}
  if {$wire eq "NULL"} {
    return $found
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lappend found [list [$via getBottomLayer] {*}$box] [list [$via getTopLayer] {*}$box]
      } else {
        lappend found [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $found
}

# Utilization at the floorplan
# Cells, taps and macros over the core must be 50% within one point, or the revision's own target given
# in UTILIZATION_TARGET. The standard-cell figure divides cells
# and taps by the core less the macros, and is reported only.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cell_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set message [format "utilization %.2f%% at the floorplan (standard cells alone %.2f%% of the core less macros)" \
  $utilization $cell_utilization]
set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 50.0}]
if {abs($utilization - $target) <= 1.0} { pass $message } else { fail "$message, target $target +- 1" }
odb::dbDatabase_destroy $floorplan

# Placed design
read_db $placed_db
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Self-test (CHECK_TAMPER=wires): a routed signal net is added with an M3 wire across the middle of the core,
# through the keep-out, and an M8 wire beside it, and the check must then fail on both.
set tamper [expr {[info exists ::env(CHECK_TAMPER)] ? $::env(CHECK_TAMPER) : ""}]
if {$tamper eq "wires"} {
  set tamper_net [odb::dbNet_create $block tamper_wire]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $tamper_net]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach {layer offset} {M3 0 M8 0} {
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint [$core xMin] [expr {$y + $offset}]
    $encoder addPoint [$core xMax] [expr {$y + $offset}]
  }
  $encoder end
  puts "tamper: net tamper_wire routed on M3 and M8 across the core at y [format %.3f [um $y]] um"
} elseif {$tamper ne ""} {
  puts stderr "ERROR: unknown CHECK_TAMPER $tamper"
  exit 1
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Outline
set aspect [expr {$die_width / $die_height}]
set message [format "outline %.3f x %.3f um, %.3f:1" $die_width $die_height $aspect]
if {abs($aspect - 1.6) <= 0.016} { pass $message } else { fail "$message, target 1.6:1 landscape" }

# Keep-out
# A hard placement blockage of 25 x 25 um centred at a third of the width and half the height, within half a
# micron, with routing obstructions on M1 to M4 over all of it.
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([um [$box getDX]] - 25.0) < 0.05 && abs([um [$box getDY]] - 25.0) < 0.05 && ![$blockage isSoft]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  fail "no hard 25 x 25 um placement blockage for the keep-out"
} else {
  set centre_x [um [expr {([$keepout xMin] + [$keepout xMax]) / 2}]]
  set centre_y [um [expr {([$keepout yMin] + [$keepout yMax]) / 2}]]
  set message [format "keep-out centred at (%.2f, %.2f) um" $centre_x $centre_y]
  if {abs($centre_x - $die_width / 3) <= 0.5 && abs($centre_y - $die_height / 2) <= 0.5} {
    pass $message
  } else {
    fail [format "%s, target (%.2f, %.2f)" $message [expr {$die_width / 3}] [expr {$die_height / 2}]]
  }

  foreach layer {M1 M2 M3 M4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
          && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        set covered 1
      }
    }
    if {$covered} { pass "keep-out obstructed on $layer" } else { fail "keep-out has no routing obstruction on $layer" }
  }

  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout]} {
      lappend inside [$inst getName]
    }
  }
  if {![llength $inside]} {
    pass "no cell in the keep-out"
  } else {
    fail "[llength $inside] cells in the keep-out, first [lindex $inside 0]"
  }

  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} {
      fail "row [$row getName] crosses the keep-out"
      break
    }
  }

  # Wires below M5 in the keep-out, supply and signal
  set low_wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$box getTechLayer]]
        }
        foreach layer $layers {
          if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 4 && [overlaps $box $keepout]} {
            incr low_wires
          }
        }
      }
    }
    # A routed net's wire is read shape by shape, vias on both of their layers.
    foreach item [wire_layer_boxes [$net getWire]] {
      lassign $item layer x0 y0 x1 y1
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 4 && $x0 < [$keepout xMax]
          && [$keepout xMin] < $x1 && $y0 < [$keepout yMax] && [$keepout yMin] < $y1} {
        incr low_wires
      }
    }
  }
  if {$low_wires == 0} { pass "no wire below M5 in the keep-out" } else { fail "$low_wires wire shapes below M5 in the keep-out" }
}

# Macros
# Each is fixed, inside the core, unrotated (R0 or MY), with its origin on the site and row grid, and
# overlaps no other macro and not the keep-out. Pins face the channel: west of the keep-out the position banks
# are MY (pins east), east of it R0, the directory MY, and the velocity banks R0 in the west column and MY in
# the east one.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 20} {
  fail "[llength $macros] macros, expected 20"
}
set velocity_x {}
foreach inst $macros {
  if {[regexp {^u_rehome[./]} [$inst getName]]} {
    lappend velocity_x [lindex [$inst getLocation] 0]
  }
}
set velocity_split [expr {[llength $velocity_x] ? ([tcl::mathfunc::min {*}$velocity_x] + [tcl::mathfunc::max {*}$velocity_x]) / 2.0 : 0}]
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {$orient ni {R0 MY}} {
    lappend faults "orientation $orient"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {($x - [$core xMin]) % $site_width != 0 || ($y - [$core yMin]) % $row_height != 0} {
    lappend faults [format "origin (%.3f, %.3f) off the site and row grid" [um $x] [um $y]]
  }
  if {$keepout ne "" && [overlaps $box $keepout]} {
    lappend faults "overlaps the keep-out"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {$keepout ne ""} {
    switch -regexp -- $name {
      {^u_gather[./]} { set facing [expr {[$box xMax] <= [$keepout xMin] ? "MY" : "R0"}] }
      {^u_directory[./]} { set facing MY }
      {^u_rehome[./]} { set facing [expr {$x < $velocity_split ? "R0" : "MY"}] }
      default { set facing $orient }
    }
    if {$orient ne $facing} {
      lappend faults "orientation $orient, its pins must face the channel ($facing)"
    }
  }
  if {[llength $faults]} {
    fail "macro $name: [join $faults {, }]"
    incr macro_faults
  }
}
if {$macro_faults == 0} {
  pass "[llength $macros] macros fixed, on grid, R0 or MY facing their channels, no overlap"
}

# Pin sides
# A pin lies on its interface's edge, and never within a macro's span along that edge when the macro is
# within 5 um of it. The tuple pins lie over the hub, between the position columns either side of the keep-out.
proc pin_side {name} {
  switch -glob -- $name {
    term_* - tuple_* { return north }
    intg_* { return east }
    imp_* - exp_* - clk_net - rst_net_n { return south }
    clk_core - rst_core_n - scan_* - test_mode { return west }
  }
  return ""
}
set hub_west [um [$die xMin]]
set hub_east [um [$die xMax]]
if {$keepout ne ""} {
  foreach inst $macros {
    if {![regexp {^u_gather[./]} [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= [$keepout xMin]} { set hub_west [expr {max($hub_west, [um [$box xMax]])}] }
    if {[$box xMin] >= [$keepout xMax]} { set hub_east [expr {min($hub_east, [um [$box xMin]])}] }
  }
}
set pin_faults 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $name]
  set pins [$bterm getBPins]
  if {$side eq "" || ![llength $pins]} {
    fail "port $name has no side or no pin"
    incr pin_faults
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set on_edge [switch $side {
    north { expr {[$box yMax] == [$die yMax]} }
    south { expr {[$box yMin] == [$die yMin]} }
    east  { expr {[$box xMax] == [$die xMax]} }
    west  { expr {[$box xMin] == [$die xMin]} }
  }]
  if {!$on_edge} {
    fail "pin $name is not on the $side edge"
    incr pin_faults
    continue
  }
  foreach inst $macros {
    set macro [$inst getBBox]
    set near [switch $side {
      north { expr {[$die yMax] - [$macro yMax] < 5 * $dbu && [$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax]} }
      south { expr {[$macro yMin] - [$die yMin] < 5 * $dbu && [$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax]} }
      east  { expr {[$die xMax] - [$macro xMax] < 5 * $dbu && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} }
      west  { expr {[$macro xMin] - [$die xMin] < 5 * $dbu && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} }
    }]
    if {$near} {
      fail "pin $name lies over macro [$inst getName]"
      incr pin_faults
      break
    }
  }
  if {[string match tuple_* $name] && ([um [$box xMin]] < $hub_west || [um [$box xMax]] > $hub_east)} {
    fail [format "tuple pin %s at x %.2f is not over the hub (%.2f to %.2f)" $name [um [$box xMin]] $hub_west $hub_east]
    incr pin_faults
  }
}
if {$pin_faults == 0} {
  pass "[llength [$block getBTerms]] pins on their edges, none over a macro, tuple pins over the hub"
}

# Routing layers
# Signals and clocks route on M1 to M7. Supply straps are on M1, M2, M8 and M9, with only via landings
# (under 2 um) between, and the supply pins are on M9.
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top_signal eq "M7" && [$block getMinRoutingLayer] >= 1} {
  pass "signal routing layers M[$block getMinRoutingLayer] to $top_signal"
} else {
  fail "signal routing layers M[$block getMinRoutingLayer] to $top_signal, expected within M1 to M7"
}
set strap_layers {}
set stray 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {max([$box getDX], [$box getDY]) > 2 * $dbu} {
          dict set strap_layers $layer 1
          if {$layer ni {M1 M2 M8 M9}} {
            incr stray
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M9"} {
            incr stray
          }
        }
      }
    }
  } else {
    foreach item [wire_layer_boxes [$net getWire]] {
      set layer [lindex $item 0]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
        incr stray
      }
    }
  }
}
set strap_layers [lsort [dict keys $strap_layers]]
if {$stray == 0 && $strap_layers eq {M1 M2 M8 M9}} {
  pass "supply straps on [join $strap_layers {, }], supply pins on M9, no signal above M7"
} else {
  fail "supply straps on [join $strap_layers {, }] with $stray shapes off the supply layers or signals above M7"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failed"
  exit 1
}
puts "check_floorplan: all passed"
