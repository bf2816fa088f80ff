# Synthesis of home_buffer to ASAP7 (yosys -c flow/synth.tcl)

yosys -import

set top home_buffer
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $flow_dir/reports

# Source list
# make passes the list from design.json. Without make, design.json is read here, and before it exists the
# package goes first and the rest of rtl/ follows.
if {[info exists ::env(RTL_FILES)] && [string trim $::env(RTL_FILES)] ne ""} {
  set sources $::env(RTL_FILES)
} elseif {[file exists design.json]} {
  set channel [open design.json]
  set text [read $channel]
  close $channel
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> body]} {
    error "design.json has no \"files\" list"
  }
  set sources [regexp -all -inline {[^\s",]+} $body]
} else {
  set sources [concat rtl/hb_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/hb_pkg.sv]]]
}
if {![llength $sources]} {
  error "no RTL sources"
}

# Libraries at the slow corner
# LVT comes first, so flops, ties and buffers are LVT. RVT and SLVT are offered to ABC, and the SLVT share is reported below.
set vt_order {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set comb_libs {}
set seq_libs {}
foreach vt $vt_order {
  set name [dict get $vt_names $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    lappend comb_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${name}_SS_nldm_*.lib.gz]
  }
  lappend seq_libs $lib_dir/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
}
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]

# Cells kept out of mapping
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN. The xp cells are barred as in the platform, for congestion.
set dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFLQ* DHL* DLL*}

# Read
foreach lib [concat $macro_libs $seq_libs $comb_libs] {
  read_liberty -lib $lib
}
read_slang --top $top {*}$sources
hierarchy -check -top $top

# Generic synthesis, flat
# Carry chains are Kogge-Stone trees in place of Yosys's default Brent-Kung: in run S2 the worst paths after
# the tree went through the midpoint filter's adders and compares, 25 cells deep. With Kogge-Stone the placed
# netlist of run P6 had -0.9 ps of setup slack against -29.3 ps (at 3 threads against 8), with 1,576 fewer cells.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Readable flop names
# Bits are split first, so that every flop is named after the register bit it drives (u_gather.port_q[3]_reg).
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops and logic
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $seq_libs 0] {*}$dont_use_args
opt -purge
# ABC maps for delay against the core period, with the platform's speed script and the port load it assumes.
set channel [open $flow_dir/abc.constr w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $flow_dir/abc.constr -D 937]
foreach lib $comb_libs {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args {*}$dont_use_args

# Ties, undriven bits and port buffers
# The ports stay buses, as in the RTL, because sign-off's netlist simulations bind the bench to them by name.
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert

# Netlist and cell counts
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
set stat_args {}
foreach lib [concat $comb_libs $seq_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $flow_dir/reports/synth_stat.txt stat {*}$stat_args

# Vt mix
# Counted from the report above, standard cells only. The specification's limit is 35% SLVT.
set channel [open $flow_dir/reports/synth_stat.txt]
set counts {L 0 R 0 SL 0}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)\s*$} $line -> count vt]} {
    dict incr counts $vt $count
  }
}
close $channel
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "no standard cells counted in $flow_dir/reports/synth_stat.txt"
}
set channel [open $flow_dir/reports/synth_vt.txt w]
puts $channel [format "%-6s %8s %7s" Vt cells share]
foreach vt $vt_order {
  set count [dict get $counts $vt]
  puts $channel [format "%-6s %8d %6.1f%%" [dict get $vt_names $vt] $count [expr {100.0 * $count / $total}]]
}
puts $channel [format "%-6s %8d" total $total]
close $channel
puts [exec cat $flow_dir/reports/synth_vt.txt]
