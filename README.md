# home_buffer

The atom home buffer of one compute node of a molecular-dynamics accelerator, in ASAP7 at 1.067 GHz.
Eight position banks and eight velocity banks hold 2,048 slots of home and halo atoms, a two-choice hashed
directory maps 22-bit atom IDs to slots, and a four-port crossbar gathers up to four positions a cycle for the
bonded terms that the node computes. A midpoint filter keeps a term only when its centre lies in the node's home
box. The rehome unit streams atoms to the integrator between gather phases, exports the ones that left the box
and takes in arrivals, and two credit-based links on their own clock carry the atoms and the configuration.

![Floorplan of run S14, base revision](runs/s14_base.png)

The picture is run S14's final database of the base revision, drawn by `make picture`
(`scripts/floorplan_picture.py`): the 20 SRAM banks (position, velocity and directory), the monitor's keep-out,
the pin groups on the die edges, and the standard-cell area in 2 um bins. Routing is left out. The final
revision has the same outline, pins and macros.

## Sign-off status

The block is signed off by the machine's `signoff` command against the locked limits in
`signoff/home_buffer.limits.toml`. Only its verdict SIGNOFF PASS counts.

| Revision | Sources | Last layout and sign-off | Verdict |
| --- | --- | --- | --- |
| base | the current ones (the directory insert's four walks, commit `208fbe1`) | run S14: route stage, ECO stage, patch stage, finish, own checks and `signoff run` of commit `5cbe557` | **SIGNOFF PASS** for `home_buffer`, 28 checks passed, and every own check passes |
| final | the current ones | run S15: from synthesis through the route, ECO and patch stages (the patch routed from the guides, commit `b7fe1ea`), finish, own checks and `signoff run` | **SIGNOFF PASS** for `home_buffer_final`, 29 checks passed, and every own check passes |

Record S14 (runs/s14.rst) gives the base's stage figures and record S15 (runs/s15.rst) the final revision's;
runs/signoff.csv holds both revisions' sign-off rows. The base was laid out with the patch stage script of
commit `5cbe557`. That script has changed since: the clock net lookup of `7832f4a`, which by the names in record
S14 finds the same nets on the base; and in `b7fe1ea` the final revision's route from the guides, which the base
does not take, and a capture of the router's log around the base's route, which adds no router command. The
base has not been laid out again with the changed script, so this is reasoning, not a run.

Release 1.0 is the tag `v1.0`, with the design sources of commit `1346fd5` (run S5). Neither revision was signed
off at that release. Record S5 lists what was open then.

## Targets and results

The base's figures come from run S14 (record S14, sign-off of commit `5cbe557`), the final revision's from run S15
(record S15, sign-off of commit `632bbb2`). Both are of the current sources. Slack is sign-off's, at the slow
corner unless stated.

| Target | Specification | Base, run S14 | Final, run S15 |
| --- | --- | --- | --- |
| Sustained four-atom terms a cycle | at least 0.75 on the bench's workload at `ASM_DEPTH` 6 | 0.755 | 0.755 |
| Conflict-free latency | 12 cycles or fewer | 9 cycles (bench `latency_box`) | 9 cycles |
| Standard cells | about 60,500 at synthesis and 72,500 as placed in the corrected plan ("Home buffer specification", section Floorplan) | 60,409 at synthesis, 69,706 in the final layout | 62,741 at synthesis, 71,617 in the final layout |
| Utilization | 50% at the floorplan, about 54% for the final revision | 51.95% in sign-off's count of the final layout | 52.56% in sign-off's count of the final layout |
| Outline, pins, macros | 1.6:1 landscape, the same for both revisions | 310.176 x 194.400 um, frozen | the same: sign-off's frozen check against the base's start DEF and `make compare` pass |
| Setup, SS 0.63 V 100 C, 5% OCV | no violation | met: +13.2 ps, with +127.8 ps at TT and +168.5 ps at FF | met: +20.9 ps, with +145.3 ps at TT and +188.7 ps at FF |
| Hold at SS and FF | no violation | met: +22.9 ps at SS, +12.7 ps at TT, +8.0 ps at FF | met: +24.4 ps at SS, +15.3 ps at TT, +7.7 ps at FF |
| SLVT share | at most 35% of cells | 13.7% at synthesis, 10.3% in the final netlist | 13.9% at synthesis, 8.3% in the final netlist |
| Port budgets | term 470, tuple 330, integrator 375, links 360 ps, from the mean clock arrival | met; port registers within 31.7 ps of the mean arrival in sign-off's count, where it allows 46.9 ps | met; port registers within 24.3 ps of the mean arrival in sign-off's count, where it allows 46.9 ps |
| Clock pin slew at TT | at most 60 ps | 48.7 ps | 54.1 ps |
| Signal slew at SS | at most 0.32 ns | met, 0.308 ns worst | met, 0.286 ns worst |
| SRAM clock advance | about 50 ps | 54.0 to 72.2 ps at SS and 33.2 to 52.3 ps at FF, all inside (`check_clock_arrival.tcl`, aim 25 to 75) | 53.4 to 69.9 ps at SS and 34.8 to 45.6 ps at FF, all inside |
| Equivalence and RTL match | proved | pass | pass |
| Clock-domain crossings | every crossing listed | pass | pass |
| Routing, DRC, LVS | clean | pass, 0 router markers, the deck on 128 of 640 windows | pass, 0 router markers, the deck on 128 of 640 windows with 0 judged markers |
| Static IR drop | 3% per rail | 1.73% (12.1 mV) on VDD, 1.25% on VSS | 1.17% (8.2 mV) on VDD, 1.92% (13.4 mV) on VSS |
| Power | no target | 132.2 mW at TT on the bench's workload, 108.0 mW of it the SRAMs' stated power | 134.3 mW at TT on the bench's workload, 108.0 mW of it the SRAMs' stated power |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode | built by `make views THREADS=3` from S14's database, `check_views.tcl` passes | built by `make views FLOW_DIR=build/final THREADS=3` from S15's database, `check_views.tcl` passes |

## Using it

Tools: the machine's `signoff` command (the project's sign-off, required), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` also needs rumur (Debian package `rumur`), and `make formal`
needs SymbiYosys (`sby`) with the Yices SMT solver.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the twelve runs of `make bench`, the port register check, the proofs of `make formal`, the flow through placement with its floorplan check, the cell and Vt check, and sign-off's early check. It took 36 minutes at 8 threads alone on the machine (run C20, commit `f12bb19`), against an aim of 20 |
| `make bench` | the twelve testbench runs of `design.json` with Verilator (about 35 s), the review run with its thirteen parts among them (`step_behind_end` and `directory_fill` the last two; each part also runs alone under its name), each with the write queue watch and the port rule watch, which hold every registered handshake output and head register to the rule on the present state that it replaced |
| `make bench-selftest` | shows the bench's write queue watch failing on the broken copies `tests/cases/queue_*.patch`, the `step_behind_end` run failing on `tests/cases/step_behind_end.patch`, the `core_reset` run failing on `tests/cases/core_reset_early.patch`, whose core acts on its reset at the first edge, the `net_reset` run failing on `tests/cases/net_reset_late.patch`, whose network side acts on its reset an edge after the void edge, and the `directory_fill` run failing on `tests/cases/directory_single_walk.patch`, whose directory insert makes one walk before the stash |
| `make formal` | the k-induction proofs with SymbiYosys: `intg_wb_ready` is high only where its old rule holds (and the same proof fails on `tests/cases/wb_ready_turn.patch`), and a job never waits for the one-entry write queue, with a cover run that reaches the cases it is about. A bounded search of 30 steps (15 `clk_core` cycles) from a reset of both domains, with the reset sweep cut to four rows, must then fail on that patch with a trace from the reset, at step 25, and pass on the RTL. The two bounded runs take about 20 seconds |
| `make formal-selftest` | shows the write queue's properties failing on `tests/cases/queue_slow_drain.patch` |
| `make model` | the Murphi models of the step protocol and the bank pipeline, and their broken copies |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route` | one flow stage each, rebuilt when its inputs' content changes. `route` repairs with the global routes (slew to a 20% margin with the scan enable tree held out, setup to a 20 ps margin, useful skew for the endpoints that setup repair leaves, setup again, hold) and then routes in detail once |
| `make eco` | works on the extracted routed database: useful skew where a stage's end can take a later clock (record E2), a buffer at the registers of a clock net with a register clock pin over 60 ps of slew at SS, one buffer in front of the clock pin of a port register over 22 ps early against its clock's mean (record S11), the scan enable tree restored and the SRAM clock branches trimmed, then slew, setup and hold repair, a new detailed route of the whole die from the guides, extraction, and a judgement against its input (a met slack stays met, a missed one may not get worse, no new marker). In a full pass (`ROUTE_GATE=0`) a rejected ECO hands its input on. A last session chooses the SRAM clock branch buffers' threshold flavours on the routed, extracted result where a branch has less than 2 ps to the edges of its 25 to 75 ps window (`flow/eco_flavours.tcl`: the flavours share footprint and pins, so no new route) |
| `make patch` | `flow/eco_patch.tcl` on the ECO stage's routed result with its extracted wires, even where the judgement took the input back: it takes out a clock slew buffer that still leaves a register clock pin over 60 ps at SS, gives each group of that net's registers within 12 um a buffer of its own, repairs setup and hold to the ECO stage's margins, routes, and is judged against the route stage's layout. The base's patch routes only the changed nets among the old wires; the final revision's routes the whole die from the guides (`PATCH_ROUTE=whole`), since the route among the old wires stopped on a pin far from its patch (record S15). The flavour session then runs on its result. Where the patch does not stand, or has nothing to do, the ECO stage's result goes on (record S14) |
| `make finish` | the final database, DEF, netlist, abstract, GDS and picture |
| `make signoff` | both revisions from a clean checkout: each to GDS (side by side, one route stage at a time), then each revision's whole `signoff run` (in `build/signoff/home_buffer` and `build/signoff/home_buffer_final`) beside the project's own checks (below), and `make compare` with its self-test. Each sign-off run takes the route lock, so that none runs beside a detailed route. `SIGNOFF_FLAGS=--record` writes each revision's figures to `runs/signoff.csv`, which sign-off's record check compares later runs with. `make signoff-revision` (`REVISION=final` for the other) does one revision; `SIGNOFF_ROUTE_GATE=1` signs off a build whose route and ECO stages were made by `make route` and `make eco` with the gate on, which the stamps would otherwise rebuild. In run S14 the base took 2 h 50 min in its route stage, 2 h 3 min in its ECO stage, 1 h 15 min in its patch and 82 minutes in sign-off at 10 jobs, with detailed routing at 12 threads and up to 39 GB. In run S15, alone on a newer machine of the same kind, the final revision took 67 minutes in its route stage, 57 in its ECO stage, 65 in its patch and 41 in sign-off |
| `make selftest` | shows each own check failing on a bad input |
| `make views` | the hand-off views of the finished layout in `FLOW_DIR` (GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC of both modes) into `FLOW_DIR/views`, with `check_views.tcl`; it does not run the flow (final revision: `make views FLOW_DIR=build/final`) |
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
| `scripts/check_reset_timing.tcl` | the reset assertion at the slow corner, or at FF with `CHECK_CORNER=fast`. Every endpoint that a reset synchronizer's last stage reaches has a timed path from its reset pin through the stage's clear arc, and every endpoint of a domain's reset register a timed path from it, none with negative slack. The hold side lifts the SDC's hold exception on the reset pins and times each pin from its clock's mean arrival at the registers. It requires a timed hold path with no negative slack at the domain's reset register, which then cannot take the assertion at the edge that drove the pin. On run S14's final database of the base (record S14) that slack is 129.1 ps for `rst_core_n` and 146.1 ps for `rst_net_n` at SS. The other domain's register gets its min arrival only, since its clock is asynchronous to the pin. The self-tests leave the clear arcs untimed, as OpenSTA does by default, and time the pins' min side from the ideal clock edge, as the SDC states it, and each must fail |
| `scripts/xcheck.sh` | a four-state Icarus simulation of a netlist in which no control output is unknown after reset |
| `scripts/scan_flush.sh` | a scan shift simulation through every chain of a database |
| `scripts/placement_picture.py` | a placement picture from a GDS |
| `scripts/check_views.tcl` | each Liberty model read afresh in `sta` with its pins and arcs, the LEF's pins, and a shorter clock-to-output at FF than at SS on every clocked output |
| `scripts/floorplan_picture.py` | the floorplan picture from `scripts/floorplan_dump.tcl`'s data: outline, SRAM banks, keep-out, pin groups and cell density |
| `scripts/unit_sizes.py` | cells, flops, clock-tree, hold and repair buffers by top-level unit |
| `scripts/compare_floorplan.tcl` | die, core, pins and their order, macros, taps, keep-out and supply grid of two databases, which must be equal |

