# Hold buffers of a home_buffer database by the kind of path they fix
#
#   CHECK_DB=build/flow/4_cts.odb CHECK_BEFORE=build/flow/4_2_cts_setup.odb THREADS=2 \
#     openroad -no_init -exit scripts/hold_buffer_classes.tcl
#
# A hold buffer is a cell that repair_timing named hold<n>, or an HB delay cell. With CHECK_BEFORE, only the
# ones missing from that earlier database count. The script fails when it finds none, or when it cannot
# trace one to a startpoint and an endpoint of a known kind.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/6_final.odb"}]
set before [expr {[info exists ::env(CHECK_BEFORE)] ? $::env(CHECK_BEFORE) : ""}]
set sample_size 10
set start_time [clock seconds]

proc stop {message} {
  puts stderr "hold_buffer_classes: ERROR: $message"
  exit 1
}

foreach file [list $database {*}$before] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}

# Instances of the earlier database
set earlier [dict create]
if {$before ne ""} {
  set before_db [odb::dbDatabase_create]
  odb::read_db $before_db $before
  foreach inst [[[$before_db getChip] getBlock] getInsts] {
    dict set earlier [$inst getName] 1
  }
  odb::dbDatabase_destroy $before_db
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

read_db $database
source flow/platform.tcl
set block [ord::get_db_block]

# Hold buffers
set hold_buffers [dict create]
set other_new [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$before ne "" && [dict exists $earlier $name]} continue
  if {[regexp {^hold[0-9]+$} $name] || [string match HB*xp67_ASAP7_* $master]} {
    if {![regexp {^(BUF|HB)} $master]} {
      stop "$name is a $master, not a buffer"
    }
    dict set hold_buffers $name $master
  } elseif {$before ne "" && [[$inst getMaster] getType] eq "CORE"} {
    dict incr other_new $master
  }
}
puts "database     $database"
puts "earlier      [expr {$before eq "" ? "none, hold buffers by name" : $before}]"
puts "hold buffers [dict size $hold_buffers]"
set masters [dict create]
dict for {name master} $hold_buffers {
  dict incr masters $master
}
dict for {master count} $masters {
  puts [format "  %-24s %6d" $master $count]
}
if {[dict size $other_new]} {
  puts "other new cells, not counted"
  dict for {master count} $other_new {
    puts [format "  %-24s %6d" $master $count]
  }
}
if {![dict size $hold_buffers]} {
  stop "no hold buffer in $database"
}

# Constraints and parasitics
# Hold repair runs with scan enable free, so the shift paths into the scan inputs are timed here too.
set ::hb_free_scan_enable 1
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
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    stop "report_parasitic_annotation gave no count"
  }
  return $count
}
if {$routed} {
  # extract_parasitics leaves the timer unannotated, so the parasitics go through a SPEF as in the routing stage.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] hold_buffer_classes_[pid].spef]
  set drivers [unannotated_drivers]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
  set unannotated [unannotated_drivers]
  if {$unannotated > 0.1 * $drivers} {
    stop "$unannotated of $drivers drivers have no parasitics after reading the SPEF"
  }
  set parasitics "extracted, $unannotated of $drivers drivers without parasitics"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}
puts "parasitics   $parasitics"

sta::worst_slack_cmd min
set scenes {fast slow}

# Cell kinds
proc is_register {cell} {
  regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $cell ref_name]
}
proc is_hold {pin} {
  expr {![$pin is_top_level_port] && [dict exists $::hold_buffers [get_name [$pin instance]]]}
}
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [get_property [$pin instance] ref_name]
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
    return register
  }
  if {[string match fakeram_* $master]} {
    return sram
  }
  if {[string match ICG* $master]} {
    return gate
  }
  return logic
}

proc net_pins {net} {
  set pins {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      return $pin
    }
  }
  stop "[get_full_name $cell] has no clock pin"
}

# Driver of a clock pin's net, the leaf buffer of a register
proc leaf_of {pin} {
  foreach other [net_pins [$pin net]] {
    if {[$other is_driver]} {
      return [get_full_name [expr {[$other is_top_level_port] ? $other : [$other instance]}]]
    }
  }
  return none
}

# Clock gate above a clock pin, through buffers and inverters, or "free"
proc gate_of {pin} {
  set net [$pin net]
  for {set depth 0} {$depth < 64} {incr depth} {
    set key [get_full_name $net]
    if {[dict exists $::gates $key]} {
      return [dict get $::gates $key]
    }
    set driver ""
    foreach other [net_pins $net] {
      if {[$other is_driver]} {
        set driver $other
      }
    }
    if {$driver eq "" || [$driver is_top_level_port]} break
    set cell [$driver instance]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      dict set ::gates [get_full_name $net] [get_full_name $cell]
      return [get_full_name $cell]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} break
    set net [[$cell find_pin A] net]
  }
  return free
}
set gates [dict create]

