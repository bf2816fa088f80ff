# Reset assertion timing of a home_buffer database at one corner
#
#   CHECK_DB=build/flow/6_final.odb CHECK_CORNER=slow openroad -no_init -exit scripts/check_reset_timing.tcl
#
# Each reset pin asserts asynchronously at its synchronizers. For each of the four synchronizers the check
# finds every timing endpoint that the last stage's output reaches through logic, and requires a timed path
# from the reset pin through the stage's clear arc to each of them, with no negative slack under
# constraints/func.sdc. Where a register after the synchronizer drives the domain's reset, every endpoint that
# its output reaches needs a timed path from it as well.
# The hold side assumes that a neighbour drives each reset pin from a register of the pin's clock, so that the
# pin falls no earlier than that clock's mean arrival at the block's registers. The register that a
# synchronizer's clear arc reaches in the pin's own domain must then take the assertion only at the edge after
# the one that drove the pin, with no negative hold slack. A register of the other domain takes it
# asynchronously, and the check reports only its min arrival.
# A routed database is extracted in the session and a placed one is estimated from placement. With
# CHECK_TAMPER=arcs_off the clear arcs are left untimed after the SDC is read, and the check must fail. With
# CHECK_TAMPER=hold_ideal the reset pins keep the SDC's min input delays from the ideal clock edge, and the
# hold side must fail.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/6_final.odb"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set tamper [expr {[info exists ::env(CHECK_TAMPER)] ? $::env(CHECK_TAMPER) : ""}]

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc stop {message} {
  puts stderr "check_reset_timing: ERROR: $message"
  exit 1
}

if {![file exists $database]} {
  stop "$database is missing"
}
if {$corner ni {slow fast}} {
  stop "CHECK_CORNER must be slow or fast, not $corner"
}
if {$tamper ni {"" arcs_off hold_ideal}} {
  stop "unknown CHECK_TAMPER $tamper"
}

# Libraries of the one corner
source $platform_dir/liberty_suppressions.tcl
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                    SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
set libraries_read 1

read_db $database
set ::env(FLOW_DIR) [file dirname $database]
source flow/platform.tcl
set block [ord::get_db_block]

# Constraints and parasitics
# Clocks are propagated once the tree is built, and ideal on a database from before it.
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set ::clock_tree_built $tree_built
read_sdc constraints/func.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$tamper eq "arcs_off"} {
  set ::sta_preset_clear_arcs_enabled 0
  puts "tamper: clear arcs left untimed"
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] reset_timing_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "$database, $corner corner, parasitics $parasitics, clocks [expr {$tree_built ? "propagated" : "ideal"}],\
  clear arcs timed: $::sta_preset_clear_arcs_enabled"

# Timed paths from a start through a pin, one to each endpoint that the pin reaches through logic; each
# endpoint must have one, with no negative slack.
proc check_source {label from through clock} {
  set reached {}
  foreach pin [sta::get_fanout -from $through -endpoints_only -flat] {
    dict set reached [get_full_name $pin] 1
  }
  if {[dict size $reached] == 0} {
    stop "[get_full_name $through] reaches no endpoint"
  }
  sta::redirect_string_begin
  report_checks -from $from -through $through -group_path_count 1000000 -endpoint_path_count 1 -format end \
    -digits 1
  set report [sta::redirect_string_end]
  set timed {}
  set worst ""
  set worst_endpoint ""
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> endpoint \
           required actual slack]} {
      dict set timed $endpoint 1
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_endpoint $endpoint
      }
    } elseif {[regexp {^\S+ \(} $line]} {
      stop "unparsed endpoint line: $line"
    }
  }
  set untimed 0
  set example ""
  foreach endpoint [dict keys $reached] {
    if {![dict exists $timed $endpoint]} {
      incr untimed
      if {$example eq ""} {
        set example $endpoint
      }
    }
  }
  set reached_count [dict size $reached]
  if {$untimed > 0} {
    fail "$label: $untimed of $reached_count endpoints ($clock) have no timed path, such as $example"
  }
  if {$worst ne "" && $worst < 0} {
    fail "$label: worst slack $worst ps at $worst_endpoint"
  }
  if {$worst eq ""} {
    puts "$label: no timed path to its $reached_count endpoints ($clock)"
  } else {
    puts [format "%s: %d endpoints (%s), %d timed, worst slack %s ps at %s" $label $reached_count $clock \
            [dict size $timed] $worst $worst_endpoint]
  }
}

