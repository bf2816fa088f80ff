# home_buffer, scan shift mode (ps, fF)

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_net -period 10000 [get_ports clk_net]
set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_net}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_net}]

# Test controls
# scan_en is high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in test, so the reset pins drive the resets directly
set_case_analysis 1 [get_ports test_mode]
# rst_core_n stays inactive (high) while the chains shift
set_case_analysis 1 [get_ports rst_core_n]
# rst_net_n stays inactive (high) while the chains shift
set_case_analysis 1 [get_ports rst_net_n]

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

# Port budgets, 40% of the 10 ns shift period on every port
# Buses are matched as name* because a name[*] pattern stops this OpenSTA build (stoi).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set net [at_mean_arrival clk_net]
set net_inputs [get_ports {imp_valid imp_data* exp_credit scan_in[8]}]
set net_outputs [get_ports {imp_credit exp_valid exp_data* scan_out[8]}]
set core_inputs [get_ports {term_valid term_data* tuple_ready intg_out_ready intg_wb_valid intg_wb_data* scan_en test_mode}]
set core_scan_in [get_ports [lmap bit {0 1 2 3 4 5 6 7} {string cat scan_in\[$bit\]}]]
set core_outputs [get_ports {term_ready tuple_valid tuple_data* intg_out_valid intg_out_data* intg_wb_ready}]
set core_scan_out [get_ports [lmap bit {0 1 2 3 4 5 6 7} {string cat scan_out\[$bit\]}]]

# clk_core ports
set_input_delay {*}$core -max 4000 [concat $core_inputs $core_scan_in]
set_input_delay {*}$core -min 0 [concat $core_inputs $core_scan_in]
set_output_delay {*}$core -max 4000 [concat $core_outputs $core_scan_out]
set_output_delay {*}$core -min 0 [concat $core_outputs $core_scan_out]

# clk_net ports
# The two test controls reach flops of both domains.
set_input_delay {*}$net -max 4000 $net_inputs
set_input_delay {*}$net -min 0 $net_inputs
set_output_delay {*}$net -max 4000 $net_outputs
set_output_delay {*}$net -min 0 $net_outputs
set_input_delay {*}$net -max 4000 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$net -min 0 -add_delay [get_ports {scan_en test_mode}]

# Clock domain crossings
# The tester does not align clk_core and clk_net, and no chain crosses between them, so the functional
# crossings keep their bound of one clk_net period, and hold is not checked between the domains.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_net]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_net] -to [get_clocks clk_core] ;# asynchronous clock crossing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_net] ;# asynchronous clock crossing
set_false_path -hold -from [get_clocks clk_net] -to [get_clocks clk_core] ;# asynchronous clock crossing

# Resets
# rst_core_n and rst_net_n are held inactive while the chains shift, so no path starts at them.
set_input_delay {*}$core -max 4000 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$net -max 4000 [get_ports rst_net_n]
set_input_delay {*}$net -min 0 [get_ports rst_net_n]
