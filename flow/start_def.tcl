# Start DEF of the final revision, from the base revision's floorplan

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/final"}]
set base_dir [expr {[info exists ::env(BASE_FLOW_DIR)] ? $::env(BASE_FLOW_DIR) : "build/flow"}]
file mkdir $flow_dir

proc stage_fail {message} {
  puts stderr "ERROR: $message"
  exit 1
}

read_db $base_dir/2_1_floorplan.odb
set block [ord::get_db_block]

# Macros and taps only
set macros 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    odb::dbInst_destroy $inst
  }
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$macros != 20 || $taps == 0 || $unplaced} {
  stage_fail "$base_dir/2_1_floorplan.odb has $macros macros, $taps taps and $unplaced ports without a pin"
}

# The NETS section is left out, so the DEF holds no netlist. read_def -floorplan_initialize would otherwise
# connect the pins of each port's net again, in another order, and the placer, which follows that order,
# then places the same netlist differently.
write_def $flow_dir/2_0_start.def.full
set source [open $flow_dir/2_0_start.def.full]
set channel [open $flow_dir/2_0_start.def w]
set in_nets 0
while {[gets $source line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  }
  if {!$in_nets} {
    puts $channel $line
  }
  if {[string match "END NETS*" $line]} {
    set in_nets 0
  }
}
close $source
close $channel
file delete $flow_dir/2_0_start.def.full
puts "start DEF: [llength [$block getBTerms]] pins, $macros macros, $taps taps, [llength [$block getRows]] rows"
