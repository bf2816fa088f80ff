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

## The current sources: the base revision SIGNOFF PASS in run S14

The directory insert now makes up to four walks before it takes a stash entry (commit `208fbe1`), where it
made one and could drop an arrival below the rating of 1,536 atoms ("Home buffer specification", section
Capacity). Run S14 builds both revisions from synthesis with them (record S14).

The base went through its route stage (0 markers; setup +14.8 ps, hold +19.9 / +6.7 ps at SS / FF,
extracted) and its ECO stage. The ECO stage's new detailed route missed hold by -11.6 / -13.4 ps on four paths
into registers that its clock pin slew step had hung on one BUFx4 across groups up to 45 um wide, so its
judgement took the route stage's layout back, whose port registers, scan enable tree and SRAM clocks the own
checks fail. The patch stage of commit `5cbe557` mends this on the ECO stage's routed result: it gives each
group of those registers a buffer of its own, repairs hold on the extracted wires and routes only the changed
nets. Extracted, the patched layout meets setup by 13.2 ps and hold by 22.9 / 8.0 ps, with 0 markers, and
its SRAM clocks lie 54.0 to 72.2 ps ahead at SS.

Its sign-off run read commit `5cbe557` (`SIGNOFF_JOBS=10`, 4,939 s) and gave **SIGNOFF PASS for
`home_buffer`**: 28 checks passed, none failed. Setup is +13.2 ps at SS and hold +8.0 ps, the worst of the
corners; runs/signoff.csv holds its base rows. Every own check passes on its final database, and `make
selftest` passed there.

The final revision of the current sources has been through its tree stage only. Its route stage, ECO stage,
patch and sign-off remain.

## The base revision of commit `58fe9fc`: SIGNOFF PASS in run S13

The sources of commit `58fe9fc` differ from those of runs S8 and S11 in two ways. The rehome unit holds a STEP that comes
after the step's END for the next step, where it used to drop it and hang (commit `59e3143`). Each domain's own
reset goes through one more register after its synchronizer, and the constraints time the reset assertion from
each reset pin through the synchronizers' clear arcs (commit `58fe9fc`), so the void edge is the second
`clk_core` edge after `rst_core_n` falls ("Home buffer interface", section Resets).

Run S12 built the base revision of these sources through its route stage, and run S13 took the same build
folder through the ECO stage, finish, the own checks and sign-off, by `make signoff-revision THREADS=12
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record` (records S12 and S13). Its sign-off run read commit `70d944d`, whose
RTL, constraints and flow are those of `58fe9fc`, and gave **SIGNOFF PASS for `home_buffer`**: 28 checks
passed, none failed. Setup is +12.0 ps at SS and hold +7.3 ps at FF, the worst of the corners; runs/signoff.csv
holds its base rows.

Every own check passes on S13's final database, clock arrival at both corners for the first time: port
registers within 21.1 ps of their clock's mean arrival at SS and 15.9 ps at FF, against 30, and the SRAM clocks
56.7 to 68.7 ps ahead of their registers at SS and 31.4 to 44.0 ps at FF, against 25 to 75. The reset timing
check passes with +34.0 ps at its worst endpoint, an SRAM write data pin. `make selftest` passed on the same
database.

The final revision of those sources went through its route stage (run S13: 0 markers, setup -3.3 ps at SS,
extracted), but not through its ECO stage and sign-off. Its last sign-off run is S11's, of the sources before
them (below).

## The final revision: SIGNOFF FAIL in run S11, of the earlier sources

