# Slow-corner Liberty for the OpenROAD stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

proc stage_fail {message} {
  puts stderr "ERROR: $message"
  exit 1
}

# Slow corner
# The fakeram views are typical only. The SDC derates them by 10% on top of the 5% OCV.
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram_256x64.lib
foreach lib $slow_libs {
  read_liberty $lib
}
set libraries_read 1

