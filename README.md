# home_buffer

The atom home buffer of one compute node of a molecular-dynamics accelerator, in ASAP7 at 1.067 GHz.
Eight position banks and eight velocity banks hold 2,048 slots of home and halo atoms, a two-choice hashed
directory maps 22-bit atom IDs to slots, and a four-port crossbar gathers up to four positions a cycle for the
bonded terms that the node computes. A midpoint filter keeps a term only when its centre lies in the node's home
box. The rehome unit streams atoms to the integrator between gather phases, exports the ones that left the box
and takes in arrivals, and two credit-based links on their own clock carry the atoms and the configuration.

![Placement of run S1](runs/s1_placement.png)

The picture is the GDS that the finish stage made from the global-route database of run S1 (record F1), drawn by
`scripts/placement_picture.py`: cell active area in blue, M5 in red (the grid's via stacks), with the filler
cells left out. The white columns are the 20 SRAMs, which have no layout in the kit, and the white square is the
monitor's keep-out. S1's routed database was lost before its GDS was written (record S1).

## Status

The design is not signed off. RTL freeze was declared at commit `a33170c`, with the die that its netlist gave at
50% utilization frozen in `flow/outline.tcl`: 310.176 x 194.400 um (60,298 um2, 1.596:1). Since the freeze the
RTL has changed once, for the second review of the plan (design review R20 to R25: halo copy on export, end-of-list
marker, DONE packet). Those changes have passed the bench, coverage and the mutants, but not the flow: the layout
of run S1 is of the frozen RTL.

The first full pass, `make signoff` from a clean clone (run S1, commit `4501d1d`, frozen RTL), went through
placement, the clock tree with setup and hold repair, global routing with no overflow, and detailed routing to
0 markers and 0 antenna violations in 2 h 59 min. A wire-length sum in the route stage then failed, and make
deleted the routed database, so the run reached neither extraction nor GDS, and no whole sign-off report exists
yet. The route stage now keeps its routed database whatever fails later. Sign-off's logic checks on S1's
global-route database passed equivalence, the RTL match, crossings and size (record F1). The fixes found on the
way (bus ports, the grid's V6 via pitch, M2 kept for the router, the route stage itself) have not been through a
full pass yet.
What is open against the specification stands in `signoff/pending`, each row with its figure.

## Targets and results

Figures come from the run named beside them (records in `runs/`). Slack is at the slow corner.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained four-atom terms a cycle | at least 0.75 | 0.755 at `ASM_DEPTH` 6 | bench `workload` (sign-off's bench, CI run P4) |
| Conflict-free latency | 12 cycles or fewer | 9 cycles | bench `latency_box` |
| Standard cells | about 49,000 as placed | 60,523 at synthesis, 72,597 placed, 9,641 hold buffers after the tree | S1 |
| Utilization | 50% at the floorplan | 49.78% (cells, taps and macros over the core), 25.38% for standard cells over the core less the macros | S1 |
| Outline | 1.6:1 landscape | 310.176 x 194.400 um, frozen | S1 |
| Setup, SS 0.63 V 100 C, 5% OCV | no violation | -45.5 ps at global route (TNS -9.9 ns); not yet extracted | S1 |
| Hold at SS and FF | no violation | +15.1 ps at SS and +12.4 ps at FF at global route | S1 |
| SLVT share | at most 35% of cells | 14.7% at synthesis | S1 |
| SRAM clock advance | about 50 ps | -7.9 to 76.2 ps at SS, -25.4 to 63.0 ps at FF | S1, `check_clock_arrival.tcl` |
| Equivalence and RTL match | proved | pass | F1 (sign-off's equiv and rtl) |
| Clock-domain crossings | every crossing listed | pass | F1 |
| Routing | no violation | 0 router markers and 0 antenna violations after 26 passes; the database was then lost, so not extracted | S1 |
| DRC, LVS, IR drop, power | clean, 3% per rail | not yet run on a routed database; the deck found 3,376 V6 spacing markers in the grid on an exploratory GDS, fixed since and not rerun | R0 |

## Using it

Tools: the machine's `signoff` command (the project's sign-off, required), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` also needs rumur (Debian package `rumur`).

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its floorplan check, the cell and Vt check, and sign-off's early check. It took 42 and 51 minutes from clean clones at 8 threads (runs P4 and P5), against an aim of 20 |
| `make bench` | the twelve testbench runs with Verilator (about 12 s) |
| `make model` | the Murphi models of the step protocol and the bank pipeline, and their broken copies |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish` | one flow stage each, rebuilt when its inputs' content changes; `finish` writes the final database, DEF, netlist, abstract, GDS and picture |
| `make signoff` | every stage to GDS from a clean checkout, the whole `signoff run`, and the project's own checks (below); it takes hours |
| `make selftest` | shows each own check failing on a bad input |

The project's own checks cover what sign-off does not measure:

| Script | What it does |
| --- | --- |
| `scripts/check_cells.py` | SLVT share of the cells (at most 35%) and the cell count of a netlist |
| `scripts/check_floorplan.tcl` | utilization at the floorplan and on a later database, with the standard-cell figure beside it, keep-out, pin sides, macro orientation, chains and layers |
| `scripts/check_clock_arrival.tcl` | insertion delay, the port registers against their clock's mean arrival (30 ps), and each SRAM clock 25 to 75 ps ahead of the registers that drive it, one corner a session |
| `scripts/xcheck.sh` | a four-state Icarus simulation of a netlist in which no control output is unknown after reset |
| `scripts/scan_flush.sh` | a scan shift simulation through every chain of a database |
| `scripts/placement_picture.py` | the placement picture above, from a GDS |

The conflict-free latency is measured by the bench's `latency_box` run, which fails over 12 cycles and prints the
figure that sign-off's goal `bench_latency_cycles` holds to 12.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models and the throughput cycle model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the frozen outline |
| `scripts/` | the project's own checks |
| `tests/cases/` | bad inputs for the own checks' self-tests |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, report excerpts and the layout picture |
