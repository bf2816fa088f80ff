# Setup repair after the clock tree, at the slow corner alone

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set database [expr {[info exists ::env(CTS_SETUP_DB)] ? $::env(CTS_SETUP_DB) : "$flow_dir/4_1_cts_tree.odb"}]
set start [clock seconds]
source flow/libraries.tcl
read_db $database
source flow/platform.tcl
set block [ord::get_db_block]
set reports $flow_dir/reports

set ::hb_free_scan_enable 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc summary {label} {
  sta::redirect_string_begin
  report_tns -digits 1
  set tns [lindex [sta::redirect_string_end] end]
  set channel [open $::reports/cts_summary.rpt a]
  puts $channel [format "%-22s setup slow %7.1f  tns %9s  %4d s" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] $tns [expr {[clock seconds] - $::start}]]
  close $channel
}
summary "before setup repair"

# Setup repair
# With both corners loaded, repair_timing had not finished its first pass over 2,023 endpoints after 25
# minutes (run C3). With the slow corner alone, which is the one that binds setup, it took about 2.5 s an
# endpoint on the C2 tree, so it works on the worst 10% of the violating endpoints. Hold at the fast corner is
# repaired after it, with both corners loaded again.
repair_timing -setup -setup_margin 10 -repair_tns 10 -skip_last_gasp -verbose
summary "after setup repair"

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect
write_db $flow_dir/4_2_cts_setup.odb