# Clock arrival of a pin in ps at each scene, midway between early and late, for the rising source edge
proc clock_arrival {pin} {
  set key [get_full_name $pin]
  if {[dict exists $::arrivals $key]} {
    return [dict get $::arrivals $key]
  }
  set early [dict create]
  set late [dict create]
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
      set arrival [expr {[$path arrival] * 1e12}]
      if {$side eq "min"} {
        if {![dict exists $early $scene] || $arrival < [dict get $early $scene]} {
          dict set early $scene $arrival
        }
      } elseif {![dict exists $late $scene] || $arrival > [dict get $late $scene]} {
        dict set late $scene $arrival
      }
    }
    $paths finish
  }
  set midway [dict create]
  foreach scene $::scenes {
    if {![dict exists $early $scene] || ![dict exists $late $scene]} {
      return ""
    }
    dict set midway $scene [expr {([dict get $early $scene] + [dict get $late $scene]) / 2.0}]
  }
  dict set ::arrivals $key $midway
  dict set ::early_arrivals $key $early
  return $midway
}
set arrivals [dict create]
set early_arrivals [dict create]

proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean register arrival of each clock, which the port budgets count from
set register_arrivals [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set cell [$pin instance]
  if {![is_register $cell]} continue
  set clocks [get_property $pin clocks]
  set arrival [clock_arrival $pin]
  if {[llength $clocks] != 1 || $arrival eq ""} continue
  dict for {scene time} $arrival {
    dict lappend register_arrivals [list [get_name [lindex $clocks 0]] $scene] $time
  }
}
set port_arrival [dict create]
dict for {key times} $register_arrivals {
  dict set port_arrival {*}$key [mean $times]
}

# Delay of a hold buffer in ps at a scene, the mean of rise and fall over its earliest arrivals
proc buffer_delay {name scene} {
  set cell [sta::find_instance $name]
  set delays {}
  foreach edge {rise fall} {
    set times {}
    foreach port {A Y} {
      set earliest ""
      set paths [[lindex [[$cell find_pin $port] vertices] 0] path_iterator $edge min]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [split [$path tag]] 1] ne $scene} continue
        set arrival [expr {[$path arrival] * 1e12}]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      }
      $paths finish
      lappend times $earliest
    }
    if {[lindex $times 0] ne "" && [lindex $times 1] ne ""} {
      lappend delays [expr {[lindex $times 1] - [lindex $times 0]}]
    }
  }
  if {![llength $delays]} {
    return 0.0
  }
  return [mean $delays]
}

