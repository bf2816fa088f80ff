# home_buffer

The atom home buffer of one compute node of a molecular-dynamics accelerator, in ASAP7 at 1.067 GHz.
Eight position banks and eight velocity banks hold 2,048 slots of home and halo atoms, a two-choice hashed
directory maps 22-bit atom IDs to slots, and a four-port crossbar gathers up to four positions a cycle for the
bonded terms that the node computes. A midpoint filter keeps a term only when its centre lies in the node's home
box. The rehome unit streams atoms to the integrator between gather phases, exports the ones that left the box
and takes in arrivals, and two credit-based links on their own clock carry the atoms and the configuration.

![Floorplan of run S3](runs/s3_floorplan.png)

The picture is run S3's database after the clock-tree stage, drawn by `make picture`
(`scripts/floorplan_picture.py`): the 20 SRAM banks (position, velocity and directory), the monitor's keep-out,
the pin groups on the die edges, and the standard-cell area in 2 um bins. Routing is left out.

## Status

Neither revision is signed off. RTL freeze was declared at commit `a33170c`, with the die that its netlist gave
at 50% utilization frozen in `flow/outline.tcl`: 310.176 x 194.400 um (60,298 um2, 1.596:1). Since the freeze
the RTL has changed three times, each after a review recorded in "Home buffer design review": for the second
review of the plan (R20 to R25: halo copy on export, end-of-list marker, DONE packet); to drive every output
straight from a register (R26 to R29), since run S2 missed the integrator outputs' budget; and to cut the
position write queue to the one entry that its rate needs (R30 to R32), which the bench and a proof show it
never exceeds.

Run S3 (`make signoff` from a clean clone of commit `acd1d0d` beside the project's checkout, record S3) took
the base through the new clock-tree stage of record C4 to GDS and the whole sign-off run. Sign-off passed 25
checks, the lock check among them, and left open:

- slack: setup -44.3 ps at SS on 83 endpoints, all from the input port `intg_wb_valid` into the rehome unit's
  job register (S2: -75.7 ps on 442 endpoints in the midpoint filter and -18.7 ps at 12 outputs); hold is met,
  +4.9 ps at FF;
- clocks: six port registers of the gather unit's write-queue word up to 68.9 ps from the mean clock arrival
  at SS and 51.4 ps at TT, against 46.9 ps (S2: 34 registers); clock pin slew at TT now passes (57.7 ps).

Its electrical check failed only on the pending row of S2's unbuffered `test_mode`, which placement now
buffers, so the row is gone. S3 needed 5,777 hold buffers against S2's 11,581. The own clock-arrival check
fails at both corners (SRAM clocks 41 to 149 ps ahead of their registers at SS, port registers 54 ps early).
S3 has neither the registered outputs nor the one-entry queue nor the scan enable's own tree, which came after
its commit and have not been through a full pass.

The final revision, `home_buffer_final`, is the patch in `eco/` applied by `make final-rtl`. Its forwarding
logic returns the same data as the base and, inside this block, never fires, since the write queue never holds
a write that a waiting gather could take ("Home buffer specification", section Bank grant and write queue).
Run F3 placed it in the base's floorplan with the same pins, macros and taps: 76,372 cells, 50.87% at the
floorplan, -1.3 ps at placement, with 354 ps to spare on the crossbar's path into the port registers where the
forward select sits. Its tree, routing and sign-off have not been run.

Each open item stands in `signoff/pending` with its figure and cause. Since S3's commit, `scan_en` also has a
buffer tree of its own, four buffers deep, where placement had built chains of up to 86 (record P10), and hold
repair leaves the shift connections under one leaf buffer at a 5 ps margin, which took the tree stage's hold
buffers on S3's database from 5,271 to 1,991 (record H1). Run C6 took the current RTL and flow through the
tree stage: setup repair left -73.1 ps on the path from `intg_out_ready` into the clock gate of the new
stream-out head register, which needs a fix before the next full pass, and hold repair needed 3,003 buffers
(record C6). None of this has been routed yet.

The ECO stage between route and finish repairs the last misses on the routed database. On a copy of S3's
database (run E1) it resized 48 cells and added a clone and one hold buffer, which took setup at SS from -36.7
to +11.0 ps and hold at FF from +4.9 to +9.7 ps before detailed routing, with the changed nets timed from
global routes. Its detailed routing did not finish: the router covers the whole die in every pass, and the
first pass took 46 minutes at 4 threads and 35.6 GB and left 811 markers. So `make eco` stands apart, and
`finish` still reads the route stage's database.

## Targets and results

Figures come from the run named beside them (records in `runs/`). Slack is sign-off's, at the slow corner
unless stated, where the run went through sign-off (S3), and the flow's own estimate where it did not (F3,
which names the stage). Neither revision meets every target yet.

