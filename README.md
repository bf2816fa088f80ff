# home_buffer

The atom home buffer of one compute node of a molecular-dynamics accelerator, in ASAP7 at 1.067 GHz.
Eight position banks and eight velocity banks hold 2,048 slots of home and halo atoms, a two-choice hashed
directory maps 22-bit atom IDs to slots, and a four-port crossbar gathers up to four positions a cycle for the
bonded terms that the node computes. A midpoint filter keeps a term only when its centre lies in the node's home
box. The rehome unit streams atoms to the integrator between gather phases, exports the ones that left the box
and takes in arrivals, and two credit-based links on their own clock carry the atoms and the configuration.

![Floorplan of run S4, base revision](runs/s4_floorplan.png)

The picture is run S4's final database of the base revision, drawn by `make picture`
(`scripts/floorplan_picture.py`): the 20 SRAM banks (position, velocity and directory), the monitor's keep-out,
the pin groups on the die edges, and the standard-cell area in 2 um bins. Routing is left out. The final
revision has the same outline, pins and macros.

## Status

Neither revision is signed off. RTL freeze was declared at commit `a33170c`, with the die that its netlist gave
at 50% utilization frozen in `flow/outline.tcl`: 310.176 x 194.400 um (60,298 um2, 1.596:1). Since the freeze
the RTL has changed after reviews recorded in "Home buffer design review": for the second review of the plan
(R20 to R25: halo copy on export, end-of-list marker, DONE packet); to drive every output straight from a
register (R26 to R29), since run S2 missed the integrator outputs' budget; to cut the position write queue to
the one entry that its rate needs (R30 to R32); and to take each ready input into its head register's clock
gate through one gate (R33 to R38), since run C6 missed setup there by 73 ps. A stage move in the midpoint
filter was reviewed and not made (R39 to R41).