# Worst hold path of an endpoint or through a pin
proc worst_path {option pin} {
  set ends [find_timing_paths $option $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {![$end is_check] && ![$end is_output_delay] && ![$end is_gated_clock]} continue
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc known_arrival {pin} {
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    stop "no clock arrival at [get_full_name $pin] in both scenes"
  }
  return $arrival
}

# The facts of a hold path that the classes need, as a dict
proc path_facts {end} {
  set path [$end path]
  lassign [lrange [split [$path tag]] 1 3] scene - clock
  set start [[$path start_path] pin]
  set endpoint [$end pin]
  set pins [$path pins]
  set index [lsearch -exact $pins $start]
  set data [lrange $pins 0 $index]
  set facts [dict create endpoint [get_full_name $endpoint] start [get_full_name $start] scene $scene \
    slack [expr {[$end slack] * 1e12}] end_kind [pin_kind $endpoint] start_kind [pin_kind $start] \
    end_pin [expr {[$endpoint is_top_level_port] ? "" : [get_property $endpoint lib_pin_name]}] \
    start_pin [expr {[$start is_top_level_port] ? "" : [get_property $start lib_pin_name]}]]

  # Hold buffers and other cells between start and end
  set buffers {}
  set through_logic 0
  foreach pin [lrange $data 1 end-1] {
    if {[$pin is_top_level_port] || ![$pin is_driver]} continue
    if {[is_hold $pin]} {
      lappend buffers [get_name [$pin instance]]
    } elseif {![regexp {^(BUF|HB)} [get_property [$pin instance] ref_name]]} {
      set through_logic 1
    }
  }
  dict set facts buffers $buffers
  dict set facts through_logic $through_logic

  # Launch and capture clock pins, registers and arrivals
  if {[$start is_top_level_port]} {
    dict set facts launch_arrival [dict get $::port_arrival $clock]
    set launch_early [dict get $::port_arrival $clock $scene]
    dict set facts launch_gate port
    dict set facts launch_leaf port
  } else {
    set launch_pin [lindex $pins [expr {$index + 1}]]
    if {$launch_pin eq "" || [get_property $launch_pin lib_pin_name] ni {CLK clk}} {
      stop "no launch clock pin before [get_full_name $start]"
    }
    dict set facts launch_arrival [known_arrival $launch_pin]
    set launch_early [dict get $::early_arrivals [get_full_name $launch_pin] $scene]
    dict set facts launch_gate [gate_of $launch_pin]
    dict set facts launch_leaf [leaf_of $launch_pin]
  }
  if {[$endpoint is_top_level_port]} {
    dict set facts capture_arrival [dict get $::port_arrival $clock]
    dict set facts capture_gate port
    dict set facts capture_leaf port
  } else {
    set capture_pin [clock_pin [$endpoint instance]]
    dict set facts capture_arrival [known_arrival $capture_pin]
    dict set facts capture_gate [gate_of $capture_pin]
    dict set facts capture_leaf [leaf_of $capture_pin]
  }
  dict set facts check [expr {([$end data_required_time] - [$end margin]) * 1e12 - $launch_early}]
  foreach scene $::scenes {
    dict set facts skew $scene [expr {[dict get $facts capture_arrival $scene] - [dict get $facts launch_arrival $scene]}]
  }
  return $facts
}

# Class of a hold path
proc path_class {facts} {
  set start_kind [dict get $facts start_kind]
  set end_kind [dict get $facts end_kind]
  if {$end_kind eq "register" && [dict get $facts end_pin] eq "SI" && $start_kind eq "register"
      && [dict get $facts start_pin] in {Q QN} && ![dict get $facts through_logic]} {
    return shift
  }
  if {$start_kind eq "port"} {
    return input_port
  }
  if {$end_kind eq "sram"} {
    return sram_input
  }
  if {$start_kind eq "sram"} {
    return sram_output
  }
  if {$end_kind eq "port"} {
    return output_port
  }
  if {$start_kind ni {register gate} || $end_kind ni {register gate}} {
    return ""
  }
  set launch_gated [expr {[dict get $facts launch_gate] ne "free"}]
  set capture_gated [expr {[dict get $facts capture_gate] ne "free"}]
  if {$launch_gated && $capture_gated} {
    return gated_both
  }
  if {$capture_gated} {
    return gated_capture
  }
  if {$launch_gated} {
    return gated_launch
  }
  return free
}

# Paths of the hold buffers
# A buffer whose chain of hold buffers goes from a startpoint straight to endpoints takes the worst path of
# those endpoints. Any other is timed through the last buffer of its single-load chain, which is slower.
set hold_paths [dict create]
set buffer_path [dict create]
set through_count 0
dict for {name master} $hold_buffers {
  set cell [sta::find_instance $name]
  set input [$cell find_pin A]
  set output [$cell find_pin Y]
  if {$input eq "NULL" || $output eq "NULL"} {
    stop "$name ($master) has no A or Y pin"
  }

  # Driver before the chain
  set driver ""
  set pin $input
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach other [net_pins [$pin net]] {
      if {[$other is_driver]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![is_hold $driver]} break
    set pin [[$driver instance] find_pin A]
  }
  set direct [expr {$driver ne "" && [pin_kind $driver] in {port register sram}}]

  # Loads after the chain, and the last buffer of its single-load part
  set loads {}
  set queue [list $output]
  set last $output
  set single 1
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set found {}
    foreach other [net_pins [$pin net]] {
      if {$other ne $pin && [$other is_load]} {
        lappend found $other
      }
    }
    if {[llength $found] != 1} {
      set single 0
    }
    foreach load $found {
      if {[is_hold $load]} {
        set next [[$load instance] find_pin Y]
        lappend queue $next
        if {$single} {
          set last $next
        }
      } else {
        set single 0
        lappend loads $load
        if {[pin_kind $load] ni {port register sram gate}} {
          set direct 0
        }
      }
    }
  }
  if {![llength $loads]} {
    stop "$name drives no load"
  }

  if {$direct} {
    set worst ""
    foreach load $loads {
      set key "to [get_full_name $load]"
      if {![dict exists $hold_paths $key]} {
        set end [worst_path -to $load]
        if {$end eq ""} {
          stop "no hold path ends at [get_full_name $load], which $name drives"
        }
        dict set hold_paths $key [path_facts $end]
      }
      if {$worst eq "" || [dict get $hold_paths $key slack] < [dict get $hold_paths $worst slack]} {
        set worst $key
      }
    }
    dict set buffer_path $name $worst
  } else {
    set key "through [get_full_name $last]"
    if {![dict exists $hold_paths $key]} {
      set end [worst_path -through $last]
      if {$end eq ""} {
        stop "no hold path runs through [get_full_name $last] after $name"
      }
      incr through_count
      dict set hold_paths $key [path_facts $end]
    }
    dict set buffer_path $name $key
  }
}
puts "paths        [dict size $hold_paths], $through_count of them timed through a buffer"

