# Clock arrival at the port registers and the SRAMs of a home_buffer database, one corner a session
#
#   CHECK_DB=build/flow/6_final.odb CHECK_CORNER=slow openroad -no_init -exit scripts/check_clock_arrival.tcl
#
# A routed database is extracted in the session and a placed one is estimated from placement. The port
# registers must lie within 30 ps of their clock's mean register arrival, the specification's ASAP7 port skew
# limit, and each SRAM clock pin 25 to 75 ps ahead of the registers that drive its inputs (about 50 ps). With
# CHECK_TAMPER=sram one SRAM is moved to the clock root first, and the check must fail.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/6_final.odb"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set tamper [expr {[info exists ::env(CHECK_TAMPER)] ? $::env(CHECK_TAMPER) : ""}]
set port_limit 30.0
set advance_low 25.0
set advance_high 75.0

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc stop {message} {
  puts stderr "check_clock_arrival: ERROR: $message"
  exit 1
}

if {![file exists $database]} {
  stop "$database is missing"
}
if {$corner ni {slow fast}} {
  stop "CHECK_CORNER must be slow or fast, not $corner"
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

# SRAMs
set srams [get_cells -quiet -filter "ref_name=~fakeram_*"]
if {[llength $srams] != 20} {
  stop "expected 20 SRAMs, found [llength $srams]"
}
if {$tamper eq "sram"} {
  set clock_pin [[sta::sta_to_db_inst [lindex $srams 0]] findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} {
    [$clock_pin getNet] setDoNotTouch 0
  }
  $clock_pin disconnect
  $clock_pin connect [$block findNet clk_core]
  puts "tamper: [get_full_name [lindex $srams 0]]/clk moved to the clock root"
} elseif {$tamper ne ""} {
  stop "unknown CHECK_TAMPER $tamper"
}

# Constraints and parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # extract_parasitics leaves the timer unannotated, so the parasitics go through a SPEF as in the routing
  # stage, and the check stops if more than 5% of the nets' drivers are still without them.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_arrival_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "report_parasitic_annotation gave no count"
  }
  if {$unannotated > 0.05 * [llength [$block getNets]]} {
    stop "$unannotated drivers have no parasitics after extraction"
  }
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "$database, $corner corner, parasitics $parasitics"

# Latest clock arrival of a pin in ps
proc clock_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [expr {[[$paths next] arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return $latest
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      return $pin
    }
  }
  stop "[get_full_name $cell] has no clock pin"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc is_register {cell} {
  regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $cell ref_name]
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    stop "[get_full_name $pin] has [llength $clocks] clocks"
  }
  get_property [lindex $clocks 0] name
}

sta::worst_slack_cmd max

# Insertion delay
set register_arrival [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![is_register $cell]} continue
  dict lappend register_arrival [clock_of $pin] [clock_arrival $pin]
}
puts [format "%-10s %9s %9s %9s %9s" clock registers mean_ps min_ps max_ps]
foreach clock {clk_core clk_net} {
  if {![dict exists $register_arrival $clock]} {
    stop "no register on $clock"
  }
  set arrivals [dict get $register_arrival $clock]
  set clock_mean($clock) [mean $arrivals]
  puts [format "%-10s %9d %9.1f %9.1f %9.1f" $clock [llength $arrivals] $clock_mean($clock) \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Port registers
# A port register is a register that an input port reaches or that reaches an output port, through
# logic only. Each must lie within the limit of its clock's mean register arrival, which the port
# budgets count from.
puts ""
puts [format "%-12s %-9s %9s %9s %9s %12s" interface clock registers min_ps max_ps worst_off_ps]
foreach {interface patterns} {
  term    {term_valid term_data* term_ready}
  tuple   {tuple_valid tuple_data* tuple_ready}
  intg    {intg_out_valid intg_out_data* intg_out_ready intg_wb_valid intg_wb_data* intg_wb_ready}
  link    {imp_valid imp_data* imp_credit exp_valid exp_data* exp_credit}
} {
  set inputs [get_ports -quiet $patterns -filter "direction==input"]
  set outputs [get_ports -quiet $patterns -filter "direction==output"]
  set cells [dict create]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
      if {[$pin is_top_level_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[is_register $cell]} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      if {[$pin is_top_level_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[is_register $cell]} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  if {![dict size $cells]} {
    fail "$interface: no port register found"
    continue
  }
  set by_clock [dict create]
  dict for {name cell} $cells {
    set pin [clock_pin $cell]
    dict lappend by_clock [clock_of $pin] [list [clock_arrival $pin] $name]
  }
  dict for {clock entries} $by_clock {
    set worst 0.0
    set worst_name ""
    set arrivals {}
    foreach entry $entries {
      lassign $entry arrival name
      lappend arrivals $arrival
      set off [expr {$arrival - $clock_mean($clock)}]
      if {abs($off) > abs($worst)} {
        set worst $off
        set worst_name $name
      }
    }
    puts [format "%-12s %-9s %9d %9.1f %9.1f %12.1f" $interface $clock [llength $entries] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $worst]
    if {abs($worst) > $port_limit} {
      fail [format "%s: %s is %.1f ps from the mean arrival of %s, over %.0f ps" $interface $worst_name \
        $worst $clock $port_limit]
    }
  }
}

# SRAM clock advance
puts ""
puts [format "%-48s %12s %9s %9s" sram registers_ps sram_ps ahead_ps]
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
    if {[is_register $cell]} {
      lappend arrivals [clock_arrival [clock_pin $cell]]
    }
  }
  if {![llength $arrivals]} {
    fail "[get_full_name $sram]: no register drives its inputs"
    continue
  }
  set registers [mean $arrivals]
  set arrival [clock_arrival [clock_pin $sram]]
  set ahead [expr {$registers - $arrival}]
  puts [format "%-48s %12.1f %9.1f %9.1f" [get_full_name $sram] $registers $arrival $ahead]
  if {$ahead < $advance_low || $ahead > $advance_high} {
    fail [format "%s: clock %.1f ps ahead of its registers, outside %.0f to %.0f ps" [get_full_name $sram] \
      $ahead $advance_low $advance_high]
  }
}

puts ""
if {$failures} {
  puts "check_clock_arrival: FAIL, $failures findings ($corner corner)"
  exit 1
}
puts "check_clock_arrival: PASS ($corner corner)"
