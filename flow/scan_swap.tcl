# Scan flop swap, sourced by the floorplan stage

# Every flop except the synchronizer stages becomes its scan twin, so that placement and timing see the scan mux.
# SE goes to scan_en now. SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  stage_fail "no net scan_en in the netlist"
}

# Synchronizer stages
# Stages are found by name. A flop fed straight from a first stage, through at most an inverter or a
# buffer, is a second stage too: a last stage that drives a module output takes the output's name.
proc driving_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

set stages {}
foreach inst [$block getInsts] {
  if {[string match *sync_stage* [$inst getName]]} {
    dict set stages [$inst getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^DFF} [[$inst getMaster] getName]]} continue
  set driver [driving_inst [$inst findITerm D]]
  if {$driver ne "" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
    set driver [driving_inst [$driver findITerm A]]
  }
  if {$driver ne "" && [string match *sync_stage1* [$driver getName]]} {
    dict set stages [$inst getName] 1
  }
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master]} continue
  set name [$inst getName]
  if {[dict exists $stages $name]} {
    incr kept
    continue
  }
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
    stage_fail "flop $name ($master) has no scan twin"
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops replaced, $kept synchronizer stages kept"
