# home_buffer, functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 937.5 [get_ports clk_core]
create_clock -name clk_net -period 800 [get_ports clk_net]
set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_net}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_net}]

# Test controls
# The flow sets hb_free_scan_enable to leave scan_en free, so that the shift paths into the scan inputs
# keep their hold checks and get hold repair. test_mode stays low there too.
if {![info exists ::hb_free_scan_enable] || !$::hb_free_scan_enable} {
  # scan_en is low outside scan shift
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en is constant in both sign-off modes (0 here, 1 in shift), so no sign-off check times a path
  # from it. In the flow it is left free only to time the shift paths through the scan inputs, and its own
  # paths are not timed, so that hold repair leaves its buffer tree alone (run S2 had chains of up to 68
  # hold buffers on it).
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}
# test_mode is low outside test, which puts the reset synchronizers in the reset path
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram views are typical only, so the macros carry 10% on their delays and setup checks.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_*]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival at the registers
# Buses are matched as name* because a name[*] pattern stops this OpenSTA build (stoi).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set net [at_mean_arrival clk_net]

# Term input and tuple output
set_input_delay {*}$core -max 470 [get_ports {term_valid term_data*}]
set_input_delay {*}$core -min 0 [get_ports {term_valid term_data*}]
set_output_delay {*}$core -max 470 [get_ports term_ready]
set_output_delay {*}$core -min 0 [get_ports term_ready]
set_input_delay {*}$core -max 330 [get_ports tuple_ready]
set_input_delay {*}$core -min 0 [get_ports tuple_ready]
set_output_delay {*}$core -max 330 [get_ports {tuple_valid tuple_data*}]
set_output_delay {*}$core -min 0 [get_ports {tuple_valid tuple_data*}]

# Integrator stream-out and writeback
set_input_delay {*}$core -max 375 [get_ports {intg_out_ready intg_wb_valid intg_wb_data*}]
set_input_delay {*}$core -min 0 [get_ports {intg_out_ready intg_wb_valid intg_wb_data*}]
set_output_delay {*}$core -max 375 [get_ports {intg_out_valid intg_out_data* intg_wb_ready}]
set_output_delay {*}$core -min 0 [get_ports {intg_out_valid intg_out_data* intg_wb_ready}]

# Import and export links
set_input_delay {*}$net -max 360 [get_ports {imp_valid imp_data* exp_credit}]
set_input_delay {*}$net -min 0 [get_ports {imp_valid imp_data* exp_credit}]
set_output_delay {*}$net -max 360 [get_ports {imp_credit exp_valid exp_data*}]
set_output_delay {*}$net -min 0 [get_ports {imp_credit exp_valid exp_data*}]

# Scan and test ports, 40% of the period of their chain's clock
# Chains 0 to 7 run on clk_core and chain 8 on clk_net. The two controls reach flops of both domains.
set core_scan_in [get_ports [lmap bit {0 1 2 3 4 5 6 7} {string cat scan_in\[$bit\]}]]
set core_scan_out [get_ports [lmap bit {0 1 2 3 4 5 6 7} {string cat scan_out\[$bit\]}]]
set_input_delay {*}$core -max 375 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 375 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$net -max 320 [get_ports {scan_in[8]}]
set_input_delay {*}$net -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$net -max 320 [get_ports {scan_out[8]}]
set_output_delay {*}$net -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$core -max 375 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$net -max 320 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$net -min 0 -add_delay [get_ports {scan_en test_mode}]

# Clock domain crossings
# clk_core and clk_net are asynchronous, and every crossing is a two-stage synchronizer or a Gray-coded FIFO
# pointer with its FIFO data. Each is bounded to one clk_net period so that pointer bits and data arrive within
# a cycle of each other, and hold is not checked between the domains.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_net]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_net] -to [get_clocks clk_core] ;# asynchronous clock crossing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_net] ;# asynchronous clock crossing
set_false_path -hold -from [get_clocks clk_net] -to [get_clocks clk_core] ;# asynchronous clock crossing

# Resets
# Each reset pin is driven from a register of its own clock, within 40% of the period from the clock edge
# (the interface's 375 ps for rst_core_n). The delays count from the clock edge itself, not from the
# registers' mean arrival, since the bounds below ignore clock latency at both ends.
set_input_delay -clock clk_core -max 375 [get_ports rst_core_n]
set_input_delay -clock clk_core -min 0 [get_ports rst_core_n]
set_input_delay -clock clk_net -max 320 [get_ports rst_net_n]
set_input_delay -clock clk_net -min 0 [get_ports rst_net_n]
# A reset pin asserts asynchronously at the reset synchronizers of each domain that it reaches, and through
# their clear arcs it reaches one register in each domain: the register after the domain's own synchronizer,
# which drives the domain's reset, and the register that takes the copy of the other domain's reset.
# OpenSTA times no path through a clear arc unless this is set.
set ::sta_preset_clear_arcs_enabled 1
# Every path from a reset pin, to the synchronizers' RESETN pins and through them to those registers, must
# end before the edge after the one that drove the pin, less the setup uncertainty. The arrival counts the
# input delay above, and the bound ignores clock latency at both ends. For rst_net_n that is
# 800 - 28 = 772 ps. For rst_core_n it would be 937.5 - 28 = 909.5 ps, and the specification's longest bound
# of 800 ps holds it tighter; on the clk_net register that takes its copy it is the crossing bound. With
# test_mode low the pins reach nothing else. From the registers on, the resets are ordinary clocked paths.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_core_n] ;# asynchronous reset assertion, next clk_core edge
set_max_delay 772 -ignore_clock_latency -from [get_ports rst_net_n] ;# asynchronous reset assertion, next clk_net edge
set_false_path -hold -from [get_ports {rst_core_n rst_net_n}] ;# asynchronous reset assertion
