# Home buffer: the specification's targets for both revisions
kind = "block"
kit = "asap7"
cells = 98000

[limits]
ir_drop_pct = 3

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8

# Clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["clk_net"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Port budgets in functional mode
[[timing.port]]
name = ["term_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["tuple_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["intg_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["imp_*", "exp_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# Every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained workload of four-atom terms
[[goal]]
figure = "bench_terms_per_cycle"
min = 0.75

# Outline frozen at RTL freeze: 310.176 x 194.400 um, 50% utilization of the base netlist, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 60299
