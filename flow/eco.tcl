# Timing ECO on the routed database: the scan enable tree restored, useful skew, SRAM clock branches trimmed,
# electrical, setup and hold repair with incremental global routing, and a new detailed route of the whole die
# from the guides

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set reports $flow_dir/reports
set spef $flow_dir/5_3_eco_input.spef
set start [clock seconds]

proc stage_fail {message} {
  puts stderr "ERROR: $message"
  exit 1
}
source flow/eco_judge.tcl

# Extraction of the input
# Extraction rewrites every wire and drops the router's patches, so the input is extracted in a session of
# its own (ECO_PHASE=extract) and the repair session reads the SPEF.
if {[info exists ::env(ECO_PHASE)] && $::env(ECO_PHASE) eq "extract"} {
  read_db $flow_dir/5_route.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}
if {![file exists $spef] || [file mtime $spef] < [file mtime $flow_dir/5_route.odb]} {
  stage_fail "$spef is missing or older than 5_route.odb, run the stage with ECO_PHASE=extract first"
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

proc worst_slack {side corner} {
  format %.1f [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}

proc slack_figures {} {
  sta::redirect_string_begin
  report_tns -digits 1
  set tns [lindex [sta::redirect_string_end] end]
  list [worst_slack max slow] [worst_slack max fast] [worst_slack min slow] [worst_slack min fast] $tns
}

proc summary {label {line ""}} {
  if {$line eq ""} {
    lassign [slack_figures] setup_slow setup_fast hold_slow hold_fast tns
    set line [format "setup slow %7s fast %7s  hold slow %7s fast %7s  tns %9s  %4d s" \
      $setup_slow $setup_fast $hold_slow $hold_fast $tns [expr {[clock seconds] - $::start}]]
  }
  set channel [open $::reports/eco_summary.rpt a]
  puts $channel [format "%-26s %s" $label $line]
  close $channel
}

# Threshold flavours of the SRAM clock branch buffers on the routed result, in a session of its own
# (ECO_PHASE=flavours), after the repair session
if {[info exists ::env(ECO_PHASE)] && $::env(ECO_PHASE) eq "flavours"} {
  source flow/eco_flavours.tcl
}

read_db $flow_dir/5_route.odb
source flow/platform.tcl
set block [ord::get_db_block]

set ::hb_free_scan_enable 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_rc -clock -layer M5
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $reports/eco_summary.rpt $reports/eco_congestion.rpt $reports/eco_drc.rpt

# Input figures
# The route stage's last marker report gives the input's routing violations, since a check of the whole
# layout would cost a router run.
lassign [slack_figures] setup_slow setup_fast hold_slow hold_fast tns
summary "input, extracted"
if {![file exists $reports/route_drc.rpt]} {
  stage_fail "$reports/route_drc.rpt is missing, so the input's routing violations are unknown"
}
set channel [open $reports/route_drc.rpt]
set markers_before [regexp -all {violation type} [read $channel]]
close $channel
set antennas_before [check_antennas -report_file $reports/eco_antennas_input.rpt]
if {![string is integer -strict $antennas_before]} {
  stage_fail "check_antennas gave no count on the input"
}
summary "input routing" "$markers_before markers, $antennas_before antenna violations"
set before [dict create setup_slow $setup_slow setup_fast $setup_fast hold_slow $hold_slow hold_fast $hold_fast \
  markers $markers_before antennas $antennas_before]

set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
summary "input electrical" "$slew_violations slew and $capacitance_violations capacitance violations"

# Scan enable tree and SRAM clock branches of the input
source flow/scan_enable_hold.tcl
source flow/clock_balance.tcl
source flow/sram_clock_trim.tcl
source flow/port_skew.tcl
source flow/clock_slew.tcl
set sram_min_margin 8.0
set clock_slew_limit 60.0
set port_limit 30.0
set port_margin 8.0
set foreign_buffers [llength [scan_enable_foreign $block]]
set short_branches [sram_clocks_short $sram_min_margin]
set early_ports [llength [port_registers_early $port_limit $port_margin]]
set slow_clock_nets [dict size [clock_slew_nets $clock_slew_limit]]
summary "input clocks and scan" "$foreign_buffers buffers in the scan enable tree that are not its own,\
  $short_branches SRAM clock branches within $sram_min_margin ps of the 25 to 75 ps window,\
  $early_ports port registers over [expr {$port_limit - $port_margin}] ps early,\
  $slow_clock_nets clock nets over $clock_slew_limit ps of slew at SS"
if {$setup_slow >= 0 && $setup_fast >= 0 && $hold_slow >= 0 && $hold_fast >= 0 &&
    $slew_violations == 0 && $capacitance_violations == 0 && $foreign_buffers == 0 && $short_branches == 0 &&
    $early_ports == 0 && $slow_clock_nets == 0} {
  summary "no violation" "5_route.odb copied to 5_3_eco.odb unchanged"
  puts [exec cat $reports/eco_summary.rpt]
  file copy -force $flow_dir/5_route.odb $flow_dir/5_3_eco.odb
  exit
}

# SRAM clock branches: masters chosen on the input, as the timer is then quick, and put in after the useful
# skew below. The target margin of 8 ps leaves room for the new detailed routes.
set sram_changes [choose_sram_clocks $sram_min_margin $reports/eco_sram_clock.rpt]
# A full timing update after the trials, whose arrival searches go only up to the clock pins' level: in a
# probe of the flavour session (flow/eco_flavours.tcl) the timer's incremental worst slack read -649.3 ps after
# such trials, where its path report gave -25.3 ps.
sta::find_timing_cmd 1
summary "SRAM clock masters" "[llength $sram_changes] buffers to change, see eco_sram_clock.rpt"

# Cells and connections before repair
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}
proc signal_nets {} {
  lmap net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [signal_nets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# Repair
# Nets that repair changes get parasitics estimated from their placement, and every other net keeps its
# extracted ones. Estimates from the incremental global routes stopped repair on S5's base (RSZ-0074, a route
# that reached 1 of a net's 2 pins), since the routes of the nets around a change are not in memory after
# read_db. The incremental global route still gives the changed nets their guides.
global_route -start_incremental
est::set_parasitics_src placement

# Scan enable tree
# place.tcl builds a tree four buffers deep from scan_en to every SE pin (own check scan_enable_tree.tcl). In
# run S7 the route stage's repair_design, with its 20% slew margin, split three of the tree's last nets with
# six buffers and put 147 SE pins five and six deep; with no margin, run S5 met slew on the same nets once
# extracted. The tree's own buffers stay and any other is removed here, and the tree is held out of the
# repair below.
set restored [restore_scan_enable_tree $block]
summary "scan enable tree" "[llength $restored] buffers removed: [join $restored { }]"

# Useful skew first, since it moves the clock of whole stages where repair only resizes cells on a path. In
# run S5's base, setup repair on the extracted database reached only -21.3 ps from -29.5 in the midpoint
# filter's second stage, whose cells are already all SLVT (record E2). The target of 15 ps leaves room for
# the new detailed routes; one BUFx2 in front of a clock pin adds about 20 ps at the slow corner.
source flow/useful_skew.tcl
lassign [useful_skew 15 20 BUFx2_ASAP7_75t_L $reports/eco_skew.rpt] skewed skew_inserted
summary "after useful skew" "$skewed registers clocked later by $skew_inserted buffers, see eco_skew.rpt"
summary "after useful skew"

# Clock pin slew (flow/clock_slew.tcl)
set split [split_clock_nets $clock_slew_limit BUFx4_ASAP7_75t_L $reports/eco_clock_slew.rpt]
summary "clock pin slew" "$split clock nets split by one buffer, see eco_clock_slew.rpt"

# Port registers to their clock's mean arrival (flow/port_skew.tcl)
set aligned [align_port_registers $port_limit $port_margin BUFx2_ASAP7_75t_L $reports/eco_port_skew.rpt]
summary "port registers" "$aligned clocked later by one buffer, see eco_port_skew.rpt"

# SRAM clock branches, with the masters chosen on the input (flow/sram_clock_trim.tcl).
set trimmed [apply_sram_clocks $block $sram_changes]
summary "SRAM clock branches" "$trimmed of 20 with new buffer masters, see eco_sram_clock.rpt; [sram_clock_range]"
sta::find_timing_cmd 1
summary "after SRAM clock trim"

# Slew and capacitance, with a margin, since the extracted wires of the new routes can come out slower than
# the global routes that the route stage repaired with (run S5's base: one net at 0.383 ns against 0.32).
# The scan enable tree is held out (flow/scan_enable_hold.tcl).
set scan_enable_tree [hold_scan_enable_tree $block]
repair_design -slew_margin 10 -cap_margin 10
free_scan_enable_tree $scan_enable_tree
summary "after electrical repair" "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
summary "after electrical repair"

# The flow reads the same setup as sign-off on the extracted database (run S5's base: -29.5 ps in both), and
# setup is repaired to a 10 ps margin for the new detailed routes. Setup at the fast corner has over 100 ps to
# spare. Buffer removal is left out because its slew estimate crashed this OpenROAD on S3's database (a
# segmentation fault in stitchTrees), and pin swaps because the global routes of a swapped net could not be
# rebuilt on S5's base (RSZ-0074, found route to 1 pins, expected 3).
repair_timing -setup -setup_margin 10 -skip_buffer_removal -skip_pin_swap -verbose
summary "after setup repair"

set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
# Hold to an 8 ps margin: the whole die is routed again below, and in run S5 the final revision's detailed
# route took 19.5 ps of hold at FF from its global routes.
repair_timing -hold -hold_margin 8 -verbose
set_dont_use $delay_cells
summary "after hold repair"

# Placement of new and resized cells
# Every other cell is locked, so that the routes around it stay valid, and gets its own status back after.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  if {[[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of changed nets
# A net loses its wires when its pins changed, or when a cell on it is new, resized or moved. The incremental
# global route removes most of them already, as it updates the routes of the nets that repair touched.
set changed [dict create]
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      continue
    }
    if {$master eq [[$inst getMaster] getName]} {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires [dict values $changed]

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt -allow_congestion
global_connect
set unrouted [llength [lmap net [signal_nets] {
  if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set net
}]]
summary "changes" "$added cells added, $resized resized, $removed removed, $moved moved by placement, $unrouted nets to route"
summary "after global route"
set overflow 0
if {[file exists $reports/eco_congestion.rpt]} {
  set channel [open $reports/eco_congestion.rpt]
  set overflow [regexp -all {violation type} [read $channel]]
  close $channel
}
if {$overflow > 0} {
  stage_fail "incremental global route left $overflow congested tiles, see $reports/eco_congestion.rpt"
}
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
  puts [exec cat $reports/eco_summary.rpt]
  stage_fail "stopped after the incremental global route (ECO_STOP), no database written"
}

# Detailed routing
# The whole die is routed again from the guides, with every signal wire removed first: the guides of the
# unchanged nets are the route stage's, and those of the changed nets come from the incremental global route.
# Routing only the changed nets among the old wires was slower (run E1: the first pass took 46 minutes at 4
# threads and 35.6 GB, left 811 markers, and the second walked the whole die again), while a route from the
# guides takes about as long as the route stage's (61 to 68 minutes in run S5) and ends clean. The router's
# result depends on its thread count, so the count is fixed at the route stage's 12, whatever THREADS says.
# A pin without an access point (DRT-1231) stops the router; the nets on such pins lose their wires, and the
# router runs once more.
destroy_wires [signal_nets]
set_thread_count 12
set drt_arguments [list -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
if {[catch {detailed_route {*}$drt_arguments} message]} {
  set blocked {}
  foreach {match inst_name pin_name} [regexp -all -inline {([^\s/]+)/([^\s/.()]+)} $message] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend blocked [$iterm getNet]
    }
  }
  if {![llength $blocked]} {
    stage_fail "detailed route stopped and named no pin to free: $message"
  }
  destroy_wires $blocked
  summary "router stopped" "[llength $blocked] more nets unrouted after: $message"
  detailed_route {*}$drt_arguments
}
set markers [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
summary "after detailed route" "$markers markers, $antennas antenna violations"

# The routed database is written before extraction, which would drop the router's patches.
write_db $flow_dir/5_3_eco_route.odb

# Timing with extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_3_eco.spef
}
lassign [slack_figures] setup_slow setup_fast hold_slow hold_fast tns
summary "after ECO, extracted"
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/eco_hold_$corner.rpt
}

# Judgement against the input
set after [dict create setup_slow $setup_slow setup_fast $setup_fast hold_slow $hold_slow hold_fast $hold_fast \
  markers $markers antennas $antennas]
set worse [eco_worse $before $after]
puts [exec cat $reports/eco_summary.rpt]
# A full pass to GDS (ROUTE_GATE=0, as make signoff sets it) goes on from the input when the ECO is rejected,
# so that the rest of the run still judges the route stage's layout; the summary says which one went on.
if {[llength $worse]} {
  summary "ECO rejected" [join $worse ", "]
  if {![info exists ::env(ROUTE_GATE)] || $::env(ROUTE_GATE)} {
    stage_fail "the ECO left a worse database than its input ([join $worse {, }]), see $flow_dir/5_3_eco_route.odb"
  }
  summary "input goes on" "5_route.odb copied to 5_3_eco.odb, since ROUTE_GATE is 0"
  file copy -force $flow_dir/5_route.odb $flow_dir/5_3_eco.odb
  exit
}
file copy -force $flow_dir/5_3_eco_route.odb $flow_dir/5_3_eco.odb
