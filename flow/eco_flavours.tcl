# SRAM clock branches: threshold flavours chosen on the routed and extracted ECO result
#
# Sourced by flow/eco.tcl in a session of its own (ECO_PHASE=flavours), after the repair session, with both
# corners' libraries read. It reads 5_3_eco.odb and the SPEF that was extracted from it.
#
# The repair session chooses the branch buffers' masters on the input's extracted wires, and the whole die is
# then routed again. In run S8 fourteen of the fifteen changed branches came out within 6 ps of their choice,
# but velocity bank 0 came out 33.2 ps later at SS and 26.9 ps later at FF, outside the 25 to 75 ps window.
# A probe of S9's ECO stopped after the incremental global route read the same advance as chosen (57.7 / 35.8
# ps, with placement estimates for the changed nets) and gave the branch's tap net guides on the same layers
# as its input route (about 53 um on M4 and 83 um on M5), so the change comes with the detailed route.
#
# A buffer's R, L and SL flavours have the same footprint and pins (the LEF views of BUFx2 to BUFx16f agree in
# size, pin and obstruction shapes), so a flavour swap needs no new route and is measured here on the final
# wires. Where a branch has less than flavour_margin ps to either edge of the window at either corner, the
# nine flavour pairs of its two buffers are tried, with the limits of flow/sram_clock_trim.tcl on slew and
# read slack, and the pair with the largest margin is kept. The swaps stand only if the slack figures pass the
# ECO's judgement against the repair session's result; the database is rewritten only when a swap stands.

set flavour_margin 2.0
set eco_db $flow_dir/5_3_eco.odb
if {![file exists $reports/eco_summary.rpt]} {
  stage_fail "$reports/eco_summary.rpt is missing, so the repair session has not run"
}
set channel [open $reports/eco_summary.rpt]
set summary_text [read $channel]
close $channel
# When the repair session handed its input on, 5_3_eco.odb is the route stage's database, extracted as the input.
set eco_spef [expr {[string match "*5_route.odb copied to 5_3_eco.odb*" $summary_text] ? $spef : "$flow_dir/5_3_eco.spef"}]
foreach file [list $eco_db $eco_spef] {
  if {![file exists $file]} {
    stage_fail "$file is missing"
  }
}
if {[file mtime $eco_spef] < [file mtime $flow_dir/5_route.odb]} {
  stage_fail "$eco_spef is older than 5_route.odb"
}

read_db $eco_db
source flow/platform.tcl
set block [ord::get_db_block]
set ::hb_free_scan_enable 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $eco_spef
}
source flow/clock_balance.tcl
source flow/sram_clock_trim.tcl

proc flavours {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem]} {
    stage_fail "$master has no threshold flavour suffix"
  }
  list ${stem}R ${stem}L ${stem}SL
}

lassign [slack_figures] setup_slow setup_fast hold_slow hold_fast
set before [dict create setup_slow $setup_slow setup_fast $setup_fast hold_slow $hold_slow hold_fast $hold_fast \
  markers 0 antennas 0]
summary "flavours, input"

set channel [open $reports/eco_flavours.rpt w]
puts $channel [format "%-44s %7s %7s %7s  %-20s %-20s %7s %7s %7s" sram slow_in fast_in margin tap_master \
  macro_master slow fast margin]
set swaps {}
foreach sram [sram_list] {
  lassign [sram_branch $sram] registers tap_buffer macro_buffer
  # The branch's routed wires, for the record
  foreach inst [list $tap_buffer $macro_buffer] {
    set net [[$inst findITerm Y] getNet]
    puts "branch net of [get_full_name $sram]:"
    report_wire_length -net [$net getName] -detailed_route -verbose
  }
  set tap_start [[$tap_buffer getMaster] getName]
  set macro_start [[$macro_buffer getMaster] getName]
  set advance [sram_advance $sram $registers]
  set margin_in [sram_margin $advance]
  set best [list $tap_start $macro_start $advance]
  set best_margin $margin_in
  if {$margin_in < $flavour_margin} {
    set clock_pin [cell_pin $sram clk]
    set wire_pin [cell_pin [get_cells [$macro_buffer getName]] A]
    set clock_slew [expr {max($::sram_trim_slew, [get_property $clock_pin slew_max])}]
    set wire_slew [expr {max($::sram_trim_slew, [get_property $wire_pin slew_max])}]
    set read_in [sram_read_slack $sram]
    set read_floor [expr {min($read_in, $::sram_trim_read_slack)}]
    foreach tap_master [flavours $tap_start] {
      foreach macro_master [flavours $macro_start] {
        swap_branch_master $tap_buffer $tap_master
        swap_branch_master $macro_buffer $macro_master
        set trial [sram_advance $sram $registers]
        set margin [sram_margin $trial]
        if {[get_property $clock_pin slew_max] > $clock_slew || [get_property $wire_pin slew_max] > $wire_slew ||
            $read_in + [lindex $trial 0] - [lindex $advance 0] < $read_floor} {
          continue
        }
        if {$margin > $best_margin + 0.5} {
          set best_margin $margin
          set best [list $tap_master $macro_master $trial]
        }
      }
    }
    lassign $best tap_master macro_master
    swap_branch_master $tap_buffer $tap_master
    swap_branch_master $macro_buffer $macro_master
    foreach {inst from chosen} [list $tap_buffer $tap_start $tap_master $macro_buffer $macro_start $macro_master] {
      if {$chosen ne $from} {
        lappend swaps [list $inst $from $chosen]
      }
    }
  }
  lassign $advance slow_in fast_in
  lassign $best tap_master macro_master final
  lassign $final slow fast
  puts $channel [format "%-44s %7.1f %7.1f %7.1f  %-20s %-20s %7.1f %7.1f %7.1f" [get_full_name $sram] $slow_in \
    $fast_in $margin_in $tap_master $macro_master $slow $fast $best_margin]
}
close $channel

# A full timing update first: after the trials' arrival searches, which go only up to the clock pins' level,
# the timer's incremental worst slack read -649.3 ps at SS where its path report gave -25.3 ps (a probe on S9's
# route database).
sta::find_timing_cmd 1
lassign [slack_figures] setup_slow setup_fast hold_slow hold_fast
set after [dict create setup_slow $setup_slow setup_fast $setup_fast hold_slow $hold_slow hold_fast $hold_fast \
  markers 0 antennas 0]
set worse [eco_worse $before $after]
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1 \
    > $reports/eco_flavours_setup_$corner.rpt
}
if {![llength $swaps]} {
  summary "flavours" "no swap, 5_3_eco.odb unchanged; [sram_clock_range], see eco_flavours.rpt"
} elseif {[llength $worse]} {
  summary "flavours rejected" "[llength $swaps] swaps not written, 5_3_eco.odb unchanged: [join $worse {, }]"
} else {
  write_db $eco_db
  summary "flavours" "[llength $swaps] buffers swapped: [join [lmap swap $swaps {
    lassign $swap inst from chosen
    string cat [$inst getName] " " $from " to " $chosen
  }] {, }]; [sram_clock_range], see eco_flavours.rpt"
  summary "after flavours"
}
puts [exec cat $reports/eco_summary.rpt]
exit
