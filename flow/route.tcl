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
  sta::redirect_string_begin
  report_worst_slack -$side -corner $corner -digits 1
  return [lindex [sta::redirect_string_end] end]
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
file delete $reports/route_summary.rpt