The conflict-free latency is measured by the bench's `latency_box` run, which fails over 12 cycles and prints the
figure that sign-off's goal `bench_latency_cycles` holds to 12.

## Known gaps

- The base revision has not been laid out with the patch stage script of commit `b7fe1ea` (see Sign-off
  status). A full `make signoff` builds it with that script.
- The final revision's patch routes the whole die again from the guides, which took 1 h 1 min in run S15,
  because its route among the old wires stopped on a pin without an access point. The recovery that frees
  such a pin's net and routes once more reads the router's log; it was tried on a raised error, not on a real
  router stop.
- The ECO stage's clock pin slew step puts one buffer on all of a net's registers, however far apart they
  lie. The patch stage mends its result after the route (run S14). The step itself is unchanged, so that a
  built ECO stage stays valid.
- The `directory_fill` part of the review run guards the insert's four walks on one ID set, on which a single
  walk drops four arrivals. The rating of 1,536 atoms itself rests on the model's fill study, not on the bench.
  Which inserts would drop on such a set depends on when each one starts against the engine's free-running
  LFSR, so a change of the import link's timing can make the set easier.
- The bounded search of `make formal` runs on copies whose reset sweep is cut to four rows. The full sweep of
  256 rows is searched by no bounded run.
- The reset check's hold side holds only if a neighbour drives the reset pin from a register clocked no
  earlier than the block's registers' mean arrival ("Home buffer interface", section Resets). The SDC still
  counts the pins' min input delay from the ideal edge and keeps no hold check on them, so sign-off does not
  see this side.
