# Port registers held to their clock's mean arrival, sourced by the ECO stage after flow/useful_skew.tcl and
# flow/sram_clock_trim.tcl
#
# Own check check_clock_arrival.tcl wants every port register within 30 ps of its clock's mean register
# arrival at SS and at FF. In run S11's final revision the tree builder had hung u_rehome.u_stream_out.last_reg
# straight on a level-six buffer of the register tree (clkbuf_6_63_0_clk_core_regs) instead of on a leaf, so
# its clock came 32.7 ps before the mean at SS (record S11). A port register that is early by more than the
# limit less the margin, at either corner, gets one buffer in front of its clock pin.

set port_interfaces {
  term    {term_valid term_data* term_ready}
  tuple   {tuple_valid tuple_data* tuple_ready}
  intg    {intg_out_valid intg_out_data* intg_out_ready intg_wb_valid intg_wb_data* intg_wb_ready}
  link    {imp_valid imp_data* imp_credit exp_valid exp_data* exp_credit}
}

proc port_is_register {cell} {
  regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $cell ref_name]
}

# Registers that an interface's inputs reach or that reach its outputs, through logic only, as the own check
# finds them
proc port_register_names {} {
  set names [dict create]
  foreach {interface patterns} $::port_interfaces {
    set inputs [get_ports -quiet $patterns -filter "direction==input"]
    set outputs [get_ports -quiet $patterns -filter "direction==output"]
    set pins {}
    if {[llength $inputs]} {
      lappend pins {*}[get_fanout -from $inputs -flat -endpoints_only]
    }
    if {[llength $outputs]} {
      lappend pins {*}[get_fanin -to $outputs -flat -startpoints_only]
    }
    foreach pin $pins {
      if {[$pin is_top_level_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[port_is_register $cell]} {
        dict set names [get_full_name $cell] $interface
      }
    }
  }
  if {![dict size $names]} {
    stage_fail "no port register found"
  }
  return $names
}

proc port_clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    stage_fail "[get_full_name $pin] has [llength $clocks] clocks"
  }
  get_property [lindex $clocks 0] name
}

# Mean register arrival of each clock at the slow and the fast corner, in ps
proc port_clock_means {} {
  set sums [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![port_is_register $cell]} continue
    set clock [port_clock_of $pin]
    lassign [trim_arrival_pair $pin] slow fast
    if {![dict exists $sums $clock]} {
      dict set sums $clock {0 0.0 0.0}
    }
    lassign [dict get $sums $clock] count slow_sum fast_sum
    dict set sums $clock [list [incr count] [expr {$slow_sum + $slow}] [expr {$fast_sum + $fast}]]
  }
  set means [dict create]
  dict for {clock sum} $sums {
    lassign $sum count slow_sum fast_sum
    dict set means $clock [list [expr {$slow_sum / $count}] [expr {$fast_sum / $count}]]
  }
  return $means
}

# Offset of a register's clock from its clock's mean, slow and fast, in ps
proc port_offset {name means} {
  set pin [get_pins $name/CLK]
  lassign [trim_arrival_pair $pin] slow fast
  lassign [dict get $means [port_clock_of $pin]] slow_mean fast_mean
  list [expr {$slow - $slow_mean}] [expr {$fast - $fast_mean}]
}

# Port registers earlier than the limit less the margin at either corner
proc port_registers_early {limit margin} {
  set means [port_clock_means]
  set early {}
  dict for {name interface} [port_register_names] {
    lassign [port_offset $name $means] slow fast
    if {$slow < $margin - $limit || $fast < $margin - $limit} {
      lappend early [list $name $interface $slow $fast]
    }
  }
  return $early
}

# One buffer in front of each early register's clock pin (skew_delay of flow/useful_skew.tcl). A BUFx2 adds
# about 20 ps at SS and less at FF, against the 44 ps that would take a register from the early edge of the
# window past its late edge, so the buffer stays, and the report gives the offsets after it.
proc align_port_registers {limit margin buffer_cell report} {
  set means [port_clock_means]
  set early [port_registers_early $limit $margin]
  foreach entry $early {
    skew_delay [lindex $entry 0] $buffer_cell
  }
  sta::find_timing_cmd 1
  set channel [open $report w]
  puts $channel "port registers beyond [expr {$limit - $margin}] ps of their clock's mean arrival, one $buffer_cell each"
  puts $channel [format "%-56s %-6s %9s %9s %9s %9s" register port slow_ps fast_ps after_ss after_ff]
  foreach entry $early {
    lassign $entry name interface slow fast
    lassign [port_offset $name $means] slow_after fast_after
    puts $channel [format "%-56s %-6s %9.1f %9.1f %9.1f %9.1f" $name $interface $slow $fast $slow_after $fast_after]
  }
  close $channel
  return [llength $early]
}