Run S4 (`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean clone of commit `e600438` beside the
project's checkout, record S4) built both revisions to GDS in one run for the first time: placement, the tree
stage with the clock gates on tap buffers, routing to 0 markers for each, one detailed route at a time. Its
sign-off runs stopped on the netlist: the flow had given the nets of the scan enable tree and of the clock
gates' tap buffers the names of their buffers, which Yosys and Icarus reject (fixed in the flow since, commit
`7b929ed`). Sign-off and the own checks then judged copies of both layouts with those nets renamed
(`scripts/rename_shared_nets.tcl`); the figures below come from those runs, which judge S4's layouts but are
not a run of record.

Base revision (sign-off on S4's renamed copy, 3 jobs): SIGNOFF OPEN, 26 checks pass, among them the lock
check, routing (0 markers), DRC, LVS, grid, IR drop (1.17%), power (132.1 mW at TT), equiv, rtl, crossings,
gatesim, bench, coverage, mutants, electrical, sdc, constrained and goals. Open:

- slack: setup -27.2 ps at SS on 78 endpoints in the midpoint filter (S3: -44.3 ps at `intg_wb_valid`, which
  now meets), +139.3 ps at TT and +193.8 ps at FF; hold -6.6 ps at SS on one input path (`scan_in[7]` into
  a scan pin) and -4.1 ps at FF on 9 register paths;
- clocks: clock pin slew at TT 62.6 ps on 7 pins behind one assembly clock gate, against 60. Port registers
  are now within 44.4 ps of the mean arrival, against 46.9 (S3: 68.9 ps).

The own checks pass (cells and SLVT, four-state reset, scan shift through all nine chains, floorplan, scan
enable tree, selftest) except clock arrival: the port registers are now within 29.2 ps, but the SRAM clocks
came 39.9 to 112.7 ps ahead of their registers at SS and 17.9 to 67.2 ps at FF. S4 needed 2,595 hold buffers
in its final netlist, against S3's 5,777 and S2's 11,581.

Final revision (sign-off on S4's renamed copy, 6 jobs): SIGNOFF FAIL, 25 checks pass, among them the lock
check, frozen (pins, their order, outline and the places of macros and taps against the base's start DEF),
routing, DRC, LVS, grid, IR drop (1.27%), power (133.9 mW), equiv, rtl, crossings, gatesim, bench (0.755),
coverage and mutants. Failed, with no pending row at the time: slack (setup -23.8 ps at SS on 13 endpoints in
the configuration unit's counters, +151.8 ps at TT and +207.8 ps at FF; hold -2.5 ps at FF on one input path
into a scan pin), clocks (one `clk_net` port register 44.3 ps from the mean arrival, against 40), electrical
(slew 0.338 ns against 0.32 on 7 pins) and goals (52.45% utilization against the configuration's 52.4, bounds
set from the placed database, now moved to the routed figure). The own checks pass except clock arrival (SRAM
clocks 50.7 to 140.8 ps ahead at SS, port registers up to 50.0 ps from the mean) and the scan enable tree (33
SE pins five buffers deep). Both revisions' hand-off views were built by `make views` from the renamed copies,
and `check_views.tcl` passed on each.

Since S4's commit, and not yet through a full pass: the tuple output's gate enable through one gate; the SRAM
clock branches on tap buffers, which put every SRAM clock 49.5 to 72.9 ps ahead of its registers at SS and 26.7
to 44.3 ps at FF on C5's placement (run C9, against 52.3 to 146.3 and 24.5 to 85.7); setup repair with the
global routes, which took S4's tree to -10.4 ps at global route from -38.7 ps (run C10); and the net names.
The ECO stage on the routed database (`make eco`, record E1) repaired S3's setup to +11.0 ps before routing,
but its detailed routing covers the whole die and did not finish, so it is not yet in the chain to `finish`.
Each open item stands in `signoff/pending` with its figure and cause.

## Targets and results

Figures come from the run named beside them (records in `runs/`). Slack is sign-off's, at the slow corner
unless stated. S4's figures are sign-off's and the own checks' on copies of S4's layouts with the shared net
names renamed (record S4), at commit `e600438`. Neither revision meets every target yet.

| Target | Specification | Base | Final |
| --- | --- | --- | --- |
| Sustained four-atom terms a cycle | at least 0.75 | 0.755 at `ASM_DEPTH` 6 (sign-off's bench, S4) | 0.755 (sign-off's bench, S4) |
| Conflict-free latency | 12 cycles or fewer | 9 cycles (bench `latency_box`, S4) | 9 cycles (S4) |
| Standard cells | about 49,000 as placed in the plan's estimate; corrected plan about 60,500 at synthesis and 72,500 as placed ("Home buffer specification", section Floorplan) | 60,302 at synthesis, 72,041 placed with taps, 69,120 in the final netlist with 3,207 tree and 2,595 hold cells (S4) | 62,433 at synthesis, 73,655 placed with taps, 70,709 in the final netlist (S4) |
| Utilization | 50% at the floorplan, about 54% for the final revision | 50.38% placed (cells, taps and macros over the core), 26.27% for standard cells over the core less the macros; 51.82% in sign-off's count of the final layout (S4) | 51.01% placed, 27.20% standard cells alone (S4); 52.45% in sign-off's count of the final layout (S4) |
| Outline, pins, macros | 1.6:1 landscape, the same for both revisions | 310.176 x 194.400 um, frozen | the same: sign-off's frozen check against the base's start DEF and `make compare` pass (S4) |
| Setup, SS 0.63 V 100 C, 5% OCV | no violation | -27.2 ps on 78 endpoints (TNS -0.53 ns); +139.3 ps at TT, +193.8 ps at FF (S4) | -23.8 ps on 13 endpoints (TNS -0.10 ns); +151.8 ps at TT, +207.8 ps at FF (S4) |
| Hold at SS and FF | no violation | -6.6 ps at SS (one endpoint), -4.1 ps at FF (9 endpoints) (S4) | +17.3 ps at SS, -2.5 ps at FF (one endpoint) (S4) |
| SLVT share | at most 35% of cells | 13.5% at synthesis, 8.4% in the final netlist (S4) | 13.8% at synthesis, 8.1% in the final netlist (S4) |
| Port budgets | term 470, tuple 330, integrator 375, links 360 ps, from the mean clock arrival | met; port registers within 44.4 ps of the mean arrival at SS, where sign-off allows 46.9 ps (S4) | met; one `clk_net` port register 44.3 ps from the mean arrival, where sign-off allows 40 ps (S4) |
| Clock pin slew at TT | at most 60 ps | 62.6 ps on 7 pins (S4) | 56.7 ps (S4) |
| SRAM clock advance | about 50 ps | 39.9 to 112.7 ps at SS and 17.9 to 67.2 ps at FF (S4, `check_clock_arrival.tcl`); 49.5 to 72.9 and 26.7 to 44.3 ps at the tree stage with the flow since (C9) | 50.7 to 140.8 ps at SS, 19.4 to 88.8 ps at FF (S4) |
| Equivalence and RTL match | proved | pass (S4) | pass (S4) |
| Clock-domain crossings | every crossing listed | pass (S4) | pass (S4) |
| Routing, DRC, LVS | clean | pass, 0 router markers, the deck on 128 of 640 windows (S4) | pass, 0 router markers (S4) |
| Static IR drop | 3% per rail | 1.17% (8.2 mV), 39% of the budget (S4) | 1.27% (8.9 mV), 42% of the budget (S4) |
| Power | no target | 132.1 mW at TT on the bench's workload, 108.0 mW of it the SRAMs' stated power (S4) | 133.9 mW at TT on the bench's workload, 108.0 mW of it the SRAMs' stated power (S4) |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode | built by `make views` from S4's renamed copy, `check_views.tcl` passes | built by `make views` from S4's renamed copy, `check_views.tcl` passes |

## Using it

Tools: the machine's `signoff` command (the project's sign-off, required), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` also needs rumur (Debian package `rumur`), and `make formal`
needs SymbiYosys (`sby`) with the Yices SMT solver.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the port register check, the proofs of `make formal`, the flow through placement with its floorplan check, the cell and Vt check, and sign-off's early check. It took 42 and 51 minutes from clean clones at 8 threads (runs P4 and P5), 27 and 22 minutes with the Kogge-Stone carry chains (runs P7 and P9), 31 minutes at 6 threads beside a full pass (run C5, commit `7e789e9`), and 29 minutes at 4 threads beside sign-off runs (run C12, commit `d569b66`), against an aim of 20 |
| `make bench` | the twelve testbench runs with Verilator (about 15 s), each with the write queue watch and the port rule watch, which hold every registered handshake output and head register to the rule on the present state that it replaced |
| `make bench-selftest` | shows the bench's write queue watch failing on the broken copies `tests/cases/queue_*.patch` |
| `make formal` | the k-induction proofs with SymbiYosys: `intg_wb_ready` is high only where its old rule holds (and the same proof fails on `tests/cases/wb_ready_turn.patch`), and a job never waits for the one-entry write queue, with a cover run that reaches the cases it is about |
| `make formal-selftest` | shows the write queue's properties failing on `tests/cases/queue_slow_drain.patch` |
| `make model` | the Murphi models of the step protocol and the bank pipeline, and their broken copies |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `finish` | one flow stage each, rebuilt when its inputs' content changes; `eco` repairs setup at SS and hold at both corners on the routed database, routes what it changed, and fails if the result is worse than its input (not yet in the chain to `finish`, record E1); `finish` writes the final database, DEF, netlist, abstract, GDS and picture |
| `make signoff` | both revisions from a clean checkout: each to GDS (side by side, one route stage at a time), then each revision's whole `signoff run` (in `build/signoff/home_buffer` and `build/signoff/home_buffer_final`, `SIGNOFF_JOBS` cores: 4 for the base, which runs beside the other revision's routing, and 10 for the final one) beside the project's own checks (below), and `make compare` with its self-test. S3, which built the base alone, took 3 h 6 min (2 h 17 min to GDS at 8 threads, detailed routing at 12, and 49 minutes of sign-off). `SIGNOFF_FLAGS=--record` writes each revision's figures to `runs/signoff.csv`, which sign-off's record check compares later runs with |
| `make selftest` | shows each own check failing on a bad input |
| `make views` | the hand-off views of the finished layout in `FLOW_DIR` (GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC of both modes) into `FLOW_DIR/views`, with `check_views.tcl`; it does not run the flow, and took about 6 minutes on S2's database at 3 threads a session, two sessions at a time |
| `make picture` | the floorplan picture of `PICTURE_DB` (`FLOW_DIR/6_final.odb` by default) as `FLOW_DIR/floorplan.png` |
| `make sizes` | the cell counts by unit from synthesis to the final netlist, as `FLOW_DIR/reports/unit_sizes.txt` |
| `make final-rtl` | copies `rtl/` and `tb/` to `build/final` and applies `eco/home_buffer_final.patch`, the final revision; fails if the patch does not apply exactly |
| `make final-bench` | the twelve testbench runs on the final revision, then `eco/forward_tb.sv`, the gather unit alone with a write queue that the bench fills |
| `make final-selftest` | shows the forward testbench failing on the base revision and on the bad copies of the final one in `tests/cases/` |
| `make final-place` (and `final-synth` to `final-finish`) | the same stages for the final revision in `build/final`, from the RTL in `build/final/rtl` and the base revision's floorplan; `make final-rtl` fills that folder |
| `make compare` | the final revision's placed database against the base's (`COMPARE_BASE`, `COMPARE_FINAL`); `make compare-selftest` shows it failing on a copy with one macro moved |

