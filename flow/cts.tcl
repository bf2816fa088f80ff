# Clock tree, SRAM clock branches and timing repair at the slow and fast corners

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set start [clock seconds]

proc stage_fail {message} {
  puts stderr "ERROR: $message"
  exit 1
}

# Libraries at both corners
# The fakeram views are typical only, so the same view serves both corners and the SDC derates it.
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

# The stage runs in three sessions: the tree here (CTS_PHASE=tree), setup repair at the slow corner alone
# (cts_setup.tcl), and hold repair with both corners here again (CTS_PHASE=hold).
set phase [expr {[info exists ::env(CTS_PHASE)] ? $::env(CTS_PHASE) : "tree"}]
if {$phase ni {tree hold}} {
  stage_fail "CTS_PHASE must be tree or hold, not $phase"
}

proc worst_slack {side corner} {
  format %.1f [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}

proc timing_summary {label} {
  sta::redirect_string_begin
  report_tns -digits 1
  set tns [lindex [sta::redirect_string_end] end]
  set channel [open $::reports/cts_summary.rpt a]
  puts $channel [format "%-22s setup slow %7s fast %7s  hold slow %7s fast %7s  tns %9s  %4d s" $label \
    [worst_slack max slow] [worst_slack max fast] [worst_slack min slow] [worst_slack min fast] $tns \
    [expr {[clock seconds] - $::start}]]
  close $channel
}

# Clock arrival of a pin in ps, latest over both corners
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set latest 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return [expr {$latest * 1e12}]
}

