# Floorplan of the final revision: its netlist in the base revision's die, rows, pins, macros and taps

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/final"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set start_def $flow_dir/2_0_start.def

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

# Die, rows, tracks, pins, keep-out and macros of the base revision
# The start DEF's taps are skipped here, because the netlist has no such instances. They are made again below.
suppress_message ODB 248
read_def -floorplan_initialize $start_def
set_routing_layers -signal M2-M7 -clock M4-M7

set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    stage_fail "macro [$inst getName] is not placed by $start_def"
  }
}
if {$macro_count != 20} {
  stage_fail "expected 20 macros, found $macro_count"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    stage_fail "port [$bterm getName] has no pin in $start_def"
  }
}

# Taps
# The same call as the base floorplan's, on the same rows, macros and keep-out, so the taps come out with the
# same names and places. The make rule compares them with the base afterwards.
set halo 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -tap_prefix TAP_ \
  -endcap_master TAPCELL_ASAP7_75t_R -endcap_prefix TAP_END_ -halo_width_x $halo -halo_width_y $halo

# Macros and pins are fixed from here on
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus FIRM
  }
}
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
set die [$block getDieArea]
set core_box [$block getCoreArea]
set core [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
set channel [open $flow_dir/reports/floorplan.txt w]
puts $channel [format "die_um             %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $channel [format "core_area_um2      %.1f" $core]
puts $channel [format "cell_area_um2      %.1f" $cell_area]
puts $channel [format "tap_area_um2       %.1f" $tap_area]
puts $channel [format "macro_area_um2     %.1f" $macro_area]
puts $channel [format "utilization_pct    %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core}]]
puts $channel [format "cell_only_pct      %.2f" [expr {100.0 * ($cell_area + $tap_area) / ($core - $macro_area)}]]
close $channel
puts [exec cat $flow_dir/reports/floorplan.txt]

write_db $flow_dir/2_1_floorplan.odb