Run S10 (commit `a3fef7e`, record S10) built the final revision from an empty build folder, with the spaced
tap nets, through its route stage. Run S11 (record S11) ran its ECO stage, own checks and sign-off run on
S10's build with the same flow, by `make signoff-revision REVISION=final THREADS=12 SIGNOFF_ROUTE_GATE=1
SIGNOFF_FLAGS=--record`. Sign-off gave **SIGNOFF FAIL for `home_buffer_final`**: 27 checks passed, and two
failed.

- Slack: every timing item passes (setup +24.5 ps, hold +6.0 ps; S5: -12.2 and -12.5 ps). The check failed
  only because the pending row from S5 covered nothing, and that row is removed.
- Clocks: clock pin slew 64.7 ps at TT, against 60, on four registers of `u_rehome.stream_word_position`.
  Their tree net runs 70 um from its buffer to them, and no slew repair touches clock nets. This is in
  `signoff/pending`.

Among the own checks, clock arrival passes at FF and fails at SS on one port register,
`u_rehome.u_stream_out.last_reg`, 32.7 ps before its clock's mean against 30 (S5: 35.6 ps). The tree builder
hung it on a level-six buffer of the register tree. The SRAM clocks hold within the window at both corners
(47.6 to 67.2 ps ahead at SS, 30.4 to 48.2 ps at FF), so the spacing rule works through the ECO stage's new
route. Every other own check passes. Commit `e2f2ae0` adds two ECO steps for the two misses: a buffer at the
registers of a clock net with a pin over 60 ps of slew at SS, and one buffer in front of a port register that
is over 22 ps early. They were run on S11's ECO input only as far as the global route, where both misses were
gone by estimate and slack was unchanged. The base's run S13 is the first to route them and sign off, with
clock pin slew at 52.1 ps and every port register inside its window; the final revision has not been routed
with them. The layout picture
of S11's final database is `runs/s11_final.png`.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its design sources (RTL, final-revision patch, constraints, flow and
sign-off configuration) are those of commit `1346fd5`, which run S5 built: `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` from a clean clone beside the project's checkout, both revisions to GDS and
each through the whole `signoff run`, the own checks and `make compare` (record S5, runs/signoff.csv). The
commits after it add two bench parts and the records; they change no RTL, constraint or flow script.

**At release 1.0 neither revision was signed off.** S5's verdicts were SIGNOFF FAIL for both, because the pending file then held
rows for items that S5 passes (clocks for both, the final revision's slew) and none for the base's new slew
miss; the rows are corrected since, and sign-off's clocks, electrical and slack checks, run alone on S5's layouts
with them, read OPEN where a miss is listed and PASS elsewhere (record S5). What is open, each in `signoff/pending`
with its figure and cause:

- base: setup -29.5 ps at SS on 11 endpoints in the midpoint filter's second stage, about 910 ps of logic in a
  937.5 ps period; slew 0.383 ns against 0.32 on one net, from `box_lo[11]_reg` to its 8 loads;
- final revision: setup -12.2 ps at SS on 2 endpoints into two velocity banks' write data; hold -12.5 ps at FF
  (-2.3 ps at SS) on 5 endpoints from `intg_wb_data` into port registers behind the rehome job's clock gate;
- both: the own clock-arrival check, where a few SRAM clocks come outside 25 to 75 ps ahead of their registers
  (base 33.1 to 89.0 ps at SS and 20.4 to 53.4 ps at FF) and one integrator port register of the final
  revision is 35.6 ps from its clock's mean arrival, against 30.

Closed in S5 against S4: every hold item of the base (S4: -6.6 ps at SS, -4.1 ps at FF), the clock pin slew and
port skew of both revisions (base 57.4 ps at TT and 26.2 ps; final 48.7 and 31.5 ps), the final revision's slew,
and, among the own checks, its scan enable tree. Everything else that sign-off judges passes for both revisions: the lock check,
frozen (final), size, structure, design, equiv, rtl, crossings, bench, coverage, mutants, gatesim, placement,
macros, grid, LVS, DRC, routing, parasitics, corners, power, IR drop, sdc, constrained, exceptions and goals.
The `--release` run was not made, since neither revision gives SIGNOFF PASS. Both revisions' hand-off views
were built by `make views` from S5's databases, and `check_views.tcl` passed on each.

## Status

RTL freeze was declared at commit `a33170c`, with the die that its netlist gave at 50% utilization frozen in
`flow/outline.tcl`: 310.176 x 194.400 um (60,298 um2, 1.596:1). Since the freeze the RTL has changed after
reviews recorded in "Home buffer design review": for the second review of the plan (R20 to R25: halo copy on
export, end-of-list marker, DONE packet); to drive every output straight from a register (R26 to R29), since
run S2 missed the integrator outputs' budget; to cut the position write queue to the one entry that its rate
needs (R30 to R32); and to take each ready input into its head register's clock gate through one gate (R33 to
R38), since run C6 missed setup there by 73 ps. A stage move in the midpoint filter was reviewed and not made
(R39 to R41). Since S11 the rehome unit holds a STEP that comes after END for the next step, and each domain's own
reset is registered after its synchronizer (above).

The base's setup has missed in four full passes: S2 -75.7 ps, S4 -27.2 ps and S5 -29.5 ps in the midpoint
filter, S3 -44.3 ps at `intg_wb_valid`; the filter's misses are in logic depth that repair does not shorten. S5's setup
repair with the global routes took the final revision from -53.7 to +10.6 ps but the base only from -53.1 to
-45.1 ps, and detailed routing gave the base back 18 ps and took 23 ps from the final revision. The final
revision's hold misses came with detailed routing too: its repair at global route left +7.4 ps at FF.

Since commit `6eddef4` the ECO stage (`make eco`) is in the chain between `route` and `finish`. On the extracted
routed database it clocks later the registers that miss setup where the paths that start at them have slack
to give (useful skew), then
repairs slew, setup and hold, routes the whole die again from the guides and is judged against its input.
On S5's routed databases, before its detailed route, it took the base from -29.5 to +9.4 ps of setup with hold
at +15.9 / +8.0 ps and no slew violation, and the final revision from -12.2 to +15.6 ps with hold from -12.1
to +8.0 ps at FF (record E2). Those figures are estimates for the changed nets, not extracted. Run S6, the
first full pass with the stage, repeated S5's figures to the digit through the base's route stage and E2's
through the ECO stage's global route, on a machine that took twice S5's time; the session that ran it ended
during the ECO stage's detailed route, so nothing of S6 reached sign-off (record S6).

Since commit `edd28bd` the route stage repairs with the global routes to a 20% slew margin and a 20 ps setup
margin and runs the useful skew step there too, so that one detailed route can serve when the extracted layout
meets its limits; the ECO stage then copies it unchanged. Run S7 (the base, on the machine of S6) showed the
slew margin working (no slew or capacitance violation after extraction), but setup still missed after the
route stage: -25.3 ps in the midpoint filter's first stage and -5.6 ps at the port register
`intg_wb_ready_reg`. The ECO stage then took it to +18.0 ps of setup and +7.7 ps of hold at FF, extracted, and
sign-off passed (above). Commit `e4aaa09` had set the route stage's useful skew to six rounds and four buffers
a register after a probe on S7's tree (-6.8 ps at global route against S7's -32.2); commit `92a3166` takes it
back, since S7's database was made at three and three and that setting was never routed. Commit `01c90e4`
held the scan enable tree out of the slew margin's repair; commit `272ec3e` takes that back and has the ECO
stage restore the tree and trim the SRAM clock branches on the extracted input (run S8). Probes of synthesis in S7 found the filter's 32-bit
differences mapped as ripple carries, with 4.5 to 17.5 ps of slack before any wire or clock tree.

The bench has two review parts since S5, `move_lookup` and `free_reuse`, which kill the two mutants that
sign-off's mutation check had left alive in S4 and S5 (number 103 in both revisions, number 33 in the final
one). Each was seen to fail on copies of the RTL with the mutant's change, and sign-off's own mutation check, run
alone on each revision with them, passed with no survivor (record S5).

## Known gaps

- The final revision of the current sources has no layout past its tree stage (above). The targets table
  gives its figures of run S11, of earlier sources.
- The ECO stage's clock pin slew step puts one buffer on all of a net's registers, however far apart they
  lie. The patch stage mends its result after the route (run S14); the step itself is unchanged, so that a
  built ECO stage stays valid.
- The `directory_fill` part of the review run guards the insert's four walks on one ID set, on which a single walk drops four
  arrivals. The rating of 1,536 atoms itself rests on the model's fill study, not on the bench. Which inserts
  would drop on such a set depends on when each one starts against the engine's free-running LFSR, so a change
  of the import link's timing can make the set easier.
- On the RTL before commit `59e3143`, the `step_behind_end` run fails by a time-out ("no record of the next
  step 5000 cycles after its marker") rather than at the dropped STEP itself.
- The bounded search of `make formal` runs on copies whose reset sweep is cut to four rows; the full sweep of
  256 rows is searched by no bounded run.
- The reset check's hold side holds only if a neighbour drives the reset pin from a register clocked no
  earlier than the block's registers' mean arrival ("Home buffer interface", section Resets). The SDC still
  counts the pins' min input delay from the ideal edge and keeps no hold check on them, so sign-off does not
  see this side.
- A box write that the network interface sends between END and the next step's STEP is processed inside the
  old step while its writebacks are still open. Review item R17 ("Home buffer design review") requires box
  writes between steps, and the interface does not say whether the time after END counts as such.

## Targets and results

The base's figures come from run S13 (records S12 and S13: the sources of commit `58fe9fc`, sign-off at
commit `70d944d`) where a row does not name another run, the final revision's from run S11 (record S11, the flow of commit `a3fef7e`) where a row names it and from run S5 (record S5, commit `1346fd5`) elsewhere. Slack is
sign-off's, at the slow corner unless stated. All of them are figures of sources before the current ones. The base of the current sources
signed off in run S14 (above; its figures are in record S14 and runs/signoff.csv), which this table does not
yet carry; the final revision of the current sources has no sign-off run yet.

| Target | Specification | Base | Final |
| --- | --- | --- | --- |
| Sustained four-atom terms a cycle | at least 0.75 on the bench's workload at `ASM_DEPTH` 6 | 0.755 at `ASM_DEPTH` 6 (record W2, commit `58fe9fc`) | 0.755 (record W2) |
| Conflict-free latency | 12 cycles or fewer | 9 cycles (bench `latency_box`) | 9 cycles |
| Standard cells | about 49,000 as placed in the plan's estimate; corrected plan about 60,500 at synthesis and 72,500 as placed ("Home buffer specification", section Floorplan) | 59,940 at synthesis, 71,846 placed with taps, 68,233 in the final netlist | 62,230 at synthesis, 73,676 placed with taps, 70,762 in the final netlist (S11: 70,845) |
| Utilization | 50% at the floorplan, about 54% for the final revision | 50.40% placed (cells, taps and macros over the core), 26.30% for standard cells over the core less the macros | 50.99% placed, 27.18% standard cells alone; 52.44% in sign-off's count of the final layout |
| Outline, pins, macros | 1.6:1 landscape, the same for both revisions | 310.176 x 194.400 um, frozen | the same: sign-off's frozen check against the base's start DEF and `make compare` pass |
| Setup, SS 0.63 V 100 C, 5% OCV | no violation | met: +12.0 ps, with +148.1 ps at TT and +203.2 ps at FF (S8: +14.4 ps; S5: -29.5 ps on 11 endpoints) | met: +24.5 ps in S11, with +148.1 ps at TT and +201.1 ps at FF (S5: -12.2 ps on 2 endpoints) |
| Hold at SS and FF | no violation | met: +23.1 ps at SS, +12.6 ps at TT, +7.3 ps at FF (S8: +7.9 ps, worst of the corners) | met: +17.0 ps at SS, +12.9 ps at TT, +6.0 ps at FF in S11 (S5: -12.5 ps at FF on 5 endpoints) |
| SLVT share | at most 35% of cells | 13.9% at synthesis, 9.7% in the final netlist | 13.4% at synthesis, 8.8% in the final netlist (S11) |
| Port budgets | term 470, tuple 330, integrator 375, links 360 ps, from the mean clock arrival | met; port registers within 21.4 ps of the mean arrival in sign-off's count, where it allows 46.9 ps | met; 28.7 ps in sign-off's count in S11 (S5: 31.5 ps) |
| Clock pin slew at TT | at most 60 ps | 52.1 ps | missed: 64.7 ps on 4 of 15,306 pins in S11 (S5: 48.7 ps) |
| Signal slew at SS | at most 0.32 ns | met, 0.275 ns worst (S5: 0.383 ns on 9 pins of one net) | met |
| SRAM clock advance | about 50 ps | 56.7 to 68.7 ps at SS and 31.4 to 44.0 ps at FF, all inside (`check_clock_arrival.tcl`, aim 25 to 75); S8: 24.2 to 69.0 and 8.7 to 44.1 ps, velocity bank 0 outside | S11: 47.6 to 67.2 ps at SS and 30.4 to 48.2 ps at FF, all inside (S5: 39.2 to 80.4 and 24.5 to 51.2 ps) |
| Equivalence and RTL match | proved | pass | pass |
| Clock-domain crossings | every crossing listed | pass | pass |
| Routing, DRC, LVS | clean | pass, 0 router markers, the deck on 128 of 640 windows | pass, 0 router markers (S11) |
| Static IR drop | 3% per rail | 1.38% (9.6 mV) on VSS, 1.14% on VDD, 46% of the budget | 1.27% (8.9 mV) in S11, 42% of the budget |
| Power | no target | 132.2 mW at TT on the bench's workload, 108.0 mW of it the SRAMs' stated power | 134.0 mW at TT on the bench's workload in S11, 108.0 mW of it the SRAMs' stated power |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode | built by `make views THREADS=3` from S13's database (about 13 minutes at nice 19 beside the final revision's route stage), `check_views.tcl` passes | built by `make views` from S5's database, `check_views.tcl` passes |

## Using it

Tools: the machine's `signoff` command (the project's sign-off, required), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` also needs rumur (Debian package `rumur`), and `make formal`
needs SymbiYosys (`sby`) with the Yices SMT solver.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the twelve runs of `make bench`, the port register check, the proofs of `make formal`, the flow through placement with its floorplan check, the cell and Vt check, and sign-off's early check. It took 42 and 51 minutes from clean clones at 8 threads (runs P4 and P5), 27 and 22 minutes with the Kogge-Stone carry chains (runs P7 and P9), 31 minutes at 6 threads beside a full pass (run C5, commit `7e789e9`), 29 minutes at 4 threads beside sign-off runs (run C12, commit `d569b66`), 32 minutes at 4 threads with the two new bench parts (run C13, commit `9791f91`), 25 minutes at 4 threads beside a detailed route (run C14, commit `6eddef4`), 45 minutes at 4 threads on the slower machine of run S6, beside its route stage (run C15, commit `87b4f0e`), 49 minutes at 4 threads on the machine of run S7, beside its route stage (run C16, commit `7f458d0`), 38 minutes at 8 threads alone on that machine (run C17, commit `1814268`), and 42 and 38 minutes at 3 threads and nice 19 beside a detailed route there (runs C18 and C19, commits `75df939` and `8af810c`), and 36 minutes at 8 threads alone (run C20, commit `f12bb19`), against an aim of 20 |
| `make bench` | the twelve testbench runs of `design.json` with Verilator (about 35 s), the review run with its thirteen parts among them (`step_behind_end` and `directory_fill` the last two; each part also runs alone under its name), each with the write queue watch and the port rule watch, which hold every registered handshake output and head register to the rule on the present state that it replaced |
| `make bench-selftest` | shows the bench's write queue watch failing on the broken copies `tests/cases/queue_*.patch`, the `step_behind_end` run failing on `tests/cases/step_behind_end.patch`, the `core_reset` run failing on `tests/cases/core_reset_early.patch`, whose core acts on its reset at the first edge, the `net_reset` run failing on `tests/cases/net_reset_late.patch`, whose network side acts on its reset an edge after the void edge, and the `directory_fill` run failing on `tests/cases/directory_single_walk.patch`, whose directory insert makes one walk before the stash |
| `make formal` | the k-induction proofs with SymbiYosys: `intg_wb_ready` is high only where its old rule holds (and the same proof fails on `tests/cases/wb_ready_turn.patch`), and a job never waits for the one-entry write queue, with a cover run that reaches the cases it is about. A bounded search of 30 steps (15 `clk_core` cycles) from a reset of both domains, with the reset sweep cut to four rows, must then fail on that patch with a trace from the reset, at step 25, and pass on the RTL. The two bounded runs take about 20 seconds |
| `make formal-selftest` | shows the write queue's properties failing on `tests/cases/queue_slow_drain.patch` |
| `make model` | the Murphi models of the step protocol and the bank pipeline, and their broken copies |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `patch`, `finish` | one flow stage each, rebuilt when its inputs' content changes; `route` repairs with the global routes (slew to a 20% margin, with the scan enable tree held out, setup to a 20 ps margin, useful skew for the endpoints that setup repair leaves, setup repair again, hold) and then routes in detail once; `eco` works on the routed database: useful skew where a stage's end can take a later clock (record E2), a buffer at the registers of a clock net with a register clock pin over 60 ps of slew at SS, one buffer in front of the clock pin of a port register over 22 ps early against its clock's mean (record S11), then slew, setup and hold repair, a new detailed route of the whole die from the guides, extraction, and a judgement against its input (a met slack stays met, a missed one may not get worse, no new marker); in a full pass (`ROUTE_GATE=0`) a rejected ECO hands its input on to `finish`; a last session of the stage then chooses the SRAM clock branch buffers' threshold flavours on the routed, extracted result where a branch has less than 2 ps to the edges of its 25 to 75 ps window (`flow/eco_flavours.tcl`: the flavours share footprint and pins, so no new route); `patch` (`flow/eco_patch.tcl`) works on the ECO stage's routed result with its extracted wires, even where the judgement took the input back: it takes out a clock slew buffer that still leaves a register clock pin over 60 ps at SS and gives each group of that net's registers within 12 um a buffer of its own, repairs setup and hold to the ECO stage's margins, routes only the changed nets, and is judged against the route stage's layout; the flavour session then runs on its result, and where the patch does not stand the ECO stage's result goes on; `finish` writes the final database, DEF, netlist, abstract, GDS and picture |
| `make signoff` | both revisions from a clean checkout: each to GDS (side by side, one route stage at a time), then each revision's whole `signoff run` (in `build/signoff/home_buffer` and `build/signoff/home_buffer_final`, `SIGNOFF_JOBS` cores: 4 for the base and 10 for the final one; each sign-off run takes the route lock, so that none runs beside a detailed route, since in S9 one that did took the router out of memory) beside the project's own checks (below), and `make compare` with its self-test. S5 took 4 h 12 min for both revisions at 8 threads (detailed routing at 12: 61 and 68 minutes, one after the other; sign-off 65 minutes for the base at 4 jobs and 51 for the final revision at 10); that was before the ECO stage, which routes each revision a second time. On the machine of run S6 the base's route stage alone took 2 h 36 min, 2 h 3 min of it detailed routing, so a whole pass there takes more than 10 hours; in S7 the base's route stage took 3 h 15 min with its new repair, 2 h 9 min of it detailed routing, the ECO stage 1 h 54 min, 1 h 44 min of it detailed routing, and the sign-off run 59 minutes at 12 jobs, so about 7 hours from an empty build folder to the base's verdict). `SIGNOFF_FLAGS=--record` writes each revision's figures to `runs/signoff.csv`, which sign-off's record check compares later runs with. `make signoff-revision` (`REVISION=final` for the other) does one revision; `SIGNOFF_ROUTE_GATE=1` signs off a build whose route and ECO stages were made by `make route` and `make eco` with the gate on, which the stamps would otherwise rebuild |
| `make selftest` | shows each own check failing on a bad input |
| `make views` | the hand-off views of the finished layout in `FLOW_DIR` (GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC of both modes) into `FLOW_DIR/views`, with `check_views.tcl`; it does not run the flow, and took about 6 minutes a revision on S5's databases at 3 threads a session, two sessions at a time (final revision: `make views FLOW_DIR=build/final`) |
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
| `scripts/check_reset_timing.tcl` | the reset assertion at the slow corner, or at FF with `CHECK_CORNER=fast`. Every endpoint that a reset synchronizer's last stage reaches has a timed path from its reset pin through the stage's clear arc, and every endpoint of a domain's reset register a timed path from it, none with negative slack. The hold side lifts the SDC's hold exception on the reset pins and times each pin from its clock's mean arrival at the registers. It requires a timed hold path with no negative slack at the domain's reset register, which then cannot take the assertion at the edge that drove the pin. On run S13's final database of the base (record S13) that slack is 148.5 ps for `rst_core_n` and 154.4 ps for `rst_net_n` at SS, and 85.0 and 75.5 ps at FF. The other domain's register gets its min arrival only, since its clock is asynchronous to the pin. The self-tests leave the clear arcs untimed, as OpenSTA does by default, and time the pins' min side from the ideal clock edge, as the SDC states it, and each must fail |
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
