# Power grid: M1 and M2 rails, M8 and M9 mesh, macro pins tied up to M9

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
source flow/libraries.tcl
read_db $flow_dir/2_1_floorplan.odb
source flow/platform.tcl
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M8 runs along the rails, so over the rows it would either cover a rail of the other net or need a via wall
# down to its own rail, which blocks M3 to M7. M8 straps are therefore only placed over the macro columns.
# Each crossing of an M9 strap with a rail gets a via stack from M2, kept to two
# cuts wide so that the stacks leave most of the M3 to M7 tracks under the strap free.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
# The cut pitch holds every via array of the stack to the widest cut spacing on the way (V8). pdngen's
# default arrays put the V6 cuts 34 nm apart, and the deck wants 45.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# Macros
# The fakeram supply pins are M4 stripes across the macro. The 10.8 um M9 pitch puts at least one VDD and one
# VSS strap over every 16.7 um macro, and each crossing gets a via stack from M4 to M9. The M8 straps across
# the macro tie the M9 straps together there. They are kept narrow because a stack cannot pass through M8
# where a strap lies, and wide ones left no free crossing.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M8 -width 0.24 -spacing 3.6 -pitch 7.68 -offset 1.0 -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen -dont_add_pins

# Supply pins
# The block's supply pins are its M9 straps. pdngen would also make pins of the rails and straps that
# meet the die edge on lower layers, so the pins are made here instead.
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $supply $net]
  }
  $bterm setSigType [$supply getSigType]
  $bterm setIoType INOUT
  set count 0
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  if {$count == 0} {
    stage_fail "no M9 strap on $net"
  }
}

# Connectivity
# Every supply pin must be on its net, and each net must reach its pins on M9 without a floating shape.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      stage_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $flow_dir/reports/grid_$net.rpt} result] || $result == 0} {
    stage_fail "power grid check failed on $net: $result"
  }
}

write_db $flow_dir/2_2_pdn.odb
