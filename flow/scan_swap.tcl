# Scan flop swap, sourced by the floorplan stage

# Every flop except the synchronizer stages becomes its scan twin, so that placement and timing see the scan mux.
# SE goes to scan_en now. SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  stage_fail "no net scan_en in the netlist"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master]} continue
  set name [$inst getName]
  if {[string match *sync_stage* $name]} {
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
