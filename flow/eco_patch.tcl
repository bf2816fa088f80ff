# Patch on the ECO stage's routed result: clock nets whose register clock pins read over the slew limit are
# split by cluster, setup and hold are repaired on the extracted wires, and only the changed nets are routed
# again. The result and its SPEF go to PATCH_DIR (default FLOW_DIR/patch), where the ECO stage's flavour
# session then runs on them (Makefile), and PATCH_DIR/verdict says whether the patch stands.
#
# The ECO stage's clock pin slew step puts one buffer at the centroid of all the registers of a net. Where
# they lie in groups apart, the routed wire across the gap takes the clock pins over the slew limit and
# their hold paths below zero, and the ECO stage's judgement takes its input back (record S14). Here that
# buffer goes, and each group of registers within 12 um gets a buffer of its own.

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set patch_dir [expr {[info exists ::env(PATCH_DIR)] ? $::env(PATCH_DIR) : "$flow_dir/patch"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set reports $patch_dir/reports
set start [clock seconds]

proc stage_fail {message} {
  puts stderr "ERROR: $message"
  exit 1
}
source flow/eco_judge.tcl

file delete -force $patch_dir
file mkdir $reports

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

proc verdict {text} {
  set channel [open $::patch_dir/verdict w]
  puts $channel $text
  close $channel
}

# The ECO stage's summary gives the input's figures and which database it left
set eco_summary $flow_dir/reports/eco_summary.rpt
if {![file exists $eco_summary]} {
  stage_fail "$eco_summary is missing, so the ECO stage has not run"
}
set channel [open $eco_summary]
set eco_text [read $channel]
close $channel
set figure_pattern {setup slow +(-?[0-9.]+) fast +(-?[0-9.]+) +hold slow +(-?[0-9.]+) fast +(-?[0-9.]+)}
if {![regexp "input, extracted +$figure_pattern" $eco_text -> setup_slow setup_fast hold_slow hold_fast]} {
  stage_fail "$eco_summary gives no figures of the input"
}
if {![regexp {input routing +([0-9]+) markers, ([0-9]+) antenna violations} $eco_text -> markers antennas]} {
  stage_fail "$eco_summary gives no routing figures of the input"
}
set before [dict create setup_slow $setup_slow setup_fast $setup_fast hold_slow $hold_slow hold_fast $hold_fast \
  markers $markers antennas $antennas]

# The ECO stage's routed result: 5_3_eco.odb when its judgement kept it, 5_3_eco_route.odb when it took the
# input back. Without a repair session (no violation on the input) there is nothing to patch.
if {![string match "*after ECO, extracted*" $eco_text]} {
  summary "nothing to patch" "the ECO stage made no repair, 5_3_eco.odb goes on"
  verdict unchanged
  exit
}
set input_db [expr {[string match "*ECO rejected*" $eco_text] ? "5_3_eco_route.odb" : "5_3_eco.odb"}]
foreach file [list $flow_dir/$input_db $flow_dir/5_3_eco.spef] {
  if {![file exists $file]} {
    stage_fail "$file is missing"
  }
}
if {[file mtime $flow_dir/5_3_eco.spef] < [file mtime $flow_dir/5_3_eco_route.odb]} {
  stage_fail "$flow_dir/5_3_eco.spef is older than 5_3_eco_route.odb"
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

read_db $flow_dir/$input_db
source flow/platform.tcl
set block [ord::get_db_block]
set ::hb_free_scan_enable 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_rc -clock -layer M5
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_3_eco.spef
}

source flow/clock_slew.tcl
set clock_slew_limit 60.0
summary "patch input" "$input_db, extracted ($flow_dir/5_3_eco.spef)"
summary "patch input"
set slow_nets [clock_slew_nets $clock_slew_limit]
summary "input clock slew" "[dict size $slow_nets] clock nets with a register clock pin over $clock_slew_limit ps at SS"
lassign [slack_figures] setup_slow setup_fast hold_slow hold_fast
if {![dict size $slow_nets] && $setup_slow >= 0 && $setup_fast >= 0 && $hold_slow >= 0 && $hold_fast >= 0} {
  summary "nothing to patch" "no slack or clock slew miss, $input_db goes on"
  verdict unchanged
  exit
}

# Cells and connections before the patch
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

global_route -start_incremental
est::set_parasitics_src placement

# Clock nets over the slew limit
# A net that a clock slew buffer of the ECO stage drives gets its registers back on the buffer's input net,
# and the buffer goes. The registers are then split into groups: a register joins a group when it lies within
# cluster_gap um (Manhattan) of one of the group's registers. Each group gets one buffer at its centroid.
set cluster_gap 12.0
set split_buffer BUFx4_ASAP7_75t_L
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}
proc clusters {iterms gap_um} {
  set dbu [$::block getDbUnitsPerMicron]
  set gap [expr {$gap_um * $dbu}]
  set groups {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign [[$member getInst] getLocation] mx my
        if {abs($mx - $x) + abs($my - $y) <= $gap} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [concat $rest [list [concat $joined [list $iterm]]]]
  }
  return $groups
}
set channel [open $reports/patch_clock_slew.rpt w]
puts $channel "clock nets with a register clock pin over $clock_slew_limit ps at SS: one $split_buffer for each group of registers within $cluster_gap um"
puts $channel [format "%-72s %9s %7s %9s %9s" net registers groups slew_ps after_ps]
set split_count 0
set removed_buffers {}
dict for {net_name slew} $slow_nets {
  # The timer's name escapes the brackets of a bus index, which findNet would not match
  set net [sta::sta_to_db_net [get_nets $net_name]]
  if {$net eq "NULL"} {
    stage_fail "no database net for $net_name"
  }
  set driver [$net getFirstOutput]
  set root $net
  if {$driver ne "NULL" && [string match clock_slew_buffer_* [[$driver getInst] getName]]} {
    set buffer [$driver getInst]
    set root [[$buffer findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      $iterm disconnect
      $iterm connect $root
    }
    lappend removed_buffers [$buffer getName]
    [$buffer findITerm A] disconnect
    $driver disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set iterms [register_pins $root]
  if {![llength $iterms]} {
    stage_fail "$net_name has a slow register clock pin but no register load"
  }
  set groups [clusters $iterms $cluster_gap]
  set dbu [$block getDbUnitsPerMicron]
  set pin_names {}
  foreach group $groups {
    set x_sum 0.0
    set y_sum 0.0
    set pins {}
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    incr split_count
    set location [list [expr {$x_sum / [llength $group] / $dbu}] [expr {$y_sum / [llength $group] / $dbu}]]
    insert_buffer -buffer_cell $split_buffer -load_pins $pins -buffer_name clock_patch_buffer_$split_count \
      -net_name clock_patch_net_$split_count -location $location
    lappend pin_names {*}$pins
  }
  sta::find_timing_cmd 1
  set after 0.0
  foreach pin $pin_names {
    set after [expr {max($after, [get_property $pin slew_max_rise])}]
  }
  puts $channel [format "%-72s %9d %7d %9.1f %9.1f" $net_name [llength $iterms] [llength $groups] $slew $after]
}
close $channel
summary "clock slew" "[llength $removed_buffers] split buffers removed ([join $removed_buffers { }]), $split_count buffers put in, see patch_clock_slew.rpt"
summary "after clock slew"

# Setup and hold on the extracted wires, with the margins of the ECO stage's repair
repair_timing -setup -setup_margin 10 -skip_buffer_removal -skip_pin_swap -verbose
summary "after setup repair"
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8 -verbose
set_dont_use $delay_cells
summary "after hold repair"

# Placement of new and resized cells, every other cell locked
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

# Wires of changed nets: a net whose pins changed, or with a cell that is new, resized or moved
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
global_route -end_incremental -congestion_report_file $reports/patch_congestion.rpt -allow_congestion
global_connect
set unrouted [llength [lmap net [signal_nets] {
  if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set net
}]]
summary "changes" "$added cells added, $resized resized, $removed removed, $moved moved by placement, $unrouted nets to route"
summary "after global route"
set overflow 0
if {[file exists $reports/patch_congestion.rpt]} {
  set channel [open $reports/patch_congestion.rpt]
  set overflow [regexp -all {violation type} [read $channel]]
  close $channel
}
if {$overflow > 0} {
  stage_fail "incremental global route left $overflow congested tiles, see $reports/patch_congestion.rpt"
}
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
  puts [exec cat $reports/eco_summary.rpt]
  stage_fail "stopped after the incremental global route (ECO_STOP), no database written"
}

# Detailed routing at the route stage's 12 threads. PATCH_ROUTE=changed (the default) routes the nets without
# wires among the others' wires. PATCH_ROUTE=whole takes every signal wire out first and routes the whole die
# from the guides, as the ECO stage does: on the final revision of run S15 the route among the old wires
# stopped in its third pass on a pin far from the patch (DRT-1231 on the D pin of a register of the assembly
# unit), whose net it had ripped up without an access point for it. A pin without an access point stops the
# router; the router's error names only its code, so its log is read for the pins, the nets on them lose
# their wires, and the router runs once more.
set patch_route [expr {[info exists ::env(PATCH_ROUTE)] ? $::env(PATCH_ROUTE) : "changed"}]
if {$patch_route eq "whole"} {
  destroy_wires [signal_nets]
  summary "route" "every signal wire taken out, the whole die routed from the guides (PATCH_ROUTE=whole)"
} elseif {$patch_route ne "changed"} {
  stage_fail "PATCH_ROUTE is $patch_route, not changed or whole"
}
set_thread_count 12
set drt_arguments [list -output_drc $reports/patch_drc.rpt -drc_report_iter_step 10 -verbose 1]
utl::teeStringBegin
set routed [catch {detailed_route {*}$drt_arguments} message]
set router_log [utl::teeStringEnd]
if {$routed} {
  set blocked {}
  foreach {match inst_name pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} \
                                        $router_log] {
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
set antennas [check_antennas -report_file $reports/patch_antennas.rpt]
summary "after detailed route" "$markers markers, $antennas antenna violations"

# The routed database is written before extraction, which would drop the router's patches. It is named as
# the ECO stage's result, for the flavour session that runs on it in this folder.
write_db $patch_dir/5_3_eco.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $patch_dir/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $patch_dir/5_3_eco.spef
}
lassign [slack_figures] setup_slow setup_fast hold_slow hold_fast tns
summary "after patch, extracted"
summary "clock slew after" "[dict size [clock_slew_nets $clock_slew_limit]] clock nets with a register clock pin over $clock_slew_limit ps at SS"
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/patch_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/patch_hold_$corner.rpt
}

# Judgement against the route stage's layout, as the ECO stage's own
set after [dict create setup_slow $setup_slow setup_fast $setup_fast hold_slow $hold_slow hold_fast $hold_fast \
  markers $markers antennas $antennas]
set worse [eco_worse $before $after]
if {[llength $worse]} {
  summary "patch rejected" [join $worse ", "]
  puts [exec cat $reports/eco_summary.rpt]
  if {![info exists ::env(ROUTE_GATE)] || $::env(ROUTE_GATE)} {
    stage_fail "the patch left a worse database than the route stage's ([join $worse {, }]), see $patch_dir/5_3_eco.odb"
  }
  summary "ECO result goes on" "5_3_eco.odb unchanged, since ROUTE_GATE is 0"
  verdict unchanged
  exit
}
summary "patch stands"
puts [exec cat $reports/eco_summary.rpt]
verdict patched
