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
      lappend ordered [list [lindex $flop 2] $leaf]
    }
  }
  set total [llength $ordered]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set previous [port_side "scan_in\[$chain\]"]
    set previous_leaf ""
    for {set k $first} {$k <= $last} {incr k} {
      lassign [lindex $ordered $k] inst leaf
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
        set previous [odb::dbNet_create $block "scan_chain${chain}_leaf_$k"]
        $output connect $previous
      }
    }
    set sink [port_side "scan_out\[$chain\]"]
    $sink disconnect
    $sink connect $previous
    puts "scan chain $chain: $domain, [expr {$last - $first + 1}] flops"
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
