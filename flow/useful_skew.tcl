# Useful skew, sourced by the route stage with the global routes and by the ECO stage on the routed database
#
# A register whose setup slack at the slow corner is under the target, and whose own outgoing paths have
# slack to give, gets its clock later by a buffer in front of its clock pin. Where its outgoing paths have
# too little, the register at the end of its worst outgoing path is delayed instead, if that one can give.
# Each round moves a register by one buffer and times the design again; a register takes at most three.
# Registers on port paths keep their clock, since sign-off holds them to the mean arrival (port skew), and so
# do clock gates and macros.
#
# The cause that this serves (run S5's base): the midpoint filter's second stage holds about 910 ps of logic
# against the 937.5 ps period, while the stage after it, from centre_offset to the tuple output, has 245 to
# 335 ps to spare. Clocking the stage's end later moves the boundary in time instead of in the RTL.

proc skew_slack {args} {
  set paths [find_timing_paths -path_delay max -scenes slow {*}$args]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc skew_instance_of {pin_name} {
  regsub {/[^/]+$} $pin_name {} name
  return $name
}

proc skew_db_inst {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    return NULL
  }
  return [sta::sta_to_db_inst $cell]
}

proc skew_is_register {name} {
  set inst [skew_db_inst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(SDF|DFF)} $master] && [$inst findITerm CLK] ne "NULL"}]
}

# A register is on a port path when an input port reaches its data pin or it reaches an output port. The
# scan ports are left out: sign-off's functional mode holds scan_en and test_mode, and a scan input reaches
# only the first register of its chain through the SI pin, which shift mode times apart.
proc skew_on_port_path {name} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_en|test_mode|scan_in)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set cell [get_cells $name]
  if {[llength [find_timing_paths -from $inputs -to $cell -path_delay max]]} {
    return 1
  }
  return [expr {[llength [find_timing_paths -from $cell -to [all_outputs] -path_delay max]] > 0}]
}

# One buffer in front of the register's clock pin, at the register, legalized by insert_buffer. The resizer
# then gives both nets estimated parasitics. insert_buffer legalizes with the detailed placer, which stopped
# this OpenROAD with a floating-point exception (Opendp::pointOffMacro) before that placer had run in the
# session, so useful_skew first runs it with every cell locked. A buffer made in the database instead left
# the extracted parasitics of the leaf net on a pin that had left it, and repair_design then crashed.
proc skew_delay {name buffer_cell} {
  set inst [skew_db_inst $name]
  lassign [$inst getLocation] x y
  set dbu [$::block getDbUnitsPerMicron]
  incr ::skew_count
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name/CLK] -buffer_name skew_buffer_$::skew_count \
    -net_name skew_clock_$::skew_count -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  dict incr ::skew_buffers $name
}

# target: slack in ps that each endpoint and each delayed register's outgoing paths are to keep; step: the
# expected delay of one buffer at the slow corner, in ps.
proc useful_skew {target step buffer_cell report} {
  set ::skew_count 0
  set ::skew_buffers [dict create]
  set port_registers [dict create]
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set channel [open $report w]
  puts $channel "useful skew: endpoints under $target ps at the slow corner, one $buffer_cell a round"
  for {set round 1} {$round <= 3} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $target] {
      lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set moved {}
    foreach endpoint $endpoints {
      lassign $endpoint pin slack
      set name [skew_instance_of $pin]
      if {![skew_is_register $name]} {
        puts $channel [format "round %d  %-64s %7.1f ps  kept: not a register" $round $pin $slack]
        continue
      }
      if {![dict exists $port_registers $name]} {
        dict set port_registers $name [skew_on_port_path $name]
      }
      if {[dict get $port_registers $name]} {
        puts $channel [format "round %d  %-64s %7.1f ps  kept: on a port path" $round $pin $slack]
        continue
      }
      lassign [skew_slack -from [get_cells $name]] out out_end
      set choice ""
      if {$out eq "" || $out - $step >= $target} {
        set choice $name
      } else {
        set blocker [skew_instance_of $out_end]
        if {[skew_is_register $blocker]} {
          if {![dict exists $port_registers $blocker]} {
            dict set port_registers $blocker [skew_on_port_path $blocker]
          }
          lassign [skew_slack -from [get_cells $blocker]] blocker_out
          if {![dict get $port_registers $blocker] && ($blocker_out eq "" || $blocker_out - $step >= $target)} {
            set choice $blocker
          }
        }
      }
      if {$choice eq ""} {
        puts $channel [format "round %d  %-64s %7.1f ps  kept: outgoing %.1f ps at %s" $round $pin $slack $out $out_end]
        continue
      }
      if {$choice in $moved || ([dict exists $::skew_buffers $choice] && [dict get $::skew_buffers $choice] >= 3)} {
        continue
      }
      skew_delay $choice $buffer_cell
      lappend moved $choice
      puts $channel [format "round %d  %-64s %7.1f ps  delayed %s (outgoing %.1f ps)" $round $pin $slack $choice $out]
    }
    if {![llength $moved]} {
      break
    }
  }
  set total 0
  dict for {name count} $::skew_buffers {
    puts $channel [format "delayed %-60s by %d buffer(s)" $name $count]
    incr total $count
  }
  close $channel
  return [list [dict size $::skew_buffers] $total]
}