- A box write that the network interface sends between END and the next step's STEP is processed inside the
  old step while its writebacks are still open. Review item R17 ("Home buffer design review") requires box
  writes between steps, and the interface does not say whether the time after END counts as such.
- The port registers' margin in the own clock-arrival check is small: on S14's base the integrator port's
  are 28.4 ps from their clock's mean arrival at SS, and on S15's final revision the tuple port's 27.8 ps,
  against 30.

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
| `runs/` | the table of runs (`runs/runs.rst`), a record of each run that decided something, report excerpts and the layout pictures |

## History

RTL freeze was declared at commit `a33170c`, with the die that its netlist gave at 50% utilization frozen in
`flow/outline.tcl`: 310.176 x 194.400 um (60,298 um2, 1.596:1). Each later change of the RTL follows a review
item in "Home buffer design review" or an issue of a run, and the run records give the layouts that each
change took. The main steps since release 1.0:

- Runs S6 to S9 brought in the ECO stage and the route stage's repair with the global routes. The base first
  gave SIGNOFF PASS in run S7 (record S7), with own checks that failed on its scan enable tree and its clock
  arrival.
- Run S11 took the final revision through the ECO stage. It failed sign-off on the clock pin slew of four
  registers and the own clock-arrival check on one port register, and commit `e2f2ae0` added the ECO steps
  for both.
- Runs S12 and S13 built the sources in which the rehome unit holds a STEP that comes after END for the next
  step (commit `59e3143`) and each domain's reset is registered after its synchronizer, with the reset
  assertion timed through the synchronizers' clear arcs (commit `58fe9fc`). The base gave SIGNOFF PASS in S13.
- Run S14 built the current sources, with the directory insert's four walks (commit `208fbe1`), and added
  the patch stage (commit `5cbe557`). The base gave SIGNOFF PASS in S14.
- Run S15 built the final revision of the same sources from synthesis, and it gave SIGNOFF PASS.
