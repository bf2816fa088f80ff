# Clock arrival by sink group of a home_buffer database, one corner a session
#
#   CHECK_DB=build/flow/4_cts.odb CHECK_CORNER=fast openroad -no_init -exit scripts/clock_groups.tcl
#
# Groups: the free registers of each clock, the registers behind each clock gate, the clock gates themselves,
# the SRAM clock pins and the port registers. A routed database is extracted in the session and any other
# is estimated from placement, with clock wires on M5 as in the tree stage.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/4_cts.odb"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set output [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : ""}]

proc stop {message} {
  puts stderr "clock_groups: ERROR: $message"
  exit 1
}
if {![file exists $database]} {
  stop "$database is missing"
}
if {$corner ni {slow fast}} {
  stop "CHECK_CORNER must be slow or fast, not $corner"
}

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
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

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

proc pin_named {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  stop "[get_full_name $cell] has no pin $name"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc is_register {cell} {
  regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $cell ref_name]
}

sta::worst_slack_cmd max

# Registers by clock and the clock gate above them
# Each register is filed under its clock net and the gate above it, or "free", by walking up through
# buffers and inverters.
set groups [dict create]
set gate_arrival [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![is_register $cell]} continue
  set gate free
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {$driver eq ""} break
    set driver_cell [get_cells -of_objects $driver]
    set master [get_property $driver_cell ref_name]
    if {[string match ICG* $master]} {
      if {$gate eq "free"} {
        set gate [get_full_name $driver_cell]
        dict set gate_arrival $gate [clock_arrival [pin_named $driver_cell CLK]]
      }
      set net [get_nets -of_objects [pin_named $driver_cell CLK]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [get_nets -of_objects [pin_named $driver_cell A]]
    } else {
      break
    }
  }
  dict lappend groups [list [get_full_name $net] $gate] [list [clock_arrival $pin] [get_full_name $cell]]
}

set lines {}
lappend lines "$database, $corner corner, parasitics $parasitics"
lappend lines [format "%-62s %6s %8s %8s %8s %8s %8s" group sinks mean_ps min_ps max_ps from_free gate_ps]
foreach clock {clk_core clk_net} {
  if {![dict exists $groups [list $clock free]]} {
    stop "no free register on $clock"
  }
  set arrivals {}
  foreach entry [dict get $groups [list $clock free]] {
    lappend arrivals [lindex $entry 0]
  }
  set free_mean($clock) [mean $arrivals]
}
set all_gated {}
dict for {key entries} $groups {
  lassign $key clock gate
  set arrivals {}
  foreach entry $entries {
    lappend arrivals [lindex $entry 0]
  }
  if {$gate ne "free"} {
    lappend all_gated {*}$arrivals
  }
  set label [expr {$gate eq "free" ? "$clock free registers" : $gate}]
  set gate_ps [expr {$gate eq "free" ? "" : [format %.1f [dict get $gate_arrival $gate]]}]
  lappend lines [format "%-62s %6d %8.1f %8.1f %8.1f %8.1f %8s" $label [llength $arrivals] [mean $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[mean $arrivals] - $free_mean($clock)}] $gate_ps]
}

# SRAM clock pins against the registers that drive them
lappend lines ""
lappend lines [format "%-48s %12s %9s %9s" sram registers_ps sram_ps ahead_ps]
set advances {}
foreach sram [get_cells -filter "ref_name=~fakeram_*"] {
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
      lappend arrivals [clock_arrival [pin_named $cell CLK]]
    }
  }
  set registers [mean $arrivals]
  set arrival [clock_arrival [pin_named $sram clk]]
  lappend advances [expr {$registers - $arrival}]
  lappend lines [format "%-48s %12.1f %9.1f %9.1f" [get_full_name $sram] $registers $arrival \
    [expr {$registers - $arrival}]]
}

# Port registers
lappend lines ""
lappend lines [format "%-10s %-9s %6s %8s %8s %10s  %s" interface clock sinks min_ps max_ps worst_off worst]
foreach {interface patterns} {
  term    {term_valid term_data* term_ready}
  tuple   {tuple_valid tuple_data* tuple_ready}
  intg    {intg_out_valid intg_out_data* intg_out_ready intg_wb_valid intg_wb_data* intg_wb_ready}
  link    {imp_valid imp_data* imp_credit exp_valid exp_data* exp_credit}
} {
  set cells [dict create]
  set inputs [get_ports -quiet $patterns -filter "direction==input"]
  set outputs [get_ports -quiet $patterns -filter "direction==output"]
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
  set by_clock [dict create]
  dict for {name cell} $cells {
    set pin [pin_named $cell CLK]
    dict lappend by_clock [get_property [lindex [get_property $pin clocks] 0] name] [list [clock_arrival $pin] $name]
  }
  dict for {clock entries} $by_clock {
    set worst 0.0
    set worst_name ""
    set arrivals {}
    foreach entry $entries {
      lassign $entry arrival name
      lappend arrivals $arrival
      if {abs($arrival - $free_mean($clock)) > abs($worst)} {
        set worst [expr {$arrival - $free_mean($clock)}]
        set worst_name $name
      }
    }
    lappend lines [format "%-10s %-9s %6d %8.1f %8.1f %10.1f  %s" $interface $clock [llength $entries] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $worst $worst_name]
  }
}

# All registers of each clock
lappend lines ""
foreach clock {clk_core clk_net} {
  set arrivals {}
  dict for {key entries} $groups {
    if {[lindex $key 0] ne $clock} continue
    foreach entry $entries {
      lappend arrivals [lindex $entry 0]
    }
  }
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  lappend lines [format "%-9s registers %6d  mean %6.1f  min %6.1f  p5 %6.1f  p95 %6.1f  max %6.1f ps" $clock \
    $count [mean $sorted] [lindex $sorted 0] [lindex $sorted [expr {$count / 20}]] \
    [lindex $sorted [expr {$count * 19 / 20}]] [lindex $sorted end]]
}
lappend lines [format "SRAM advance %.1f to %.1f ps" [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]

puts [join $lines \n]
if {$output ne ""} {
  set channel [open $output w]
  puts $channel [join $lines \n]
  close $channel
}
