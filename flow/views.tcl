# Hand-off views of the routed block: Liberty and SPEF of one corner, or the SDC of one mode, a session each

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set views_dir $::env(VIEWS_DIR)
set top $::env(TOP)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc stage_fail {message} {
  puts stderr "ERROR: $message"
  exit 1
}

if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
} elseif {[info exists ::env(VIEW_MODE)]} {
  set corners {slow fast}
} else {
  stage_fail "set VIEW_CORNER (slow or fast) or VIEW_MODE (func or shift)"
}

# Libraries
# A session that writes a timing model has its own corner alone. With both loaded, write_timing_model
# gave the fast model the slow corner's clock-to-output.
source $platform_dir/liberty_suppressions.tcl
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach lib [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                      OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                      SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty {*}$scope $platform_dir/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty {*}$scope $platform_dir/lib/NLDM/$macro.lib
  }
}

read_db $flow_dir/6_final.odb
set block_name [[ord::get_db_block] getName]
if {$block_name ne $top} {
  stage_fail "$flow_dir/6_final.odb holds $block_name, not $top"
}

# SDC of a mode
# The mode's own constraints, resolved against this layout, so that the port budgets name the register
# nearest the mean clock arrival at both corners and the file needs nothing else to be read.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  foreach corner $corners {
    read_spef -corner $corner $views_dir/${top}_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp -digits 3 $views_dir/${top}_$mode.sdc
  puts "views: $views_dir/${top}_$mode.sdc"
  exit 0
}

# Parasitics
# The kit has one set of extraction rules, so both corners' SPEF hold the same values.
set corner $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${top}_$corner.spef
read_spef $views_dir/${top}_$corner.spef

# Timing model
# The functional SDC without its port drivers, which write_timing_model would count into every arc. The
# model leaves out the SDC's derates (on S2 it came out the same with them unset), so the level above must
# derate the block itself.
set ::clock_tree_built 1
read_sdc $views_dir/work/func_model.sdc
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
puts "views: $views_dir/${top}_$corner.lib and $views_dir/${top}_$corner.spef"
