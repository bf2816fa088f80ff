# ASAP7 settings, sourced by every stage once its design is linked

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $flow_dir/reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

if {![info exists ::libraries_read]} {
  source flow/libraries.tcl
}

# Cells kept out of repair
# DFFHQx4 has no scan twin, and the small xp cells are barred as in the platform.
set dont_use_cells {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* DFFLQ* DHL* DLL*}
set_dont_use $dont_use_cells

# Layer parasitics
# M8 and M9 carry only the grid. They get the extraction rules' values so that grid analysis can run.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Routing layers
# Signals and clocks stay on M1 to M7, and M8 and M9 carry only the grid. The floorplan sets them once tracks exist.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
