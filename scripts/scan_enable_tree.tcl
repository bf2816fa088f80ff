# Depth of the scan enable tree of a home_buffer database
#
#   CHECK_DB=build/flow/3_place.odb openroad -no_init -exit scripts/scan_enable_tree.tcl
#
# Every SE pin must be reached from the scan_en port through buffers and an even number of inverters, and at
# most CHECK_DEPTH of them (4). With CHECK_TAMPER=pins one SE pin is first moved behind a chain of buffers
# one longer than the limit and another is cut off from the tree, and the check must fail on both.

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/3_place.odb"}]
set depth_limit [expr {[info exists ::env(CHECK_DEPTH)] ? $::env(CHECK_DEPTH) : 4}]
set tamper [expr {[info exists ::env(CHECK_TAMPER)] ? $::env(CHECK_TAMPER) : ""}]

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc stop {message} {
  puts stderr "scan_enable_tree: ERROR: $message"
  exit 1
}

if {![file exists $database]} {
  stop "$database is missing"
}
if {![string is integer -strict $depth_limit] || $depth_limit < 1} {
  stop "CHECK_DEPTH must be a positive integer, not $depth_limit"
}
set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  stop "no scan_en port with a net in $database"
}

# SE pins
set scan_enable_pins [dict create]
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} continue
  dict set scan_enable_pins [$pin getName] 0
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  } else {
    incr flops
  }
}
if {![dict size $scan_enable_pins]} {
  stop "no SE pin in $database"
}

# Tamper
# The first SE pin in name order goes behind depth_limit + 1 buffers fed from the port's net, and the second
# is left unconnected.
if {$tamper eq "pins"} {
  set names [lsort [dict keys $scan_enable_pins]]
  set master [$db findMaster BUFx2_ASAP7_75t_R]
  if {[llength $names] < 2 || $master eq "NULL"} {
    stop "nothing to tamper with"
  }
  set net [$port getNet]
  for {set index 0} {$index <= $depth_limit} {incr index} {
    set buffer [odb::dbInst_create $block $master scan_enable_tamper_$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_enable_tamper_$index]
    [$buffer findITerm Y] connect $net
  }
  set deep [$block findITerm [lindex $names 0]]
  $deep disconnect
  $deep connect $net
  [$block findITerm [lindex $names 1]] disconnect
  puts "tamper: [lindex $names 0] behind [expr {$depth_limit + 1}] buffers, [lindex $names 1] cut off"
} elseif {$tamper ne ""} {
  stop "unknown CHECK_TAMPER $tamper"
}

# Walk from the port
# Each net is visited once with its count of buffers and inverters from the port and the inverters among them.
set buffers_at [dict create]
set pins_at [dict create]
set inverters 0
set other {}
set inverted {}
set deepest ""
set visited [dict create]
set queue [list [list [$port getNet] 0 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth inversions
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      dict incr buffers_at [expr {$depth + 1}]
      set odd [string match INV* $master]
      incr inverters $odd
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}] [expr {$inversions + $odd}]]
        }
      }
    } elseif {[dict exists $scan_enable_pins [$pin getName]]} {
      dict set scan_enable_pins [$pin getName] [expr {$depth > 0 ? $depth : -1}]
      dict incr pins_at $depth
      if {$inversions % 2} {
        lappend inverted [$pin getName]
      }
      if {$deepest eq "" || $depth > [lindex $deepest 0]} {
        set deepest [list $depth [$pin getName]]
      }
    } else {
      lappend other [$pin getName]
    }
  }
}

puts "database  $database"
puts "SE pins   [dict size $scan_enable_pins] ($flops scan flops, $gates clock gates)"
puts "tree      [tcl::mathop::+ 0 {*}[dict values $buffers_at]] buffers and inverters below the port,\
  $inverters of them inverters"
puts [format "%-8s %8s %8s" depth buffers "SE pins"]
set levels [lsort -integer -unique [concat [dict keys $buffers_at] [dict keys $pins_at]]]
foreach depth $levels {
  puts [format "%-8d %8d %8d" $depth [expr {[dict exists $buffers_at $depth] ? [dict get $buffers_at $depth] : 0}] \
    [expr {[dict exists $pins_at $depth] ? [dict get $pins_at $depth] : 0}]]
}

# Verdict
set missing {}
set too_deep 0
dict for {name depth} $scan_enable_pins {
  if {$depth == 0} {
    lappend missing $name
  } elseif {$depth > $depth_limit} {
    incr too_deep
  }
}
if {$deepest ne ""} {
  puts "deepest   [lindex $deepest 0] buffers, [lindex $deepest 1]"
}
if {$too_deep} {
  fail "$too_deep SE pins more than $depth_limit buffers from scan_en (deepest [lindex $deepest 0], [lindex $deepest 1])"
}
if {[dict exists $pins_at 0]} {
  fail "[dict get $pins_at 0] SE pins on the port's own net, with no buffer"
}
if {[llength $missing]} {
  fail "[llength $missing] SE pins not reached from scan_en (first [lindex [lsort $missing] 0])"
}
if {[llength $inverted]} {
  fail "[llength $inverted] SE pins behind an odd number of inverters (first [lindex [lsort $inverted] 0])"
}
if {[llength $other]} {
  fail "scan_en reaches [llength $other] pins that are not SE pins (first [lindex [lsort $other] 0])"
}
if {$failures} {
  puts "scan_enable_tree: $failures checks failed"
  exit 1
}
puts "scan_enable_tree: every SE pin is 1 to $depth_limit buffers from scan_en"
