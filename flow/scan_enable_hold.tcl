# The scan enable tree, held out of design repair with a margin
# place.tcl builds scan_en's tree, four buffers from the port to every SE pin. With a 20% slew margin at
# global route, run S7's route stage split three of its nets with six buffers, which put 147 SE pins five and
# six buffers deep and failed the tree check; with no margin, run S5 met slew on the same nets once extracted.
# The procs mark the tree's nets dont-touch around repair_design, so that a margin does not grow the tree.

# Every net from the scan_en port down through buffers, found from the database.
proc scan_enable_nets {block} {
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    stage_fail "no scan_en port"
  }
  set queue [list [$port getNet]]
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc hold_scan_enable_tree {block} {
  set nets [scan_enable_nets $block]
  foreach net $nets {
    set_dont_touch [get_nets [$net getName]]
  }
  return $nets
}

proc free_scan_enable_tree {nets} {
  foreach net $nets {
    unset_dont_touch [get_nets [$net getName]]
  }
}

# The tree as place.tcl built it: every buffer in it that is neither the port buffer nor one of the tree's
# own (scan_en_root_*, scan_en_branch_*, scan_en_leaf_*) is removed, so that its loads go back to the tree
# net that it was cut from. The ECO stage runs it on the route stage's database, where a repair with a
# margin can have split the tree's nets (run S7). Returns the names of the buffers removed.
proc scan_enable_foreign {block} {
  set port_net [[$block findBTerm scan_en] getNet]
  set foreign {}
  foreach net [scan_enable_nets $block] {
    if {$net eq $port_net} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set port_buffer 0
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] eq $port_net} {
          set port_buffer 1
        }
      }
      if {!$port_buffer && ![regexp {^scan_en_(root|branch|leaf)_\d+$} [$inst getName]]} {
        lappend foreign [$inst getName]
      }
    }
  }
  return $foreign
}

# The buffers are taken out in odb: remove_buffers merges the routes of the two nets in the incremental
# global router, which stopped on S7's routed database (GRT-0703, no segment at the pin), since the routes of
# a database read from disk are not in the router's memory.
proc restore_scan_enable_tree {block} {
  set foreign [scan_enable_foreign $block]
  foreach name $foreign {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
      stage_fail "scan enable buffer $name is not connected at both pins"
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set left [scan_enable_foreign $block]
  if {[llength $left]} {
    stage_fail "[llength $left] buffers are still in the scan enable tree: [lrange $left 0 9]"
  }
  return $foreign
}
