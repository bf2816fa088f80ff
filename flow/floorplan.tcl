# Floorplan: die, keep-out, macro columns, rows, taps and pins

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x128 fakeram_256x64} {
  read_lef $platform_dir/lef/$lef.lef
}
source flow/libraries.tcl
read_verilog $flow_dir/1_synth.v
link_design home_buffer
source flow/platform.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
source flow/scan_swap.tcl
# Chain stitching by location belongs after global placement in flow/place.tcl.

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Die
# Utilization counts cells, taps and macros over the core, at 50% and a 1.6:1 landscape outline. Every row
# segment gets a tap at each end and one every 50 um between, and most rows are cut into six segments by the
# macro columns and the keep-out. A frozen outline file overrides the result.
set site_width 0.054
set row_height 0.27
set tap_area 0.02916
set utilization 0.50
set aspect 1.6
set die_width 0.0
set die_height 0.0
for {set i 0} {$i < 5} {incr i} {
  set taps [expr {$die_height / $row_height * (12 + $die_width / 50.0)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
  set die_width [expr {sqrt($core_area * $aspect)}]
  set die_height [expr {$core_area / $die_width + 2 * $row_height}]
}
set die_width [expr {round($die_width / (4 * $site_width)) * 4 * $site_width}]
set die_height [expr {round($die_height / (2 * $row_height)) * 2 * $row_height}]
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  puts "floorplan: die from $::env(OUTLINE)"
  source $::env(OUTLINE)
}
set channel [open $flow_dir/outline.tcl w]
puts $channel "# Die of home_buffer, written by flow/floorplan.tcl"
puts $channel [format "set die_width %.3f" $die_width]
puts $channel [format "set die_height %.3f" $die_height]
close $channel
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]

# The core stops one row short of the top and bottom edges, so that the outer rails get their via stacks.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep-out for the process and thermal monitor
# 25 x 25 um at a third of the width and half the height. No cells, and no wires below M5.
set keepout_size 25.0
set keepout_x1 [expr {round(($die_width / 3.0 - $keepout_size / 2) / $site_width) * $site_width}]
set keepout_y1 [expr {round(($die_height / 2.0 - $keepout_size / 2) / $row_height) * $row_height}]
set keepout_x2 [expr {$keepout_x1 + $keepout_size}]
set keepout_y2 [expr {$keepout_y1 + $keepout_size}]
set keepout_box [lmap value [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2] {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] {*}$keepout_box
}

# Macro groups
# Macros are found by master and by the unit above their wrapper. The bank number is the last index in the name.
proc bank_macros {master_name unit count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $master_name || ![regexp "^${unit}\[./\]" $name]} continue
    if {![regexp {\[(\d+)\\?\][^\[]*$} $name -> index] && ![regexp {(\d+)\D*$} [regsub {[./]u_macro$} $name ""] -> index]} {
      stage_fail "no bank number in $name"
    }
    if {[dict exists $found $index]} {
      stage_fail "two $master_name macros under $unit have bank number $index"
    }
    dict set found $index $inst
  }
  set banks {}
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $found $index]} {
      stage_fail "$unit has no $master_name bank $index ([dict size $found] found)"
    }
    lappend banks [dict get $found $index]
  }
  return $banks
}
set position [bank_macros fakeram_256x128 u_gather 8]
set velocity [bank_macros fakeram_256x64 u_rehome 8]
set directory [bank_macros fakeram_256x64 u_directory 4]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 20} {
  stage_fail "expected 20 macros, found $macro_count"
}

# Macro columns
# Every column is full height, two stacks of 84 um on either side of a 12 um gap in line with the keep-out.
# The pins are on the west edge in R0, so MY turns them east. C1 and C2 sit west of the hub, C3, C4 and D east
# of it, and the velocity pair against the east channel. Channel widths are set here, column positions follow.
set macro_width [expr {[[[lindex $position 0] getMaster] getWidth] / double($dbu)}]
set hub_west 29.5
set hub_east 14.0
set position_channel 14.0
set east_channel 17.6
set min_channel 14.0
set gap 12.0

