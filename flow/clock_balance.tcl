# Clock gate and SRAM branch taps, chosen by arrival at the slow and fast corners
#
# Sourced by the tree stage with both corners loaded. A pin's path iterator then gives one arrival a corner,
# the slow one the larger.

proc arrival_pair {pin} {
  # Arrivals are searched only once timing is asked for after a change.
  sta::worst_slack_cmd max
  set arrivals {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    lappend arrivals [expr {[[$paths next] arrival] * 1e12}]
  }
  $paths finish
  if {![llength $arrivals]} {
    stage_fail "no clock arrival at [get_full_name $pin]"
  }
  list [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals]
}

proc pair_mean {pairs} {
  set slow 0.0
  set fast 0.0
  foreach pair $pairs {
    set slow [expr {$slow + [lindex $pair 0]}]
    set fast [expr {$fast + [lindex $pair 1]}]
  }
  set count [llength $pairs]
  list [expr {$slow / $count}] [expr {$fast / $count}]
}

proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  stage_fail "[get_full_name $cell] has no pin $name"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Walk a clock net down through buffers and inverters. Returns a dict with the tree's nets (each
# {net x y leaf} at its driver, leaf set where the net drives registers), the register clock pins and the
# clock gates that it reaches. The nets of the SRAM branches and of the clock gates' tap buffers are walked
# through but are no taps.
proc clock_tree_walk {root} {
  set nets {}
  set registers {}
  set gates {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $load] ref_name]]} {
        set leaf 1
        break
      }
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver ne "" && ![regexp {^(sram_clock|clock_gate_tap)_} [get_full_name $net]]} {
      lassign [inst_center [sta::sta_to_db_inst [get_cells -of_objects $driver]]] x y
      lappend nets [list $net $x $y $leaf]
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend registers $load
      } elseif {[string match ICG* $master]} {
        lappend gates $cell
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        if {$next ni {"" NULL}} {
          lappend queue $next
        }
      }
    }
  }
  dict create nets $nets registers $registers gates $gates
}

proc move_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [sta::sta_to_db_net $net]
}

# Tree net within reach of a point whose predicted arrival pair is nearest the wanted one, cost being the
# larger of the two corners' errors. Leaf nets are passed over, since a gate on a leaf makes that leaf's
# registers late, and a net that already took a gate in this pass counts 4 ps worse for each: the gate's
# tap buffer loads it with one input pin.
proc best_tap {nodes arrivals wanted offset x y reach taken} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach node $nodes {
    lassign $node net node_x node_y leaf
    if {$leaf} continue
    if {(abs($node_x - $x) + abs($node_y - $y)) / double($dbu) > $reach} continue
    lassign [dict get $arrivals $net] slow fast
    set cost [expr {max(abs($slow + [lindex $offset 0] - [lindex $wanted 0]), \
                        abs($fast + [lindex $offset 1] - [lindex $wanted 1]))}]
    if {[dict exists $taken $net]} {
      set cost [expr {$cost + 4.0 * [dict get $taken $net]}]
    }
    if {$best eq "" || $cost < $best} {
      set best $cost
      set chosen $net
    }
  }
  if {$best eq ""} {
    return ""
  }
  list $chosen $best
}

proc net_arrivals {nodes} {
  set arrivals [dict create]
  foreach node $nodes {
    set net [lindex $node 0]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    dict set arrivals $net [arrival_pair $driver]
  }
  return $arrivals
}

# Buffers left without loads by a move, and the nets they drove, are removed up the tree.
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      # The tree builder's dummy loads drive no net and stay.
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL" && [$input getSigType] ne "CLOCK"} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
  return $removed
}