The project's own checks cover what sign-off does not measure:

| Script | What it does |
| --- | --- |
| `scripts/check_port_registers.py` | every output of the RTL straight from a flop, on Yosys's flat generic netlist (ties allowed) |
| `scripts/check_cells.py` | SLVT share of the cells (at most 35%) and the cell count of a netlist |
| `scripts/check_floorplan.tcl` | utilization at the floorplan and on a later database, with the standard-cell figure beside it, keep-out, pin sides, macro orientation, chains and layers |
| `scripts/scan_enable_tree.tcl` | every SE pin reached from `scan_en` through at most four buffers and an even number of inverters, on the placed and the final database |
| `scripts/check_clock_arrival.tcl` | insertion delay, the port registers against their clock's mean arrival (30 ps), and each SRAM clock 25 to 75 ps ahead of the registers that drive it, one corner a session |
| `scripts/xcheck.sh` | a four-state Icarus simulation of a netlist in which no control output is unknown after reset |
| `scripts/scan_flush.sh` | a scan shift simulation through every chain of a database |
| `scripts/placement_picture.py` | the placement picture above, from a GDS |
| `scripts/check_views.tcl` | each Liberty model read afresh in `sta` with its pins and arcs, the LEF's pins, and a shorter clock-to-output at FF than at SS on every clocked output |
| `scripts/floorplan_picture.py` | the floorplan picture from `scripts/floorplan_dump.tcl`'s data: outline, SRAM banks, keep-out, pin groups and cell density |
| `scripts/unit_sizes.py` | cells, flops, clock-tree, hold and repair buffers by top-level unit |
| `scripts/compare_floorplan.tcl` | die, core, pins and their order, macros, taps, keep-out and supply grid of two databases, which must be equal |

The conflict-free latency is measured by the bench's `latency_box` run, which fails over 12 cycles and prints the
figure that sign-off's goal `bench_latency_cycles` holds to 12.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `tb/` | the self-checking testbench and its reference model |
| `eco/` | the final revision as a patch on `rtl/`, and the gather unit's forward testbench |
| `model/` | Murphi models and the throughput cycle model |
| `formal/` | the SymbiYosys proofs of `intg_wb_ready` and of the write queue, their harnesses and the clock gate and SRAM stand-ins they need |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the frozen outline |
| `scripts/` | the project's own checks |
| `tests/cases/` | bad inputs for the own checks' self-tests |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, report excerpts and the layout picture |
