# Run S3's input figures against an ECO result that keeps hold at SS met with 2.1 ps less, loses hold at FF
# (-0.1 ps against 4.9) and has one routing marker: only the last two are worse
source flow/eco_judge.tcl
set before {setup_slow -36.7 setup_fast 120.3 hold_slow 24.1 hold_fast 4.9 markers 0 antennas 0}
set after {setup_slow 11.0 setup_fast 176.0 hold_slow 22.0 hold_fast -0.1 markers 1 antennas 0}
foreach line [eco_worse $before $after] {
  puts "WORSE $line"
}
