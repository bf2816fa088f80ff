# Global placement, design repair and detailed placement, with the slow-corner timing report

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
source flow/libraries.tcl
read_db $flow_dir/2_2_pdn.odb
source flow/platform.tcl
set block [ord::get_db_block]

# Constraints
# The flow reads the functional SDC with scan enable free. Every object query in it must
# match something, so the queries are wrapped while it is read.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::sdc_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [sdc_QUERY {*}$options $pattern]]} {
        stage_fail "SDC: QUERY $pattern matches nothing"
      }
    }
    return [sdc_QUERY {*}$args]
  }]
}
set ::hb_free_scan_enable 1
read_sdc constraints/func.sdc
foreach query $queries {
  rename ::$query {}
  rename ::sdc_$query ::$query
}

# Global placement
# Timing-driven so that the crossbar and SRAM read paths stay short, routability-driven for the hub
# around the keep-out. The timing-driven mode keeps the buffers of its own design repair, which on scan_en
# made chains up to 86 buffers deep, so scan_en is held out of it and gets its own tree below.
set_dont_touch [get_nets scan_en]
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1
unset_dont_touch [get_nets scan_en]

# Scan chains, stitched by the flop locations just found
source flow/scan_stitch.tcl

# Repair
# The SDC holds test_mode at 0, and buffer_ports and repair_design skip a net under case analysis. In run S2
# the port then drove three gates across the die unbuffered (0.428 ns of slew against 0.32 at sign-off), so
# the case analysis is lifted while ports are buffered and slew is repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Scan enable tree
# The SE pins are split in halves across the longer side of their box until each group holds at most 64, and
# each group gets a leaf buffer at its centre. The leaves are grouped the same way by 32 under branch buffers,
# and the branches under one root, which the port buffer drives. Every SE pin is then four buffers from the
# port. Wire resistance sets the group sizes (record P10): with leaves of 28 pins and 64 leaves to a branch,
# legalization left branch nets at up to 360 ps of slew against the 320 ps limit, and 16 branches gave the
# root's net 468 ps. The port buffer is sized up to drive its wire from the west edge to the root.
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
set port_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  stage_fail "scan_en does not drive a single port buffer"
}
$port_buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set scan_enable [[$port_buffer findITerm Y] getNet]
set sinks {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[[$iterm getMTerm] getName] ne "SE"} {
    stage_fail "scan_en drives [$iterm getName], which is not an SE pin"
  }
  set box [[$iterm getInst] getBBox]
  lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set scan_enable_pins [llength $sinks]
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL"} {
    incr scan_enable_pins -1
  }
}
if {$scan_enable_pins != 0} {
  stage_fail "scan_en drives [llength $sinks] SE pins, [expr {-$scan_enable_pins}] short of all"
}

set tree_buffers 0
foreach {level master group_size} {leaf BUFx8_ASAP7_75t_R 64 branch BUFx16f_ASAP7_75t_R 32 root BUFx24_ASAP7_75t_R 32} {
  set groups [list $sinks]
  set done {}
  while {[llength $groups]} {
    set groups [lassign $groups group]
    if {[llength $group] <= $group_size} {
      lappend done $group
      continue
    }
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }

  # Each new buffer hangs on the port buffer's net until the next level takes its input. No net takes its
  # buffer's name: the SPEF reader then reads the net's inner nodes as pins of the buffer and drops them
  # (STA-1652 on the scan enable nets and the clock gates' tap nets in run S4's route stage).
  set buffer_master [[ord::get_db] findMaster $master]
  set next {}
  foreach group $done {
    set name scan_en_${level}_[llength $next]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
  }
  set sizes [lmap group $done {llength $group}]
  puts "scan_en tree: [llength $done] $level buffers ($master), [tcl::mathfunc::min {*}$sizes] to\
    [tcl::mathfunc::max {*}$sizes] loads each"
  incr tree_buffers [llength $done]
  set sinks $next
}
if {[llength $sinks] != 1} {
  stage_fail "scan_en tree has [llength $sinks] roots"
}
puts "scan_en tree: $tree_buffers buffers below the port buffer, 4 levels from the port to every SE pin"

repair_design
set_case_analysis 0 [get_ports test_mode]

# Setup repair
# The clock is still ideal here. Repairing data paths now keeps the clock-tree stage from starting far
# behind, which the closing notes found costs tree quality and run time.
repair_timing -setup -setup_margin 5 -repair_tns 100

# Detailed placement
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect

# Supply pins of new cells
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      stage_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

write_db $flow_dir/3_place.odb

# Timing at the slow corner
estimate_parasitics -placement
set reports $flow_dir/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/place_hold_paths.rpt
report_tns -digits 1 > $reports/place_summary.rpt
report_wns -digits 1 >> $reports/place_summary.rpt
report_worst_slack -max -digits 1 >> $reports/place_summary.rpt
report_worst_slack -min -digits 1 >> $reports/place_summary.rpt

# Utilization after repair
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set channel [open $reports/place_summary.rpt a]
puts $channel [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2" $cell_count $cell_area $macro_area $core_area]
puts $channel [format "utilization %.2f%% with macros, %.2f%% of the core less macros" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Constraint coverage
# check_setup lists unconstrained endpoints, unclocked registers, loops and generated clocks. Any of them
# stops the flow, except the scan enable pins, which the flow leaves untimed on purpose (see the SDC's test
# controls). Every other line of the report must be absent.
sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
set channel [open $reports/place_check_setup.rpt w]
puts -nonewline $channel $setup_text
close $channel
set scan_enable_pins 0
set other {}
foreach line [split $setup_text \n] {
  if {[regexp {^\s+\S+/SE$} $line]} {
    incr scan_enable_pins
  } elseif {[string trim $line] ne ""} {
    lappend other $line
  }
}
if {[llength $other] == 1 && [regexp {There are (\d+) unconstrained endpoints} [lindex $other 0] -> count] &&
    $count == $scan_enable_pins} {
  set other {}
}
puts "check_setup: $scan_enable_pins scan enable pins untimed"
if {[llength $other]} {
  puts [join $other \n]
  stage_fail "check_setup is not clean, see $reports/place_check_setup.rpt"
}
puts [exec cat $reports/place_summary.rpt]
