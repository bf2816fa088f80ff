# Scan chain trace and netlist for scripts/scan_flush.sh (openroad -exit)

set database $::env(SCAN_DB)
set out_dir $::env(SCAN_OUT)
set mutants [expr {[info exists ::env(SCAN_MUTANTS)] ? $::env(SCAN_MUTANTS) : ""}]
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_net}

if {![file exists $database]} {
  puts "TRACE FATAL: $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]

proc port {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ ""} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  return NULL
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV)} $master]
}

# Scan inputs and output ports reached from a net through buffers and inverters,
# as {kind object inversions}
proc reached {net inversions {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 64} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [string map {\\ ""} [$bterm getName]]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[is_buffer $master] && $pin eq "A"} {
      set step [expr {[string match INV* $master] ? 1 : 0}]
      lappend found {*}[reached [[$inst findITerm Y] getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
    }
  }
  return $found
}

# Driver of a net back through buffers and clock gates: a port name, an instance, or none
# Repair buffers scan_en in trees up to 20 deep, and the clock nets have thousands of loads, so
# answers are kept by net.
proc source_of {net} {
  if {$net eq "NULL"} {
    return {none {}}
  }
  set key [$net getId]
  if {![info exists ::sources($key)]} {
    set ::sources($key) [find_source $net]
  }
  return $::sources($key)
}

# After the clock tree, repair had put scan_en through up to 68 buffers in series (run S1), so the walk
# allows far more than that before it gives up.
proc find_source {net} {
  for {set depth 0} {$depth < 4096 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [string map {\\ ""} [$bterm getName]]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set master [[$driver getMaster] getName]
    if {[is_buffer $master] && ![string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [list inst $driver]
    }
  }
  return {none {}}
}

proc clock_of {inst} {
  lassign [source_of [[$inst findITerm CLK] getNet]] kind object
  return [expr {$kind eq "port" ? $object : "?"}]
}

# Gate between a flop and its clock port, if any
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set key [$net getId]
  if {![info exists ::gates($key)]} {
    set ::gates($key) [find_gate $net]
  }
  return $::gates($key)
}

