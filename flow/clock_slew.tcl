# Clock pin slew on the extracted wires, sourced by the ECO stage after flow/useful_skew.tcl
#
# Sign-off holds every register clock pin to 60 ps of slew at TT, and repair_design leaves clock nets alone.
# In run S11's final revision the tree builder's net clknet_4_8_0_u_rehome.u_stream_out.u_word_gate.gated_clk
# ran 70 um from its BUFx12 to four registers of u_rehome.stream_word_position, which read 64.7 ps at TT and
# 71.0 ps at SS on the extracted wires (record S11); the next pin read 52.4 and 57.4 ps. The wire, not the
# driver, makes that slew, so a register whose clock pin reads over the limit at SS, where slews run about a
# tenth above TT, gets a buffer at the centroid of its net's registers, which then drives those registers
# alone.

# Clock nets whose register clock pins read over the limit at the slow corner, with their slowest pin's slew
proc clock_slew_nets {limit} {
  set nets [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew]} {
      stage_fail "no slew at [get_full_name $pin]"
    }
    if {$slew <= $limit} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
      dict set nets $net $slew
    }
  }
  return $nets
}

# One buffer for each such net, at its registers' centroid, that takes over the net's register clock pins.
# insert_buffer needs the detailed placer to have run in the session (flow/useful_skew.tcl).
proc split_clock_nets {limit buffer_cell report} {
  set nets [clock_slew_nets $limit]
  set channel [open $report w]
  puts $channel "clock nets with a register clock pin over $limit ps of slew at SS, one $buffer_cell each"
  puts $channel [format "%-64s %9s %9s %9s" net registers slew_ps after_ps]
  set count 0
  dict for {net_name slew} $nets {
    set pins {}
    set x_sum 0.0
    set y_sum 0.0
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $cell ref_name]]} continue
      lappend pins $pin
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    if {![llength $pins]} {
      stage_fail "$net_name has a slow register clock pin but no register load"
    }
    set dbu [$::block getDbUnitsPerMicron]
    set location [list [expr {$x_sum / [llength $pins] / $dbu}] [expr {$y_sum / [llength $pins] / $dbu}]]
    incr count
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name clock_slew_buffer_$count \
      -net_name clock_slew_net_$count -location $location
    sta::find_timing_cmd 1
    set after 0.0
    foreach pin $pins {
      set after [expr {max($after, [get_property $pin slew_max_rise])}]
    }
    puts $channel [format "%-64s %9d %9.1f %9.1f" $net_name [llength $pins] $slew $after]
  }
  close $channel
  return $count
}