proc pin_named {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  stage_fail "[get_full_name $cell] has no pin $name"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

if {$phase eq "tree"} {
  read_db $flow_dir/3_place.odb
  source flow/platform.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reports $flow_dir/reports

  set ::hb_free_scan_enable 1
  read_sdc constraints/func.sdc

  # SRAM clock pins off the tree
  # The tree builder would put the 20 SRAMs on a macro tree of their own, clocked well ahead of the registers
  # around them. Their clock pins are left open while the tree is built and hung on the register tree below.
  set srams [get_cells -filter "ref_name=~fakeram_*"]
  if {[llength $srams] != 20} {
    stage_fail "expected 20 SRAMs, found [llength $srams]"
  }
  foreach sram $srams {
    set clock_pin [[sta::sta_to_db_inst $sram] findITerm clk]
    if {[$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getName] ne "clk_core"} {
      stage_fail "[get_full_name $sram]/clk is not on clk_core"
    }
    $clock_pin disconnect
  }

  # Clock tree
  # Clock wires are estimated on M5 (19 ohm/um), where the tree is routed. The platform's clock estimate of
  # 51 ohm/um is that of M2 and M3. The buffers are LVT, like the flops, so that the tree and the flops
  # track across corners.
  set_wire_rc -clock -layer M5
  repair_clock_inverters
  clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  source flow/clock_balance.tcl

  # Clock slew
  # Sign-off holds clock pins to 60 ps of slew at the typical corner. Leaf nets over 65 ps at the slow
  # corner get their buffer copied, in up to three rounds. In run S2 the sinks of the stream-out word gate,
  # spread over 165 um, saw 73 ps at the typical corner.
  puts "split [split_slow_clock_nets 65.0 3] slow clock nets"

  # Clock gates
  # The tree builder hangs the clock gates on a tree of their own and balances it in coarse steps: the
  # registers behind some gates came 40 ps before the free ones, behind others 40 ps after. Each gate is
  # moved to the tree net, within 60 um, that brings its registers to the free registers' mean at both
  # corners, and buffers left without loads are removed.
  set gate_report $reports/cts_gate_balance.rpt
  file delete $gate_report
  foreach clock {clk_core clk_net} {
    balance_gates $clock 60.0 $gate_report
  }
  puts "removed [remove_dead_buffers] clock buffers left without loads"
  estimate_parasitics -placement
  puts [exec cat $gate_report]

  # SRAM clock branches
  # Each SRAM gets its own buffer, fed from the tree net that puts the SRAM clock pin 50 ps ahead of the
  # mean of the registers that drive its inputs at both corners. That covers most of the SRAM's 50 ps hold
  # requirement and gives the SRAM read paths the same 50 ps. The SRAM clock pin is 25 fF, which took 70 ps
  # through a BUFx4, so the buffer is a BUFx12f. The choice weighs both corners, since a branch with more
  # wire than the registers' path keeps its delay at the fast corner while theirs shrinks. The branch's wire
  # from its tap is driven by a BUFx4 of its own at the tap's driver, as for the clock gates, so that the tap
  # carries one input pin: in run C8, with the wire on the tap, the free registers came 21 ps later after the
  # branches were hung than when the branches were aimed, and the SRAM clocks up to 146 ps ahead of them.
  set advance 50.0
  set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set tree [dict get [clock_tree_walk [get_nets clk_core]] nets]
  set branches {}
  set register_arrival {}
  set index 0
  foreach sram $srams {
    set inputs {}
    foreach pin [get_pins -of_objects $sram -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] ne "clk"} {
        lappend inputs $pin
      }
    }
    set arrivals {}
    foreach startpoint [get_fanin -to $inputs -flat -startpoints_only] {
      if {[$startpoint is_top_level_port]} continue
      set cell [get_cells -of_objects $startpoint]
      if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
      set name [get_full_name $cell]
      if {![dict exists $register_arrival $name]} {
        dict set register_arrival $name [arrival_pair [pin_named $cell CLK]]
      }
      lappend arrivals [dict get $register_arrival $name]
    }
    if {![llength $arrivals]} {
      stage_fail "no register drives [get_full_name $sram]"
    }

    set db_sram [sta::sta_to_db_inst $sram]
    set clock_pin [$db_sram findITerm clk]
    set pin_box [$clock_pin getBBox]
    set macro_box [$db_sram getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set outside [expr {round(3.0 * $dbu)}]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
      set x [expr {[$macro_box xMin] - $outside}]
    } else {
      set x [expr {[$macro_box xMax] + $outside}]
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    set tap_buffer [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
    set tap_net [odb::dbNet_create $block sram_clock_tap_${index}_net]
    $tap_net setSigType CLOCK
    [$tap_buffer findITerm Y] connect $tap_net
    [$buffer findITerm A] connect $tap_net
    set registers [pair_mean $arrivals]
    dict set branches $sram [dict create buffer $tap_buffer registers $registers x $x y $y \
      wanted [list [expr {[lindex $registers 0] - $advance}] [expr {[lindex $registers 1] - $advance}]]]
    incr index
  }

  # Three passes choose each branch's tap by the arrivals predicted at both corners. The two buffers and
  # the wire are first taken as 45 ps (slow) and 27 ps (fast), and later passes use what was measured, with
  # the wire's own delay moved to the new distance (0.0019 ps/um2, M5 with the buffer's pin at its end).
  # Leaf nets are passed over and a tap that already feeds another branch counts 5 ps worse for the input
  # pin that each branch adds to the tree net that it hangs on.
  foreach pass {1 2 3} {
    set tap_arrivals [net_arrivals $tree]
    set taken [dict create]
    dict for {sram branch} $branches {
      set best ""
      foreach node $tree {
        lassign $node net node_x node_y leaf
        if {$leaf} continue
        set distance [expr {(abs($node_x - [dict get $branch x]) + abs($node_y - [dict get $branch y])) / double($dbu)}]
        if {$distance > 150.0} continue
        lassign [dict get $tap_arrivals $net] slow fast
        lassign [dict get $branch wanted] wanted_slow wanted_fast
        if {[dict exists $branch delay]} {
          lassign [dict get $branch delay] delay_slow delay_fast
          set wire [expr {0.0019 * ($distance * $distance - [dict get $branch distance] ** 2)}]
        } else {
          lassign {45.0 27.0} delay_slow delay_fast
          set wire [expr {0.0019 * $distance * $distance}]
        }
        set cost [expr {max(abs($slow + $delay_slow + $wire - $wanted_slow), \
                            abs($fast + $delay_fast + $wire - $wanted_fast))}]
        if {[dict exists $taken $net]} {
          set cost [expr {$cost + 5.0 * [dict get $taken $net]}]
        }
        if {$best eq "" || $cost < $best} {
          set best $cost
          set chosen $net
          set chosen_distance $distance
        }
      }
      if {$best eq ""} {
        stage_fail "no clock tree net within 150 um of [get_full_name $sram]"
      }
      dict incr taken $chosen
      hang_tap_buffer [dict get $branch buffer] $chosen $tree
      dict set branches $sram tap $chosen
      dict set branches $sram next_distance $chosen_distance
    }
    estimate_parasitics -placement
    dict for {sram branch} $branches {
      set arrival [arrival_pair [pin_named $sram clk]]
      set tap [dict get $tap_arrivals [dict get $branch tap]]
      dict set branches $sram arrival $arrival
      dict set branches $sram distance [dict get $branch next_distance]
      dict set branches $sram delay [list [expr {[lindex $arrival 0] - [lindex $tap 0]}] \
        [expr {[lindex $arrival 1] - [lindex $tap 1]}]]
    }
  }

  set channel [open $reports/cts_sram_clock.rpt w]
  puts $channel [format "%-44s %9s %9s %9s %9s  %s" sram slow_ps ahead_ps fast_ps ahead_ps tap]
  dict for {sram branch} $branches {
    lassign [dict get $branch registers] registers_slow registers_fast
    lassign [dict get $branch arrival] slow fast
    puts $channel [format "%-44s %9.1f %9.1f %9.1f %9.1f  %s" [get_full_name $sram] $slow \
      [expr {$registers_slow - $slow}] $fast [expr {$registers_fast - $fast}] [get_full_name [dict get $branch tap]]]
  }
  close $channel
  puts [exec cat $reports/cts_sram_clock.rpt]
  # SRAM clock branch wires
  # A tap net runs up to 150 um from the tree to its macro buffer. In run S9 the ECO stage's new detailed
  # route of the whole die put other wires beside velocity bank 0's tap net, which kept its length and layers
  # (133 um, M4 and M5) and its resistance, while its extracted capacitance rose from 19.6 to 28.4 fF: the
  # branch that the ECO stage had chosen for 57.7 / 35.8 ps ahead of its registers came out at 24.2 / 8.7 ps
  # (SS / FF), under the 25 ps that the SRAMs' hold needs. The tap nets take the rule of the tree's root nets
  # (double spacing), so that no route puts a neighbour at minimum spacing beside them and the capacitance that
  # the branch was chosen on holds through a new route.
  set tree_rule ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && $rule ne ""} {
      set tree_rule $rule
      break
    }
  }
  if {$tree_rule eq ""} {
    stage_fail "no clock net of the tree has a non-default rule to give the SRAM clock branches"
  }
  for {set branch 0} {$branch < $index} {incr branch} {
    [$block findNet sram_clock_tap_${branch}_net] setNonDefaultRule $tree_rule
  }
  puts "SRAM clock branches: $index tap nets with the rule [$tree_rule getName]"

  # global_connect skips dont_touch cells, so the new buffers get their supplies first.
  global_connect
  set_dont_touch [get_cells {sram_clock_buffer_* sram_clock_tap_*}]
  set_dont_touch [get_nets sram_clock_*]

  source flow/scan_restitch.tcl

  # Constraints against the built tree
  # With the tree built, the SDC's port budgets count from the registers' mean clock arrival.
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  estimate_parasitics -placement
  file delete $reports/cts_summary.rpt
  timing_summary "after tree"
  write_db $flow_dir/4_1_cts_tree.odb
  exit 0
}