| Target | Specification | Base | Final |
| --- | --- | --- | --- |
| Sustained four-atom terms a cycle | at least 0.75 | 0.755 at `ASM_DEPTH` 6 (sign-off's bench, S3; `make bench` at `db63beb`) | 0.755 (`make final-bench` at `db63beb`) |
| Conflict-free latency | 12 cycles or fewer | 9 cycles (bench `latency_box`, S3) | 9 cycles (`make final-bench`) |
| Standard cells | about 49,000 as placed in the plan's estimate; corrected plan about 60,500 at synthesis and 72,500 as placed ("Home buffer specification", section Floorplan) | 60,559 at synthesis, 72,344 placed with taps, 72,475 in the final netlist with 3,139 tree and 5,777 hold cells (S3); S2 had 79,835 with 11,581 hold buffers | 65,186 at synthesis, 76,372 placed (F3) |
| Utilization | 50% at the floorplan, about 54% for the final revision | 49.80% at the floorplan (cells, taps and macros over the core), 25.41% for standard cells over the core less the macros; 52.80% in sign-off's count of the final layout (S3) | 50.87% at the floorplan, 27.00% standard cells alone (F3) |
| Outline, pins, macros | 1.6:1 landscape, the same for both revisions | 310.176 x 194.400 um, frozen | the same, `make compare` passes on F3 |
| Setup, SS 0.63 V 100 C, 5% OCV | no violation | -44.3 ps on 83 endpoints (TNS -1.02 ns); +57.8 ps at TT, +112.7 ps at FF (S3) | -1.3 ps at placement (F3) |
| Hold at SS and FF | no violation | +24.1 ps at SS, +4.9 ps at FF (S3) | not run |
| SLVT share | at most 35% of cells | 16.2% at synthesis, 9.5% in the final netlist (S3) | 14.2% at synthesis (F3's netlist) |
| Port budgets | term 470, tuple 330, integrator 375, links 360 ps, from the mean clock arrival | outputs met; inputs met except `intg_wb_valid` (-44.3 ps); six port registers up to 68.9 ps from the mean arrival at SS, where sign-off allows 46.9 ps (S3); every output now straight from a register (`check_port_registers.py`, after S3) | not run |
| SRAM clock advance | about 50 ps | 41.3 to 148.6 ps at SS and 17.8 to 78.1 ps at FF (S3, `check_clock_arrival.tcl`) | not run |
| Equivalence and RTL match | proved | pass (S3) | not run |
| Clock-domain crossings | every crossing listed | pass (S3) | not run |
| Routing, DRC, LVS | clean | pass, the deck on 128 of 640 windows (S3) | not run |
| Static IR drop | 3% per rail | 1.34% (S3) | not run |
| Power | no target | 131.4 mW at TT on the bench's workload, 108.0 mW of it the SRAMs' stated power (S3) | not run |

## Using it

Tools: the machine's `signoff` command (the project's sign-off, required), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` also needs rumur (Debian package `rumur`), and `make formal`
needs SymbiYosys (`sby`) with the Yices SMT solver.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the port register check, the proofs of `make formal`, the flow through placement with its floorplan check, the cell and Vt check, and sign-off's early check. It took 42 and 51 minutes from clean clones at 8 threads (runs P4 and P5), 27 and 22 minutes with the Kogge-Stone carry chains (runs P7 and P9), and 31 minutes at 6 threads beside a full pass (run C5, commit `7e789e9`), against an aim of 20 |
| `make bench` | the twelve testbench runs with Verilator (about 15 s), each with the write queue watch and the port rule watch, which hold every registered handshake output and head register to the rule on the present state that it replaced |
| `make bench-selftest` | shows the bench's write queue watch failing on the broken copies `tests/cases/queue_*.patch` |
| `make formal` | the k-induction proofs with SymbiYosys: `intg_wb_ready` is high only where its old rule holds (and the same proof fails on `tests/cases/wb_ready_turn.patch`), and a job never waits for the one-entry write queue, with a cover run that reaches the cases it is about |
| `make formal-selftest` | shows the write queue's properties failing on `tests/cases/queue_slow_drain.patch` |
| `make model` | the Murphi models of the step protocol and the bank pipeline, and their broken copies |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `finish` | one flow stage each, rebuilt when its inputs' content changes; `eco` repairs setup at SS and hold at both corners on the routed database, routes what it changed, and fails if the result is worse than its input (not yet in the chain to `finish`, record E1); `finish` writes the final database, DEF, netlist, abstract, GDS and picture |
| `make signoff` | every stage to GDS from a clean checkout, then the whole `signoff run` (`SIGNOFF_JOBS` cores, 10 by default) beside the project's own checks (below); 3 h 6 min in run S3 (2 h 17 min to GDS at 8 threads, detailed routing at 12, and 49 minutes of sign-off), 3 h 38 min in S2. `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`, which sign-off's record check compares later runs with |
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
