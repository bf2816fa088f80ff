# Hand-off views: each Liberty read afresh with its pins and arcs, the LEF's pins, the headers of the GDS,
# SPEF and SDC, and the block timed through both models, whose clock-to-output must differ between the corners

set views_dir $::env(VIEWS_DIR)
set top $::env(TOP)
set libs [dict create slow $views_dir/${top}_slow.lib fast $views_dir/${top}_fast.lib]
if {[info exists ::env(CHECK_FAST_LIB)]} {
  dict set libs fast $::env(CHECK_FAST_LIB)
}
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc finish {} {
  if {$::failures} {
    puts "check_views: $::failures failures"
    exit 1
  }
  puts "check_views: PASS"
  exit 0
}

foreach view [list $top.gds $top.lef $top.v ${top}_slow.spef ${top}_fast.spef ${top}_func.sdc ${top}_shift.sdc] {
  if {![file exists $views_dir/$view] || [file size $views_dir/$view] == 0} {
    fail "$views_dir/$view is missing or empty"
  }
}
dict for {corner path} $libs {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}
if {$failures} {
  finish
}

# Headers
set channel [open $views_dir/$top.gds rb]
binary scan [read $channel 4] H8 record
close $channel
if {$record ne "00060002"} {
  fail "$views_dir/$top.gds does not begin with a GDSII header record"
}
foreach corner {slow fast} {
  set channel [open $views_dir/${top}_$corner.spef]
  set header [read $channel 2000]
  close $channel
  if {[string first "*DESIGN \"$top\"" $header] < 0} {
    fail "${top}_$corner.spef does not name the design $top"
  }
}
foreach mode {func shift} {
  set sdc [read_file $views_dir/${top}_$mode.sdc]
  foreach clock {clk_core clk_net} {
    if {![regexp "create_clock -name $clock " $sdc]} {
      fail "${top}_$mode.sdc creates no clock $clock"
    }
  }
}

# Ports of the netlist, bit by bit
set netlist [read_file $views_dir/$top.v]
if {![regexp "module $top\\s*\\(" $netlist]} {
  fail "$views_dir/$top.v has no module $top"
}
set ports {}
foreach {match direction high low name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;} $netlist] {
  if {$high eq ""} {
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
set outputs [lsort [dict keys [dict filter $ports value output]]]
puts "netlist: [dict size $ports] port bits, [llength $outputs] outputs"

proc missing_ports {names} {
  set present [dict create]
  foreach name $names {
    dict set present $name 1
  }
  set missing {}
  foreach port [dict keys $::ports] {
    if {![dict exists $present $port]} {
      lappend missing $port
    }
  }
  return $missing
}

# LEF abstract
# Every port of the netlist is a pin, with the supply pins beside them.
set lef [read_file $views_dir/$top.lef]
set macro [string first "MACRO $top\n" $lef]
if {$macro < 0 || ![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [string range $lef $macro end] -> width height]} {
  fail "$views_dir/$top.lef has no MACRO $top with a SIZE"
} else {
  set pins [lmap {match name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $lef] {set name}]
  set missing [missing_ports $pins]
  puts "lef: $top $width x $height um, [llength $pins] pins"
  if {[llength $missing]} {
    fail "[llength $missing] ports have no pin in the LEF, first [lindex $missing 0]"
  }
  foreach supply {VDD VSS} {
    if {$supply ni $pins} {
      fail "the LEF has no pin $supply"
    }
  }
}

# Liberty models
# Read afresh, one a corner. The model must have every port, clock-to-output arcs on the outputs and
# setup and hold checks on the inputs.
define_corners slow fast
dict for {corner path} $libs {
  if {[catch {read_liberty -corner $corner $path} message]} {
    fail "$path does not read: $message"
  }
}
if {$failures} {
  finish
}
dict for {corner path} $libs {
  set cell ""
  foreach library [get_libs *] {
    if {[get_property $library filename] eq $path} {
      set cell [$library find_liberty_cell $top]
    }
  }
  if {$cell in {"" NULL}} {
    fail "$path has no cell $top"
    continue
  }
  set model_pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend model_pins [[$members next] name]
      }
      $members finish
    } else {
      lappend model_pins [$port name]
    }
  }
  $iterator finish
  set missing [missing_ports $model_pins]
  if {[llength $missing]} {
    fail "$corner model lacks [llength $missing] ports, first [lindex $missing 0]"
  }
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
  }
  puts "$corner model [file tail $path]: [llength $model_pins] pins, arcs [lsort -stride 2 $roles]"
  foreach role {"Reg Clk to Q" setup hold} {
    if {![dict exists $roles $role]} {
      fail "$corner model has no $role arcs"
    }
  }
}

# The block through both models
# A wrapper instantiates the block, whose clock-to-output must be shorter at the fast corner on every
# clocked output, as it is not when both corners were loaded while the models were written.
set names {}
set declarations {}
set connections {}
foreach {match direction high low name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;} $netlist] {
  lappend names $name
  append declarations "  $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;\n"
  lappend connections ".$name\($name\)"
}
file mkdir $views_dir/work
set channel [open $views_dir/work/check_wrapper.v w]
puts $channel "module ${top}_views ([join $names {, }]);"
puts -nonewline $channel $declarations
puts $channel "  $top block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $views_dir/work/check_wrapper.v
link_design ${top}_views

create_clock -name clk_core -period 937.5 [get_ports clk_core]
create_clock -name clk_net -period 800 [get_ports clk_net]
# With ideal clocks the timer takes the model's insertion delay out of its arcs.
set_propagated_clock [all_clocks]
set_load 4 [all_outputs]
set_input_delay -clock clk_core 0 [get_ports term_valid]

# Latest arrival at a pin in ps, by corner
proc arrivals {pin} {
  set found {}
  set paths [[lindex [[sta::get_port_pin [get_ports $pin]] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $corner] || $arrival > [dict get $found $corner]} {
      dict set found $corner $arrival
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set clocked 0
set same {}
foreach output $outputs {
  set times [arrivals $output]
  if {![dict exists $times slow] || ![dict exists $times fast]} continue
  incr clocked
  if {[dict get $times fast] >= [dict get $times slow]} {
    lappend same $output
  }
  if {$output eq "tuple_valid"} {
    puts [format "clock-to-output of tuple_valid at 4 fF: slow %.1f ps, fast %.1f ps" \
      [dict get $times slow] [dict get $times fast]]
  }
}
puts "$clocked clocked outputs"
if {$clocked == 0} {
  fail "no output has a clock-to-output arc at both corners"
}
if {[llength $same]} {
  fail "[llength $same] of $clocked outputs have no shorter fast clock-to-output, first [lindex $same 0]"
}

# Setup of term_valid, from its slack with no input delay and no uncertainty
foreach corner {slow fast} {
  set slack [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]
  puts [format "setup of term_valid at %s: %.1f ps (slack %.1f ps in 937.5 ps)" $corner [expr {937.5 - $slack}] $slack]
}

finish