# Hold phase
read_db $flow_dir/4_2_cts_setup.odb
source flow/platform.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
set srams [get_cells -filter "ref_name=~fakeram_*"]
set ::hb_free_scan_enable 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
timing_summary "before hold repair"

# Hold repair
# The HB delay cells, which the platform bars with the other xp cells, are freed for hold repair only:
# each stands for two or three buffers on the SRAM inputs. The 15 ps margin covers the difference between
# placement estimates and extracted wires, and the block's hold inside the chip, except on shift connections
# under one leaf (flow/hold_repair.tcl).
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
source flow/hold_repair.tcl
repair_hold
set_dont_use $delay_cells
timing_summary "after hold repair"

# Hold buffers on the SRAM inputs
# A buffer counts when it lies on the chain of new buffers that ends at an SRAM input.
set hold_buffers [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    dict set hold_buffers $inst 1
  }
}
set sram_buffers [dict create]
set sram_inputs 0
set buffered_inputs 0
foreach sram $srams {
  foreach iterm [[sta::sta_to_db_inst $sram] getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
    incr sram_inputs
    set net [$iterm getNet]
    set chain 0
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![dict exists $hold_buffers [$driver getInst]]} break
      dict set sram_buffers [$driver getInst] 1
      incr chain
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$chain} {
      incr buffered_inputs
    }
  }
}
set channel [open $reports/cts_sram_hold.rpt w]
puts $channel "hold buffers, all          [dict size $hold_buffers]"
puts $channel "hold buffers, SRAM inputs  [dict size $sram_buffers]"
puts $channel "SRAM inputs                $sram_inputs"
puts $channel "SRAM inputs with a buffer  $buffered_inputs"
close $channel
puts [exec cat $reports/cts_sram_hold.rpt]

# Detailed placement
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      stage_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

write_db $flow_dir/4_cts.odb

# Reports
estimate_parasitics -placement
timing_summary "after placement"
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/cts_hold_$corner.rpt
}
report_clock_skew -setup -scenes slow -digits 1 > $reports/cts_skew.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

# Registers by clock and gate
# Each register clock pin is filed under its clock and the clock gate above it, or "free".
proc register_groups {} {
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    set gate free
    set net [get_nets -of_objects $pin]
    while {1} {
      set driver [get_pins -of_objects $net -filter "direction==output"]
      if {$driver eq ""} break
      set driver_cell [get_cells -of_objects $driver]
      set master [get_property $driver_cell ref_name]
      if {[string match ICG* $master]} {
        set gate $driver_cell
        set net [get_nets -of_objects [pin_named $driver_cell CLK]]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set net [get_nets -of_objects [pin_named $driver_cell A]]
      } else {
        break
      }
    }
    dict lappend groups [list [get_full_name $net] $gate] [clock_arrival $pin]
  }
  return $groups
}

# Gated branches against the free registers of their clock
set groups [register_groups]
foreach clock {clk_core clk_net} {
  set free_mean($clock) [mean [dict get $groups [list $clock free]]]
}
set rows {}
dict for {key arrivals} $groups {
  lassign $key clock gate
  set label [expr {$gate eq "free" ? "$clock free" : [get_full_name $gate]}]
  lappend rows [format "%-64s %9d %9.1f %9.1f" $label [llength $arrivals] [mean $arrivals] \
    [expr {[mean $arrivals] - $free_mean($clock)}]]
}
set channel [open $reports/cts_clock_gates.rpt w]
puts $channel [format "%-64s %9s %9s %9s" gate registers mean_ps from_free_ps]
puts $channel [join [lsort $rows] \n]
close $channel
puts [exec cat $reports/cts_summary.rpt $reports/cts_skew.rpt]
