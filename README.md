# home_buffer

The atom home buffer of one compute node of a molecular-dynamics accelerator, in ASAP7 at 1.067 GHz.
Eight position banks and eight velocity banks hold 2,048 slots of home and halo atoms, a two-choice hashed
directory maps 22-bit atom IDs to slots, and a four-port crossbar gathers up to four positions a cycle for the
bonded terms that the node computes. A midpoint filter keeps a term only when its centre lies in the node's home
box. The rehome unit streams atoms to the integrator between gather phases, exports the ones that left the box
and takes in arrivals, and two credit-based links on their own clock carry the atoms and the configuration.

No layout picture is committed yet: the block has no GDS, and OpenROAD could not write an image of the placed database on this machine.

## Targets and results

Figures come from the run named beside them (records in `runs/`). Slack is at the slow corner.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained four-atom terms a cycle | at least 0.75 (0.65 at `ASM_DEPTH` 6) | 0.755 at `ASM_DEPTH` 6 | bench `workload`, commit 42f52a3 |
| Conflict-free latency | 12 cycles or fewer | 9 for terms whose IDs all hit the reuse window; terms with a lookup are not measured by the bench (review finding R18) | bench `latency_box` |
| Standard cells | about 49,000 as placed | 59,631 at synthesis, 72,201 placed | P3 |
| Utilization | 50% at the floorplan | 49.82% (cells, taps and macros over the core) | P3 |
| Outline | 1.6:1 landscape | 309.528 x 193.860 um | P3 |
| Setup, SS 0.63 V 100 C, 5% OCV | no violation | -5.0 ps after placement with ideal clocks; -195 ps after the clock tree, before setup repair there | P3, C2 |
| Hold at SS and FF | no violation | after the clock tree and hold repair: +14.6 ps at SS, -19.3 ps at FF | C2 |
| SLVT share | at most 35% of cells | 13.7% at synthesis | P3 |
| Static IR drop, DRC, LVS | 3% per rail, clean | not yet run | |

The design is not signed off. Closed: the RTL of every unit at full size, the testbench with its eleven runs,
sign-off's lock, design, bench and mutant checks, and placement within the trial netlist's 47 ps of the period
(records P2 and P3), with every scan chain shifting. Open: setup repair after the clock tree (record C2 is at -195 ps before it), routing, GDS, the whole
sign-off run and RTL freeze. The cell count is about 47% over the plan (design review R19).
What is open against the specification's limits stands in `signoff/pending`.

## Using it

Tools: the machine's `signoff` command (the project's sign-off, required), Yosys with read_slang, OpenROAD,
Verilator, KLayout, Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
`make model` also needs rumur (Debian package `rumur`).

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the flow through placement with its floorplan check, the cell and Vt check, and sign-off's early check. It took 39 minutes from a clean checkout at 8 threads, against an aim of 20 |
| `make bench` | every testbench run with Verilator |
| `make model` | the Murphi models of the step protocol and the bank pipeline |
| `make synth`, `floorplan`, `pdn`, `place` | one flow stage each, rebuilt when its inputs' content changes |
| `make cts`, `route`, `finish` | clock tree, routing, and the final database with GDS, netlist, abstract and picture (record C1 has the first run, which stopped at global route) |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models and the throughput cycle model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