# Clock gates
# Each gate is moved to the tree net that brings the mean arrival of its registers to that of the free
# registers of its clock at both corners. A gate hangs on its tap through a buffer of its own, placed at the
# tap's driver, so that the tap carries one input pin and not the wire to the gate: in run S3, where the
# gates hung on their taps directly, those wires made the free registers below the taps later and the gated
# groups came -82 to +22 ps from them (record C4). The first pass takes the buffer and its wire as free, the
# later ones use the offset that the one before measured. That offset holds only for the same distance, so a
# gate can do worse in a later pass: each gate ends on the tap of the pass that brought its registers nearest
# the free registers, the larger of the two corners' errors.
proc balance_gates {clock reach report} {
  set block [ord::get_db_block]
  set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set walk [clock_tree_walk [get_nets $clock]]
  set nodes [dict get $walk nets]
  set target [pair_mean [lmap pin [dict get $walk registers] {arrival_pair $pin}]]
  set gates [dict get $walk gates]
  set offsets [dict create]
  set tap_buffers [dict create]
  set best [dict create]
  foreach pass {1 2 3} {
    set arrivals [net_arrivals $nodes]
    set moves {}
    set taken [dict create]
    foreach gate $gates {
      set clock_pin [cell_pin $gate CLK]
      set gate_arrival [arrival_pair $clock_pin]
      set below [clock_tree_walk [get_nets -of_objects [cell_pin $gate GCLK]]]
      set registers [pair_mean [lmap pin [dict get $below registers] {arrival_pair $pin}]]
      set wanted [list [expr {[lindex $target 0] - [lindex $registers 0] + [lindex $gate_arrival 0]}] \
                       [expr {[lindex $target 1] - [lindex $registers 1] + [lindex $gate_arrival 1]}]]
      set current [get_nets -of_objects $clock_pin]
      if {[dict exists $offsets $gate]} {
        set offset [dict get $offsets $gate]
      } else {
        set offset {0.0 0.0}
      }
      lassign [inst_center [sta::sta_to_db_inst $gate]] x y
      set choice [best_tap $nodes $arrivals $wanted $offset $x $y $reach $taken]
      if {$choice eq ""} continue
      dict incr taken [lindex $choice 0]
      lappend moves [list $gate [lindex $choice 0] $registers]
    }
    foreach move $moves {
      lassign $move gate net before
      if {![dict exists $best $gate]} {
        dict set best $gate [list [error_pair $before $target] "" $before]
      }
      if {![dict exists $tap_buffers $gate]} {
        set name clock_gate_tap_${clock}_[dict size $tap_buffers]
        set buffer [odb::dbInst_create $block $tap_master $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        $buffer_net setSigType CLOCK
        [$buffer findITerm Y] connect $buffer_net
        set gate_clock [[sta::sta_to_db_inst $gate] findITerm CLK]
        $gate_clock disconnect
        $gate_clock connect $buffer_net
        dict set tap_buffers $gate $buffer
      }
      hang_tap_buffer [dict get $tap_buffers $gate] $net $nodes
    }
    estimate_parasitics -placement
    foreach move $moves {
      lassign $move gate net
      set tap_arrival [dict get $arrivals $net]
      set gate_arrival [arrival_pair [cell_pin $gate CLK]]
      dict set offsets $gate [list [expr {[lindex $gate_arrival 0] - [lindex $tap_arrival 0]}] \
                                   [expr {[lindex $gate_arrival 1] - [lindex $tap_arrival 1]}]]
      set after [gated_mean $gate]
      set error [error_pair $after $target]
      if {$error < [lindex [dict get $best $gate] 0]} {
        dict set best $gate [list $error $net [lindex [dict get $best $gate] 2]]
      }
    }
  }

  # Each gate back to its best tap, and the report
  set restored 0
  dict for {gate entry} $best {
    lassign $entry error net
    # A gate that no pass brought nearer than the tree builder's place stays on the last pass's tap.
    if {$net eq ""} continue
    set buffer [dict get $tap_buffers $gate]
    if {[[[$buffer findITerm A] getNet] getName] ne [get_full_name $net]} {
      hang_tap_buffer $buffer $net $nodes
      incr restored
    }
  }
  estimate_parasitics -placement
  set rows {}
  dict for {gate entry} $best {
    lassign $entry error net before
    set after [gated_mean $gate]
    set tap [[[[dict get $tap_buffers $gate] findITerm A] getNet] getName]
    lappend rows [format "%-62s %8.1f %8.1f %8.1f %8.1f  %s" [get_full_name $gate] \
      [expr {[lindex $before 0] - [lindex $target 0]}] [expr {[lindex $before 1] - [lindex $target 1]}] \
      [expr {[lindex $after 0] - [lindex $target 0]}] [expr {[lindex $after 1] - [lindex $target 1]}] $tap]
  }
  set channel [open $report a]
  puts $channel [format "%s: free registers at %.1f ps (slow) and %.1f ps (fast); %d gates moved, %d back to an earlier pass's tap" \
    $clock {*}$target [dict size $best] $restored]
  puts $channel [format "%-62s %8s %8s %8s %8s  %s" gate slow_was fast_was slow fast tap]
  puts $channel [join $rows \n]
  close $channel
}

# Mean clock arrival pair of the registers behind a gate, and the larger of its two corners' errors
proc gated_mean {gate} {
  set below [clock_tree_walk [get_nets -of_objects [cell_pin $gate GCLK]]]
  pair_mean [lmap pin [dict get $below registers] {arrival_pair $pin}]
}

proc error_pair {pair target} {
  expr {max(abs([lindex $pair 0] - [lindex $target 0]), abs([lindex $pair 1] - [lindex $target 1]))}
}

# A gate's tap buffer onto a tree net, placed at the net's driver
proc hang_tap_buffer {buffer net nodes} {
  move_pin [$buffer findITerm A] $net
  foreach node $nodes {
    if {[lindex $node 0] eq $net} {
      $buffer setLocation [lindex $node 1] [lindex $node 2]
      $buffer setPlacementStatus PLACED
      return
    }
  }
  stage_fail "[get_full_name $net] is no tap of the tree"
}

# Clock nets with slow sinks
# A leaf net whose sinks see more slew than the limit at the slow corner gets a copy of its buffer, fed from
# the same net, and the sinks are split between the two by place across the longer side of their box. The
# sinks keep their depth in the tree, so the balance is kept.
proc split_slow_clock_nets {limit rounds} {
  set block [ord::get_db_block]
  set split 0
  for {set round 0} {$round < $rounds} {incr round} {
    sta::worst_slack_cmd max
    set slow_nets [dict create]
    set pins [sta::all_registers -clock_pins]
    foreach gate [get_cells -hierarchical -filter "ref_name=~ICG*"] {
      lappend pins [cell_pin $gate CLK]
    }
    foreach pin $pins {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $limit} continue
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {$driver eq ""} continue
      if {![regexp {^BUF} [get_property [get_cells -of_objects $driver] ref_name]]} continue
      dict set slow_nets [get_full_name $net] $net
    }
    if {![dict size $slow_nets]} break
    dict for {name net} $slow_nets {
      set db_net [sta::sta_to_db_net $net]
      set driver [$db_net getFirstOutput]
      set buffer [$driver getInst]
      set sinks {}
      foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [inst_center [$iterm getInst]] x y
        lappend sinks [list $iterm $x $y]
      }
      if {[llength $sinks] < 4} continue
      set xs [lmap sink $sinks {lindex $sink 1}]
      set ys [lmap sink $sinks {lindex $sink 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -integer -index $axis $sinks]
      set half [expr {[llength $sorted] / 2}]
      set first [lrange $sorted 0 [expr {$half - 1}]]
      set second [lrange $sorted $half end]
      set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split$round"]
      set copy_net [odb::dbNet_create $block "[$db_net getName]_split$round"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$buffer findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach sink $second {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      foreach {group inst} [list $first $buffer $second $copy] {
        set sum_x 0
        set sum_y 0
        foreach sink $group {
          incr sum_x [lindex $sink 1]
          incr sum_y [lindex $sink 2]
        }
        $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $inst setPlacementStatus PLACED
      }
      incr split
    }
    estimate_parasitics -placement
  }
  return $split
}
