# Frozen die of home_buffer, written by flow/floorplan.tcl from the netlist of commit a33170c at RTL freeze
set die_width 310.176
set die_height 194.400