# Classes
set class_names {
  shift         "1  scan shift"
  gated_capture "2a capture gated"
  gated_launch  "2b launch gated"
  gated_both    "2c both gated"
  input_port    "3  from input port"
  sram_input    "4  into SRAM input"
  free          "5  free registers"
  sram_output   "6  from SRAM output"
  output_port   "7  into output port"
}
set class_buffers [dict create]
set class_endpoints [dict create]
set unclassified {}
dict for {name key} $buffer_path {
  set facts [dict get $hold_paths $key]
  set class [path_class $facts]
  set endpoint [dict get $facts endpoint]
  if {$class eq ""} {
    lappend unclassified "$name: [dict get $facts start_kind] [dict get $facts start] to [dict get $facts end_kind] $endpoint"
    continue
  }
  dict incr class_buffers $class
  if {![dict exists $class_endpoints $class $endpoint]
      || [dict get $facts slack] < [dict get $class_endpoints $class $endpoint slack]} {
    dict set class_endpoints $class $endpoint $facts
  }
}

# Buffer delays on the worst paths
set delays [dict create]
proc inserted_delay {facts} {
  set scene [dict get $facts scene]
  set total 0.0
  foreach name [dict get $facts buffers] {
    if {![dict exists $::delays $name $scene]} {
      dict set ::delays $name $scene [buffer_delay $name $scene]
    }
    set total [expr {$total + [dict get $::delays $name $scene]}]
  }
  return $total
}

puts ""
puts "skew_ff and skew_ss are the capture clock arrival less the launch arrival at each corner, each midway"
puts "between early and late, and a port counts from its clock's mean register arrival. The other columns are"
puts "those of each endpoint's worst hold path at its worst corner: check is the late capture arrival with the"
puts "clock uncertainty, less reconvergence pessimism and the early launch arrival, as the hold check sees it;"
puts "without is the slack less the delay of the path's hold buffers, and short counts the endpoints where that"
puts "is negative. at_ss counts the endpoints whose worst corner is the slow one. Means are in ps."
puts ""
puts [format "%-22s %8s %9s %9s %9s %9s %9s %9s %9s %9s %9s" class buffers endpoints skew_ff skew_ss check \
  slack buffer_ps without short at_ss]
set total_buffers 0
set total_endpoints 0
foreach {class label} $class_names {
  set buffers [expr {[dict exists $class_buffers $class] ? [dict get $class_buffers $class] : 0}]
  set endpoints [expr {[dict exists $class_endpoints $class] ? [dict keys [dict get $class_endpoints $class]] : {}}]
  incr total_buffers $buffers
  incr total_endpoints [llength $endpoints]
  if {![llength $endpoints]} {
    puts [format "%-22s %8d %9d" $label $buffers 0]
    continue
  }
  set skew_fast {}
  set skew_slow {}
  set checks {}
  set short 0
  set slacks {}
  set inserted {}
  set without {}
  set at_slow 0
  foreach endpoint $endpoints {
    set facts [dict get $class_endpoints $class $endpoint]
    lappend skew_fast [dict get $facts skew fast]
    lappend skew_slow [dict get $facts skew slow]
    lappend checks [dict get $facts check]
    lappend slacks [dict get $facts slack]
    set delay [inserted_delay $facts]
    lappend inserted $delay
    lappend without [expr {[dict get $facts slack] - $delay}]
    if {[lindex $without end] < 0} {
      incr short
    }
    if {[dict get $facts scene] eq "slow"} {
      incr at_slow
    }
  }
  puts [format "%-22s %8d %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9d %9d" $label $buffers [llength $endpoints] \
    [mean $skew_fast] [mean $skew_slow] [mean $checks] [mean $slacks] [mean $inserted] [mean $without] $short \
    $at_slow]
}
puts [format "%-22s %8d %9d" total $total_buffers $total_endpoints]

