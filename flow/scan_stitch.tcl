# Scan chain stitching by location, sourced by the placement stage after global placement

# Chains 0 to 7 take the clk_core flops and chain 8 the clk_net flops, so no chain crosses a domain and
# none needs a lockup latch. Each domain's flops are ordered in a serpentine over 10 um bands of the die
# and cut into equal chains. SDFH has only QN, so every chain inverts at each stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock source of a net, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* - HB* - CKBUF* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc port_net {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ ""} [$bterm getName]] eq $name} {
      return [list $bterm [$bterm getNet]]
    }
  }
  stage_fail "no port $name"
}

set flops {clk_core {} clk_net {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni {clk_core clk_net}} {
    stage_fail "scan flop [$inst getName] is clocked from '$source'"
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / (10 * $dbu)}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend flops $source [list $band $along $inst]
}

set chain 0
foreach {clock count} {clk_core 8 clk_net 1} {
  set ordered [lsort -integer -index 1 [dict get $flops $clock]]
  set ordered [lsort -integer -index 0 $ordered]
  set total [llength $ordered]
  if {$total < $count} {
    stage_fail "$clock has $total scan flops for $count chains"
  }
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lassign [port_net "scan_in\[$chain\]"] source_port previous
    for {set k $first} {$k <= $last} {incr k} {
      set inst [lindex $ordered $k 2]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_$k"]
        $output connect $previous
      }
    }

    # The RTL ties scan_out low. Its buffer goes, and the port takes the last flop of the chain.
    lassign [port_net "scan_out\[$chain\]"] port tied
    $port disconnect
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
    $port connect $previous
    puts "scan chain $chain: $clock, [expr {$last - $first + 1}] flops"
    incr chain
  }
}