# The four synchronizers: instance, reset pin, clock of the registers behind it. A domain's own synchronizer
# drives its reset through one more register, whose paths to the domain's registers are checked too.
set synchronizers {
  u_core_reset      rst_core_n clk_core 1
  u_net_reset       rst_net_n  clk_net  1
  u_net_reset_core  rst_net_n  clk_core 0
  u_core_reset_net  rst_core_n clk_net  0
}

foreach {sync port clock registered} $synchronizers {
  set stage [get_cells -quiet "${sync}.sync_stage2*" -filter "ref_name=~DFF*"]
  if {[llength $stage] != 1} {
    stop "expected one register as the last stage of $sync, found [llength $stage]"
  }
  set output [get_pins -quiet -of_objects $stage -filter "direction==output"]
  if {[llength $output] != 1} {
    stop "expected one output of [get_full_name $stage], found [llength $output]"
  }
  check_source "$port through $sync" [get_ports $port] $output $clock
  dict set stage_outputs $sync $output
  if {$registered} {
    set register [get_cells -quiet "${sync}.*reset_stage*" -filter "ref_name=~*DF*"]
    if {[llength $register] != 1} {
      stop "expected one reset register after $sync, found [llength $register]"
    }
    set register_output [get_pins -quiet -of_objects $register -filter "direction==output"]
    if {[llength $register_output] != 1} {
      stop "expected one output of [get_full_name $register], found [llength $register_output]"
    }
    check_source "[get_full_name $register] to the $clock registers" $register $register_output $clock
  }
}

# Hold side of the assertion
# The SDC checks no hold from the reset pins. Here that exception is lifted, and each pin gets a min input
# delay of 0 from its clock's mean arrival at the registers, the reference of the other ports' budgets. This
# comes after the max side, because OpenSTA moves the pin's max input delay to the reference pin as well.
set pin_clocks {rst_core_n clk_core rst_net_n clk_net}
unset_path_exceptions -hold -from [get_ports [dict keys $pin_clocks]]
puts "hold side: set_false_path -hold from [dict keys $pin_clocks] lifted"
dict for {port clock} $pin_clocks {
  if {$tamper eq "hold_ideal"} {
    puts "tamper: $port keeps the SDC's min input delay of 0 ps from the ideal $clock edge"
    continue
  }
  set reference [at_mean_arrival $clock]
  set_input_delay {*}$reference -min 0 [get_ports $port]
  if {[llength $reference] == 4} {
    puts [format "hold side: %s driven from a %s register, changing no earlier than the registers' mean clock\
      arrival of %.1f ps, min input delay 0 ps from %s" $port $clock [mean_clock_arrival $clock] \
      [get_full_name [lindex $reference 3]]]
  } else {
    puts "hold side: $port driven from a $clock register, min input delay 0 ps from the ideal $clock edge"
  }
}

proc picoseconds {seconds} {
  return [format "%.1f" [sta::time_sta_ui $seconds]]
}

# Each endpoint of a synchronizer's last stage, from the pin through the stage's clear arc
proc check_hold {port sync output clock own_clock} {
  foreach pin [sta::get_fanout -from $output -endpoints_only -flat] {
    set label "hold $port through $sync at [get_full_name $pin] ($clock)"
    if {$clock ne $own_clock} {
      set ends [find_timing_paths -path_delay min -unconstrained -from [get_ports $port] -through $output \
                  -to $pin]
      if {[llength $ends] == 0} {
        fail "$label: no min path"
      } else {
        puts "$label: min arrival [picoseconds [[lindex $ends 0] data_arrival_time]] ps, asynchronous to\
          $own_clock, no hold check"
      }
      continue
    }
    set ends [find_timing_paths -path_delay min -from [get_ports $port] -through $output -to $pin]
    if {[llength $ends] == 0 || ![[lindex $ends 0] is_check]} {
      fail "$label: no timed hold path"
      continue
    }
    set end [lindex $ends 0]
    set slack [picoseconds [$end slack]]
    if {[$end slack] < 0} {
      fail "$label: slack $slack ps"
    }
    puts "$label: min arrival [picoseconds [$end data_arrival_time]] ps,\
      clock arrival [picoseconds [[$end target_clk_path] arrival]] ps, slack $slack ps"
  }
}

foreach {sync port clock registered} $synchronizers {
  check_hold $port $sync [dict get $stage_outputs $sync] $clock [dict get $pin_clocks $port]
}

if {$failures > 0} {
  puts "check_reset_timing: $failures failures"
  exit 1
}
puts "check_reset_timing: PASS"
