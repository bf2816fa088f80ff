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
# around the keep-out.
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1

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
