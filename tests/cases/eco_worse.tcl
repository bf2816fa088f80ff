# Run S3's input figures against an ECO result with 0.1 ps less hold at FF and one routing marker
source flow/eco_judge.tcl
set before {setup_slow -36.7 setup_fast 120.3 hold_slow 24.1 hold_fast 4.9 markers 0 antennas 0}
set after {setup_slow 11.0 setup_fast 176.0 hold_slow 24.1 hold_fast 4.8 markers 1 antennas 0}
foreach line [eco_worse $before $after] {
  puts "WORSE $line"
}
