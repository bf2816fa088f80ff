# Hold repair in two rounds, sourced by the tree and routing stages
#
# A shift connection between two flops under one leaf buffer has no skew and about 17 ps of hold slack at the
# fast corner, so a 15 ps margin buffers many of them without a short path (3,294 in run S3).
# Those connections are left out of a first round at 15 ps and repaired in a second round at 5 ps.
proc repair_hold {} {
  set same_leaf {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {![string match SDF* [[$source getMaster] getName]]} continue
    if {[[$source findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} continue
    # Database names keep their escaped brackets, which get_pins then matches literally.
    lappend same_leaf [get_pins "[$inst getName]/SI"]
  }
  if {[llength $same_leaf] < 1000} {
    stage_fail "only [llength $same_leaf] shift connections under one leaf were found"
  }
  puts "hold repair: [llength $same_leaf] shift connections under one leaf, repaired at 5 ps"
  set_false_path -hold -to $same_leaf
  repair_timing -hold -hold_margin 15
  unset_path_exceptions -hold -to $same_leaf
  repair_timing -hold -hold_margin 5
}
