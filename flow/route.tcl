# Global and detailed routing, with timing at both corners from the routes

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set start [clock seconds]

proc stage_fail {message} {
  puts stderr "ERROR: $message"
  exit 1
}

# Libraries at both corners
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                      OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                      SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
set libraries_read 1

read_db $flow_dir/4_cts.odb
source flow/platform.tcl
set block [ord::get_db_block]
set reports $flow_dir/reports

set ::hb_free_scan_enable 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_rc -clock -layer M5

proc worst_slack {side corner} {
  format %.1f [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}

proc timing_summary {label} {
  sta::redirect_string_begin
  report_tns -digits 1
  set tns [lindex [sta::redirect_string_end] end]
  set channel [open $::reports/route_summary.rpt a]
  puts $channel [format "%-26s setup slow %7s fast %7s  hold slow %7s fast %7s  tns %9s  %4d s" $label \
    [worst_slack max slow] [worst_slack max fast] [worst_slack min slow] [worst_slack min fast] $tns \
    [expr {[clock seconds] - $::start}]]
  close $channel
}
file delete $reports/route_summary.rpt $reports/route_congestion.rpt $reports/route_congestion_repair.rpt

# Global routing
# With the platform's flat 0.25, the first pass overflowed only along the mid-height gap where it crosses
# the keep-out (73 of 81 tiles, on M4 and M6, which carry the buses west to east there), while M5 and M7
# stayed under 15% and 2%. M4 and M6 therefore keep most of their tracks, and M2 and M3, which take the pin
# access and the local wiring, keep more spare for the detailed router. M2 took 58% of the 20,569 markers of
# the first detailed-routing pass at 0.45 (run S1), so it keeps 0.6: on S1's tree that moved 22% of the M2
# demand to M4 with no overflow and the same setup slack.
foreach {layer adjustment} {M2 0.6 M3 0.35 M4 0.15 M5 0.15 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
timing_summary "after global route"

# Repair with the global routes
# Useful skew, the electrical margin and the setup margin below are here so that one detailed route serves:
# a second one in the ECO stage takes about two hours on the machine of run S6, and the base's whole pass did
# not fit a working day with both. The ECO stage stays in the chain, and copies its input unchanged when the
# extracted layout has no violation.
global_route -start_incremental

# Slew and capacitance with a margin: in S5 one net of the base (from box_lo[11]_reg to 8 loads over 88 um)
# met the slew limit with its global route and came out at 0.383 ns against 0.32 once extracted, 20% over.
repair_design -slew_margin 20 -cap_margin 10
set channel [open $reports/route_summary.rpt a]
puts $channel "electrical repair          [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left"
close $channel

# Setup repair with the global routes, to a 20 ps margin, since the global routes misjudge the extracted
# wires both ways: in S5 the base's worst path came out 18 ps better after detailed routing and the final
# revision's 22.7 ps worse. On S4's tree (run C10, 4 threads, 10 ps margin) it took -38.7 ps and -3.54 ns of
# TNS to -9.3 ps at one endpoint in 23.5 minutes, with 50 buffers, 7 clones and 503 cells resized, 352 of
# them to a faster Vt. Buffer removal is left out, since it crashed in the ECO stage's setup repair on S3's
# routed database (record E1).
timing_summary "before setup repair"
repair_timing -setup -setup_margin 20 -skip_buffer_removal
timing_summary "after setup repair"

# Useful skew for what setup repair leaves: the midpoint filter's second stage holds about 910 ps of logic,
# all SLVT, which repair took only from -53.1 to -45.1 ps in S5; the ECO stage's step (record E2) took the
# extracted base from -29.5 to -8.1 ps. It runs after repair: ahead of it, at a target of 25 ps (the first
# start of run S7), it had delayed 118 registers in seven minutes and reached only the endpoints at -4 ps,
# many of which sizing serves, with TNS at -2.93 ns. A second setup repair takes what the moved clocks leave.
source flow/useful_skew.tcl
lassign [useful_skew 15 20 BUFx2_ASAP7_75t_L $reports/route_skew.rpt] skewed skew_buffers
set channel [open $reports/route_summary.rpt a]
puts $channel "useful skew                $skewed registers clocked later by $skew_buffers buffers, see route_skew.rpt"
close $channel
timing_summary "after useful skew"
repair_timing -setup -setup_margin 20 -skip_buffer_removal
timing_summary "after second setup repair"
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
source flow/hold_repair.tcl
repair_hold
set_dont_use $delay_cells
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt -allow_congestion
global_connect
estimate_parasitics -global_routing
timing_summary "after repair"
write_db $flow_dir/5_1_global_route.odb
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/global_route_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/global_route_hold_$corner.rpt
}

# Readiness for detailed routing
# Detailed routing takes most of the run, so it starts only with no overflow left and the slow corner within
# 5% of the period, the limit that placement is held to.
set overflow 0
if {[file exists $reports/route_congestion_repair.rpt]} {
  set channel [open $reports/route_congestion_repair.rpt]
  set overflow [regexp -all {violation type} [read $channel]]
  close $channel
}
set setup_limit [expr {-0.05 * 937.5}]
set channel [open $reports/route_summary.rpt a]
puts $channel "global route overflow      $overflow congested tiles"
close $channel
if {$overflow > 0} {
  stage_fail "global route left $overflow congested tiles, see $reports/route_congestion_repair.rpt"
}
# A full pass to GDS (ROUTE_GATE=0, as make signoff sets it) goes on with the miss recorded, so that
# every later fault is found in the same run. The same holds for violations left by detailed routing.
if {[worst_slack max slow] < $setup_limit} {
  set message "slow-corner setup slack [worst_slack max slow] ps is under $setup_limit ps at global route"
  if {![info exists ::env(ROUTE_GATE)] || $::env(ROUTE_GATE)} {
    stage_fail $message
  }
  set channel [open $reports/route_summary.rpt a]
  puts $channel "setup gate waived          $message"
  close $channel
}

# Detailed routing
# The router's result depends on its thread count, so the count is fixed here whatever THREADS says.
# In run S1 the router came down from 20,569 markers to 54 in four passes (2 h 27 min at 8 threads), and
# then took 22 short passes (31 minutes) to clear the last 21, on M5, with about 35 GB at its peak. It runs at
# 12 threads to shorten that, which leaves three of the machine's 15 cores free; the record of each run gives
# its peak memory.
set_thread_count 12
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/route_antennas.rpt

# The routed database is written at once under a name that make does not own, so that a failure further on
# cannot lose it. In run S1 a wire-length sum failed after three hours of routing, and make deleted the
# stage's only copy. It becomes 5_route.odb once the stage has passed.
write_db $flow_dir/5_2_detail_route.odb

# Timing with extracted parasitics
# The database is already written, because extraction drops the router's patches. The router's log gives the
# wire length, and sign-off's routing check gives it by layer.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_route.spef
}
timing_summary "after detailed route"
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/route_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt

set channel [open $reports/route_summary.rpt a]
puts $channel "detailed route violations  $violations"
close $channel
puts [exec cat $reports/route_summary.rpt]
if {$violations > 0 && (![info exists ::env(ROUTE_GATE)] || $::env(ROUTE_GATE))} {
  stage_fail "detailed route left $violations violations, see $reports/route_drc.rpt"
}
file copy -force $flow_dir/5_2_detail_route.odb $flow_dir/5_route.odb
