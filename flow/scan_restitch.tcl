# Scan chains stitched again by leaf of the clock tree, sourced by the tree stage once the tree is final
#
# The placement stage stitched the chains by location alone, so a shift connection often joined two leaves of
# the tree and needed hold buffers for their skew. Here the flops of each domain are taken leaf by leaf: the
# leaves in a serpentine over 10 um bands of their centres, the flops of a leaf in a serpentine of their own,
# and the list is cut into the same chains as before. A shift connection then stays under one leaf buffer
# except where a leaf or a chain ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Items {x y payload} in a serpentine over bands of the given height
proc serpentine {items band_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach item $items {
    lassign $item x y
    set band [expr {int($y / ($band_um * $dbu))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Clock source of a net, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* - HB* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Flops by domain and leaf net
array unset leaf_flops
set domain_leaves {clk_core {} clk_net {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {$domain ni {clk_core clk_net}} {
    stage_fail "scan flop [$inst getName] is clocked from '$domain'"
  }
  set leaf [[[$inst findITerm CLK] getNet] getName]
  if {![info exists leaf_flops($leaf)]} {
    dict lappend domain_leaves $domain $leaf
  }
  lassign [inst_center $inst] x y
  lappend leaf_flops($leaf) [list $x $y $inst]
}

# The net that a scan port's flop side uses, past the buffer that placement put at the port
proc port_side {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ ""} [$bterm getName]] ne $name} continue
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [[$driver getInst] findITerm A]
    }
    return $bterm
  }
  stage_fail "no port $name"
}

# Ends of the chains
# Each chain keeps the first and last flop that placement gave it, which lie near its scan ports. In a
# first version the chains ended wherever the leaf order did, and the wire from the last flop to its port
# broke the output budget of scan_out[8] and of the port register that the flop also drives.
set ends {}
# Repair may have buffered the wires from the ports, so the ends are found through buffers.
proc first_scan_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
  return ""
}

proc last_scan_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set ends {}
for {set chain 0} {$chain < 9} {incr chain} {
  set first [first_scan_flop [port_side "scan_in\[$chain\]"]]
  set last [last_scan_flop [[port_side "scan_out\[$chain\]"] getNet]]
  if {$first eq "" || $last eq ""} {
    stage_fail "scan chain $chain has no flop at its ends"
  }
  lappend ends [list $first $last]
}
set end_flops [dict create]
foreach pair $ends {
  dict set end_flops [[lindex $pair 0] getName] 1
  dict set end_flops [[lindex $pair 1] getName] 1
}

set chain 0
set crossings 0
foreach {domain count} {clk_core 8 clk_net 1} {
  set centres {}
  foreach leaf [dict get $domain_leaves $domain] {
    set sum_x 0
    set sum_y 0
    foreach flop $leaf_flops($leaf) {
      incr sum_x [lindex $flop 0]
      incr sum_y [lindex $flop 1]
    }
    set size [llength $leaf_flops($leaf)]
    lappend centres [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] $leaf]
  }
  set ordered {}
  foreach centre [serpentine $centres 10.0] {
    set leaf [lindex $centre 2]
    foreach flop [serpentine $leaf_flops($leaf) 2.7] {
      if {[dict exists $end_flops [[lindex $flop 2] getName]]} continue
      lappend ordered [list [lindex $flop 2] $leaf]
    }
  }
  set total [llength $ordered]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $ends $chain] first_flop last_flop
    set members [list [list $first_flop [[[$first_flop findITerm CLK] getNet] getName]]]
    lappend members {*}[lrange $ordered [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    lappend members [list $last_flop [[[$last_flop findITerm CLK] getNet] getName]]
    set previous [[$first_flop findITerm SI] getNet]
    set previous_leaf ""
    set position 0
    foreach member $members {
      incr position
      lassign $member inst leaf
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr crossings
      }
      set previous_leaf $leaf
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_leaf_$position"]
        $output connect $previous
      }
    }
    puts "scan chain $chain: $domain, [llength $members] flops"
    incr chain
  }
}

# Flop outputs that now drive nothing
set removed 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set iterm [lindex $iterms 0]
  if {[[$iterm getMTerm] getName] ne "QN" || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
  $iterm disconnect
  odb::dbNet_destroy $net
  incr removed
}
puts "scan chains stitched by leaf: $crossings shift connections join two leaves, $removed unused flop outputs freed"