proc find_gate {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![is_buffer $master]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# A synchronizer stage by name, or a second stage named after its output by synthesis
proc sync_stage {inst} {
  if {[string match *sync_stage* [$inst getName]]} {
    return 1
  }
  set data [$inst findITerm D]
  if {$data eq "NULL"} {
    return 0
  }
  set net [$data getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {![is_buffer [[$driver getMaster] getName]]} {
      return [string match *sync_stage* [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc enable_ok {inst} {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL"} {
    return 0
  }
  return [expr {[source_of [$iterm getNet]] eq {port scan_en}}]
}

# Chains from scan_in to scan_out; errors are fatal, enable faults are not
proc trace {} {
  global chain_clocks
  array unset ::sources
  array unset ::gates
  set ::second_stages {}
  set ::chains {}
  set errors {}
  set faults {}
  set on_chain [dict create]
  set gates [dict create]
  for {set chain 0} {$chain < 9} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set input [port "scan_in\[$chain\]"]
    if {$input eq "NULL" || [port "scan_out\[$chain\]"] eq "NULL"} {
      lappend errors "chain $chain: no port scan_in\[$chain\] or scan_out\[$chain\]"
      continue
    }
    lassign [source_of [[port "scan_out\[$chain\]"] getNet]] kind driver
    if {$kind eq "inst" && ![string match SDF* [[$driver getMaster] getName]]} {
      set what [expr {[sync_stage $driver] ? "synchronizer stage" : "flop"}]
      lappend errors "chain $chain: scan_out\[$chain\] is driven by $what [$driver getName], not a scan flop"
      continue
    }

    set net [$input getNet]
    set inversions 0
    set flops {}
    set end ""
    while 1 {
      set found [reached $net $inversions]
      set next [lsearch -all -inline -index 0 $found flop]
      set ports [lsearch -all -inline -index 0 $found port]
      if {[llength $next] + [llength $ports] != 1} {
        set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$chain\]"}]
        lappend errors "chain $chain: after [llength $flops] flops, $last reaches [llength $next] scan inputs and [llength $ports] ports"
        break
      }
      lassign [lindex $found 0] kind object inversions
      if {$kind eq "port"} {
        set end [string map {\\ ""} [$object getName]]
        break
      }
      set name [$object getName]
      if {[dict exists $on_chain $name]} {
        lappend errors "chain $chain: $name is already on chain [dict get $on_chain $name]"
        break
      }
      dict set on_chain $name $chain
      lappend flops $object
      incr inversions
      set net [[$object findITerm QN] getNet]
    }
    if {$end eq ""} continue
    if {$end ne "scan_out\[$chain\]"} {
      lappend errors "chain $chain: ends on port $end"
      continue
    }
    if {![llength $flops]} {
      lappend errors "chain $chain: no flops"
      continue
    }

    # Last stage, clocks and enables
    lassign [source_of [[port "scan_out\[$chain\]"] getNet]] kind driver
    set last [lindex $flops end]
    if {$kind ne "inst" || $driver ne $last} {
      lappend errors "chain $chain: scan_out\[$chain\] is not driven by the last flop [$last getName]"
    }
    if {[sync_stage $last]} {
      lappend faults "chain $chain: ends on synchronizer stage [$last getName]"
    }
    foreach flop $flops {
      set name [$flop getName]
      if {[string match *sync_stage* $name]} {
        lappend errors "chain $chain: synchronizer stage $name on the chain"
      } elseif {[sync_stage $flop]} {
        lappend ::second_stages $name
      }
      if {[clock_of $flop] ne $clock} {
        lappend errors "chain $chain: $name is clocked from [clock_of $flop], not $clock"
      }
      if {![enable_ok $flop]} {
        lappend faults "chain $chain: SE of $name is not on scan_en"
      }
      set gate [gate_of $flop]
      if {$gate ne "NULL"} {
        dict incr gates [$gate getName]
      }
    }
    lappend ::chains [list $chain $clock [llength $flops] [expr {$inversions % 2}] \
      [[lindex $flops 0] getName] [$last getName]]
  }

  # Every scan flop on a chain, every gate ahead of one in test enable
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr total
      if {![dict exists $on_chain [$inst getName]]} {
        lappend errors "scan flop [$inst getName] is on no chain"
      }
    }
  }
  set gated 0
  dict for {name count} $gates {
    incr gated $count
    set gate [[ord::get_db_block] findInst $name]
    if {![enable_ok $gate]} {
      lappend faults "clock gate $name (ahead of $count chain flops): SE is not on scan_en"
    }
  }
  set ::summary "$total scan flops, $gated of them behind [dict size $gates] clock gates,\
    [llength $::second_stages] synchronizer second stages among them"
  return [list $errors $faults]
}

proc report {label result} {
  lassign $result errors faults
  foreach line [lrange $errors 0 9] {
    puts "TRACE ERROR $label: $line"
  }
  if {[llength $errors] > 10} {
    puts "TRACE ERROR $label: ... [expr {[llength $errors] - 10}] more"
  }
  foreach line [lrange $faults 0 9] {
    puts "TRACE FAULT $label: $line"
  }
  if {[llength $faults] > 10} {
    puts "TRACE FAULT $label: ... [expr {[llength $faults] - 10}] more"
  }
}

# Database as it is
set result [trace]
report database $result
puts "TRACE $::summary"
set reference $::chains
set vh [open $out_dir/chains.vh w]
foreach chain $::chains {
  lassign $chain index clock length invert first last
  puts "TRACE chain $index: $clock, $length flops, [expr {$invert ? "inverting" : "not inverting"}], $first to $last"
  puts $vh "chain_length\[$index\] = $length; chain_invert\[$index\] = $invert;"
}
close $vh
write_verilog $out_dir/netlist_db.v
if {[llength [lindex $result 0]]} {
  exit 1
}

# Mutants, each undone after it is written
# The victims sit in the middle of a chain, so that a chain's ends are not the only stages tried.
proc middle {chain} {
  set inst [[ord::get_db_block] findInst [lindex [lsearch -inline -index 0 $::reference $chain] 4]]
  set length [lindex [lsearch -inline -index 0 $::reference $chain] 2]
  for {set k 0} {$k < $length / 2} {incr k} {
    set inst [lindex [lsearch -inline -index 0 [reached [[$inst findITerm QN] getNet] 0] flop] 1]
  }
  return $inst
}

foreach mutant $mutants {
  switch $mutant {
    enable_cut {
      set victim [[middle 3] findITerm SE]
      set text "SE of [[$victim getInst] getName] (chain 3) cut"
    }
    link_cut {
      set victim [[middle 5] findITerm SI]
      set text "SI of [[$victim getInst] getName] (chain 5) cut"
    }
    gate_enable_cut {
      set victim NULL
      foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [gate_of $inst] ne "NULL"} {
          set victim [[gate_of $inst] findITerm SE]
          break
        }
      }
      set text "SE of clock gate [[$victim getInst] getName] cut"
    }
    sync_end {
      set victim [port "scan_out\[0\]"]
      set stage NULL
      foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]] && [string match *sync_stage1* [$inst getName]]
            && [clock_of $inst] eq "clk_core"} {
          set stage $inst
          break
        }
      }
      set text "scan_out\[0\] moved to [$stage getName]"
    }
    default {
      puts "TRACE FATAL: unknown mutant $mutant"
      exit 1
    }
  }
  set original [$victim getNet]
  $victim disconnect
  if {$mutant eq "sync_end"} {
    $victim connect [[$stage findITerm QN] getNet]
  }
  write_verilog $out_dir/netlist_$mutant.v
  puts "MUTANT $mutant: $text"
  report $mutant [trace]
  $victim disconnect
  $victim connect $original
}
exit 0