proc snap_down {value} {
  expr {floor($value / $::site_width + 1e-6) * $::site_width}
}
proc snap_up {value} {
  expr {ceil($value / $::site_width - 1e-6) * $::site_width}
}
set column_x(C1) 0.0
set column_x(C2) [snap_down [expr {$keepout_x1 - $hub_west - $macro_width}]]
set column_x(C3) [snap_up [expr {$keepout_x2 + $hub_east}]]
set column_x(C4) [snap_up [expr {$column_x(C3) + $macro_width + $position_channel}]]
set column_x(D) [snap_up [expr {$column_x(C4) + $macro_width}]]
set column_x(V2) [snap_down [expr {$die_width - $east_channel - $macro_width}]]
set column_x(V1) [snap_down [expr {$column_x(V2) - $macro_width}]]
foreach {west east} {C1 C2 D V1} {
  set width [expr {$column_x($east) - $column_x($west) - $macro_width}]
  if {$width < $min_channel} {
    stage_fail [format "channel between %s and %s is %.1f um, under %.1f" $west $east $width $min_channel]
  }
}

# Stacks
# Each macro origin sits on the 2.16 um grid of rows and M4 tracks, so that its pins are on track. Stacks are
# built outward from the gap, so a 42 um macro takes 43.2 um of the column.
set macro_grid 2.16
set core_top [expr {$die_height - $row_height}]
proc place_bank {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# column  macros  orientation
set columns [list \
  C1 [lrange $position 0 1] MY \
  C2 [lrange $position 2 3] MY \
  C3 [lrange $position 4 5] R0 \
  C4 [lrange $position 6 7] R0 \
  D  $directory              MY \
  V1 [lrange $velocity 0 3] R0 \
  V2 [lrange $velocity 4 7] MY]
foreach {column insts orient} $columns {
  set per_stack [expr {[llength $insts] / 2}]
  set height [expr {[[[lindex $insts 0] getMaster] getHeight] / double($dbu)}]
  set pitch [expr {ceil($height / $macro_grid - 1e-6) * $macro_grid}]
  set upper_y [expr {ceil(($die_height / 2.0 + $gap / 2) / $macro_grid - 1e-6) * $macro_grid}]
  set lower_y [expr {floor(($die_height / 2.0 - $gap / 2 - $height) / $macro_grid + 1e-6) * $macro_grid}]
  if {$lower_y - ($per_stack - 1) * $pitch < $row_height || $upper_y + ($per_stack - 1) * $pitch + $height > $core_top} {
    stage_fail [format "column %s does not fit a die %.2f um high" $column $die_height]
  }
  for {set i 0} {$i < $per_stack} {incr i} {
    place_bank [lindex $insts $i] $column_x($column) [expr {$upper_y + $i * $pitch}] $orient
    place_bank [lindex $insts [expr {$per_stack + $i}]] $column_x($column) [expr {$lower_y - $i * $pitch}] $orient
  }
}

# Rows and taps
# Rows are cut 1 um around each macro and the keep-out. Each row segment ends in a tap on both sides, so the
# short segments in the channels are tapped too, and taps stand every 25 um in the checkerboard between.
set halo 1.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# cut_rows sees only instances, so the rows under the keep-out are split here
set cut_x1 [expr {round(($keepout_x1 - $halo) * $dbu)}]
set cut_x2 [expr {round(($keepout_x2 + $halo) * $dbu)}]
set cut_y1 [expr {round(($keepout_y1 - $halo) * $dbu)}]
set cut_y2 [expr {round(($keepout_y2 + $halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2 || [$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2} continue
  set site [$row getSite]
  set width [$site getWidth]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set name [$row getName]
  set count [$row getSiteCount]
  set west_count [expr {($cut_x1 - $x) / $width}]
  set east_first [expr {($cut_x2 - $x + $width - 1) / $width}]
  odb::dbRow_destroy $row
  if {$west_count > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_count $width
  }
  if {$east_first < $count} {
    odb::dbRow_create $block ${name}_east $site [expr {$x + $east_first * $width}] $y $orient HORIZONTAL \
      [expr {$count - $east_first}] $width
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -tap_prefix TAP_ \
  -endcap_master TAPCELL_ASAP7_75t_R -endcap_prefix TAP_END_ -halo_width_x $halo -halo_width_y $halo

# Pins
# Each group is spread evenly over its span of one edge, in port order, on the routing tracks.
# North and south pins are on M5, east and west on M4. The spans keep every pin off the macros.
suppress_message PPL 70
proc spread_pins {names layer side from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch 0.048
  set offset 0.012
  set count [llength $names]
  set step [expr {floor(($to - $from) / $count / $pitch) * $pitch}]
  if {$step < $pitch} {
    stage_fail "$count pins do not fit between $from and $to um on the $side edge"
  }
  set start [expr {($from + $to) / 2.0 - $step * ($count - 1) / 2.0}]
  set start [expr {round(($start - $offset) / $pitch) * $pitch + $offset}]
  # A pin runs along its layer's direction: M5 is vertical and M4 horizontal.
  set size [expr {$side in {north south} ? {0.024 0.192} : {0.192 0.024}}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$start + $i * $step}]
    switch $side {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along 0] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set pin_margin 1.0
set tuple_pins [concat [port_names tuple_valid] [port_names tuple_ready] [port_names tuple_data*]]
spread_pins $tuple_pins M5 north [expr {$column_x(C2) + $macro_width + $pin_margin}] [expr {$column_x(C3) - $pin_margin}]
set term_pins [concat [port_names term_valid] [port_names term_ready] [port_names term_data*]]
spread_pins $term_pins M5 north [expr {$column_x(D) + $macro_width + $pin_margin}] [expr {$column_x(V1) - $pin_margin}]

set link_pins [concat [port_names imp_*] clk_net rst_net_n [port_names exp_*]]
spread_pins $link_pins M5 south [expr {$column_x(D) + $macro_width + $pin_margin}] [expr {$column_x(V1) - $pin_margin}]

set middle [expr {$die_height / 2.0}]
spread_pins [port_names intg_out_*] M4 east [expr {$middle + $pin_margin}] [expr {$die_height - $pin_margin}]
spread_pins [port_names intg_wb_*] M4 east $pin_margin [expr {$middle - $pin_margin}]

set test_pins [concat clk_core rst_core_n scan_en test_mode [port_names scan_in*] [port_names scan_out*]]
spread_pins $test_pins M4 west [expr {$die_height / 2.0 - $gap / 2 + $pin_margin}] [expr {$die_height / 2.0 + $gap / 2 - $pin_margin}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    stage_fail "port [$bterm getName] has no pin"
  }
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus FIRM
  }
}

# Macros and pins are fixed from here on
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Utilization
# Cells, taps and macros over the core, and beside it standard cells alone over the core less the macros.
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set core_box [$block getCoreArea]
set core [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
set channel [open $flow_dir/reports/floorplan.txt w]
puts $channel [format "die_um             %.3f x %.3f" $die_width $die_height]
puts $channel [format "core_area_um2      %.1f" $core]
puts $channel [format "cell_area_um2      %.1f" $cell_area]
puts $channel [format "tap_area_um2       %.1f" $tap_area]
puts $channel [format "macro_area_um2     %.1f" $macro_area]
puts $channel [format "utilization_pct    %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core}]]
puts $channel [format "cell_only_pct      %.2f" [expr {100.0 * ($cell_area + $tap_area) / ($core - $macro_area)}]]
close $channel
puts [exec cat $flow_dir/reports/floorplan.txt]

write_db $flow_dir/2_1_floorplan.odb