# Scan chain connections
# Every connection from a scan flop's output to the next flop's SI through buffers, whether or not it holds a
# hold buffer, so that the buffered ones can be set against the chain as a whole.
puts ""
set connections [dict create]
foreach cell [get_cells -filter "ref_name=~SDF*"] {
  set si [$cell find_pin SI]
  if {$si eq "NULL" || [$si net] eq "NULL"} continue
  set pin $si
  set buffered 0
  set driver ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach other [net_pins [$pin net]] {
      if {[$other is_driver]} {
        set driver $other
      }
    }
    if {$driver eq "" || [$driver is_top_level_port]} break
    set master [get_property [$driver instance] ref_name]
    if {![regexp {^(BUF|HB)} $master]} break
    if {[is_hold $driver]} {
      set buffered 1
    }
    set pin [[$driver instance] find_pin A]
  }
  if {$driver eq "" || [pin_kind $driver] ne "register"} continue
  set same [expr {[leaf_of [clock_pin [$driver instance]]] eq [leaf_of [clock_pin $cell]]}]
  dict incr connections [list $buffered $same]
}
proc connection_count {buffered same} {
  expr {[dict exists $::connections [list $buffered $same]] ? [dict get $::connections [list $buffered $same]] : 0}
}
puts [format "%-34s %9s %9s" "scan chain connections" "same leaf" "other leaf"]
puts [format "%-34s %9d %9d" "with a hold buffer" [connection_count 1 1] [connection_count 1 0]]
puts [format "%-34s %9d %9d" "without" [connection_count 0 1] [connection_count 0 0]]

# Shift endpoints by leaf
set shift_endpoints [expr {[dict exists $class_endpoints shift] ? [lsort [dict keys [dict get $class_endpoints shift]]] : {}}]
set by_leaf [dict create same {} other {}]
foreach endpoint $shift_endpoints {
  set facts [dict get $class_endpoints shift $endpoint]
  set group [expr {[dict get $facts launch_leaf] eq [dict get $facts capture_leaf] ? "same" : "other"}]
  dict lappend by_leaf $group $endpoint
}
puts ""
puts [format "%-34s %9s %9s %9s %9s %9s %9s %9s" "shift endpoints" endpoints skew_ff check slack buffer_ps without \
  short]
foreach group {same other} {
  set endpoints [dict get $by_leaf $group]
  if {![llength $endpoints]} {
    puts [format "%-34s %9d" "$group leaf" 0]
    continue
  }
  set skews {}
  set checks {}
  set slacks {}
  set inserted {}
  set without {}
  set short 0
  foreach endpoint $endpoints {
    set facts [dict get $class_endpoints shift $endpoint]
    lappend skews [dict get $facts skew fast]
    lappend checks [dict get $facts check]
    lappend slacks [dict get $facts slack]
    lappend inserted [inserted_delay $facts]
    lappend without [expr {[lindex $slacks end] - [lindex $inserted end]}]
    if {[lindex $without end] < 0} {
      incr short
    }
  }
  puts [format "%-34s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9d" "$group leaf" [llength $endpoints] [mean $skews] \
    [mean $checks] [mean $slacks] [mean $inserted] [mean $without] $short]
}

# Sample of shift connections at the fast corner, spread over each group
puts ""
puts [format "%-56s %-56s %9s %9s %9s  %s" launch capture launch_ff capture_ff skew_ff "leaf, launch / capture"]
foreach group {same other} {
  set endpoints [dict get $by_leaf $group]
  set count [llength $endpoints]
  set step [expr {max(1, $count / ($sample_size / 2))}]
  for {set index 0} {$index < $count && $index / $step < $sample_size / 2} {incr index $step} {
    set facts [dict get $class_endpoints shift [lindex $endpoints $index]]
    set leaves [dict get $facts launch_leaf]
    if {$group eq "other"} {
      append leaves " / [dict get $facts capture_leaf]"
    }
    puts [format "%-56s %-56s %9.1f %9.1f %9.1f  %s" [dict get $facts start] [dict get $facts endpoint] \
      [dict get $facts launch_arrival fast] [dict get $facts capture_arrival fast] [dict get $facts skew fast] $leaves]
  }
}

puts ""
puts "run time     [expr {[clock seconds] - $start_time}] s"
if {[llength $unclassified]} {
  foreach line [lrange $unclassified 0 19] {
    puts "unclassified $line"
  }
  stop "[llength $unclassified] hold buffers fit no class"
}
puts "hold_buffer_classes: [dict size $hold_buffers] hold buffers classified"
