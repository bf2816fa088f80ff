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
