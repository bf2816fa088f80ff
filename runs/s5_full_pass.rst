S5: the run of record of both revisions, and release 1.0
=========================================================

Run S5 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``1346fd5``, made beside
the project's own checkout, so that sign-off's lock check reads the locked limits. It is the first full pass
with the tuple output's gate enable through one gate (design review R36 to R38), the SRAM clock branches on tap
buffers (record C9), setup repair with the global routes (record C10) and the net names that no longer share an
instance's name. Unlike S4, its sign-off runs and own checks judged the make's own databases, with nothing
renamed or copied. runs/signoff.csv is this run's record for both revisions.

The two revisions ran side by side. The final revision reached its tree stage's hold repair first; that
session was stopped (SIGSTOP) for ten minutes, until the base's route stage held the lock, so that the base,
whose sign-off runs at 4 jobs beside the other revision's routing, routed first. Pausing a session does not
change its result.

Stage times::

  stage              base                                   final revision
  synth              122 s                                  119 s
  floorplan, pdn     14 s, 102 s                            13 s (from the base's start DEF), 101 s
  place              960 s                                  737 s
  cts_tree           472 s                                  486 s
  cts_setup          380 s                                  185 s
  cts_hold           291 s                                  903 s (ten minutes of it stopped)
  route              4,808 s: global route and repair       9,213 s, about 4,490 s of it waiting for the lock:
                     984 s, detailed route 61 min 8 s       global route and repair 480 s, detailed
                     (38.0 GB peak)                         route 67 min 56 s (35.8 GB peak)
  finish             61 s                                   110 s
  sign-off           about 65 min at 4 jobs                 about 51 min at 10 jobs
  whole make         4 h 12 min, 04:35 to 08:47

Figures through the stages (slow-corner setup, hold at SS and FF, from the stages' own summaries)::

  point                          base                               final revision
  placement                      -15.8 ps, 72,203 cells, 50.43%      -46.8 ps, 73,676 cells, 50.99%
  after the tree                 -192.1, hold -48.8 / -37.6          -145.5, hold -42.6 / -41.7
  after setup repair (SS)        -27.5 (TNS -167)                    -20.7 (TNS -60)
  after hold repair              -28.9, hold +19.1 / +5.1            -22.1, hold +22.4 / +7.4
  hold buffers after the tree    2,384, one at an SRAM input         2,209, none at SRAMs
  global route                   -53.1 (TNS -2,929), no overflow     -53.7 (TNS -1,723), no overflow
  after setup repair at GR       -45.1 (TNS -261)                    +10.6 (TNS 0)
  after hold repair at GR        -47.6, hold +20.0 / +5.3            +10.5, hold +22.8 / +7.4
  after detailed route           -29.5, hold +15.9 / +2.2            -12.2, hold -9.8 / -12.1

Utilization is cells, taps and macros over the core, from placement's summary. The route stage's setup gate
(5% of the period at global route) was passed over for the base, at -47.6 ps against -46.9 ps: a full pass to GDS (``ROUTE_GATE=0``, as make
signoff sets it) goes on with the miss written in the route summary, so that every later fault is found in the
same run. The detailed routes went through 21 and 20 passes to 0 markers
(base: 19,558 after the first, 2,539, 1,563, 114, then 24 for several passes; final revision: 20,986, 2,644,
1,556, 92, then 21), with 0 antenna violations.

Setup repair at global route
----------------------------

Run C10 took S4's tree from -38.7 to -10.4 ps at global route. In S5 it took the final revision from -53.7 to
+10.6 ps, and the base only from -53.1 to -45.1 ps. The base's worst path at global route is the midpoint
filter's second stage, from ``u_gather.u_midpoint.atom_valid[3]_reg`` to ``centre_offset[0][62]_reg``: the
bounding-box select (the sign compares and the one-hot select of the low and high differences), the carry-save
step and the 32-bit add of the centre, 30 cells and about 910 ps of logic at SS against a period of 937.5 ps. The
tree stage's repair had stopped on the same endpoint at -27.2 ps; the path's cells at global route are all SLVT. No
repair shortens that depth; the stage move that would is reviewed and not made (design review R39 to R41).

Sign-off of the base revision
-----------------------------

``signoff run signoff/home_buffer.toml -j 4 --record`` in the make, beside the final revision's detailed
routing::

  SIGNOFF FAIL home_buffer (not signed off): 25 passed; failed: clocks, electrical; open: slack;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

  fail setup/func/SS: -0.02948 ns (at least 0), u_gather.u_midpoint.atom_valid[2]_reg/QN to
    u_gather.u_midpoint.centre_offset[0][62]_reg/D; 11 of 30913 endpoints miss, by 0.1017 ns in all
  fail slew/func/SS: 9 pins over; worst place17901/A 0.3833 ns (at most 0.32)
  fail pending/*: nothing fails under the pending row home_buffer:clocks: remove the row

The clocks item passes on its own figures: port skew 26.2 ps (S4: 44.4, against 46.9) and clock pin slew 57.4 ps
at TT (S4: 62.6, against 60), so the pending row from S4 stood over a check that passed, and sign-off fails a
row that covers nothing. The electrical miss had no row. Both rows are now as they should be (the clocks row
removed, an electrical row added). With them, ``signoff run signoff/home_buffer.toml --only
clocks,electrical,slack -j 4`` on S5's layout read clocks PASS, electrical OPEN and slack OPEN on the same
figures; the verdict of this run stays FAIL.

Every hold item meets: +19.1 ps at SS and +5.1 ps at FF (S4: -6.6 and -4.1). Setup is +126.3 ps at TT and
+189.9 ps at FF; the shift mode meets setup by 351.9 ps. The nine slow pins are all on one net, from
``box_lo[11]_reg`` (the configuration's box origin, an SDFHx1 output) to its 8 loads in a box of 88 um
half-perimeter: the route stage repairs slew at global route with no margin, and the wire extracted after
detailed routing came out slower. Passed: lock, size, structure, design, equiv, crossings, bench (0.755 terms a
cycle, 9 cycles of latency), placement, lvs, coverage, grid, gatesim, power (132.2 mW at TT on the bench's
workload, 108.0 mW of it the SRAMs' stated power), parasitics, corners, rtl, macros, clocks' own items, sdc, ir
(1.33%, 9.3 mV), routing (811,314 um), drc (the deck on 128 of 640 windows), mutants, goals (51.88%).

The mutation check passed with one surviving control mutant, number 103: ``depth == 5'd1`` read as
``depth == 5'd0`` in the directory engine's move, which S4's runs had also left and no document had listed.
The bench has since a review part, ``move_lookup``, that kills it on a copy of the RTL with that change (commit
``6431881``, after this run; see below).

Own checks of the base, in the make: cells (59,918 at synthesis and 69,289 final; SLVT 14.1% and 10.0%, LVT 25.7% and
36.8%), four-state reset of the synthesized and the final netlist, scan shift through all nine chains, the
floorplan check (49.67% at the floorplan count, 25.22% for standard cells alone), the scan enable tree (every SE
pin one to four buffers from ``scan_en``) and the self-tests pass. Clock arrival fails: the port registers are
within 21.8 ps of their clock's mean arrival (limit 30; S4: 29.2), the SRAM clocks came 33.1 to 89.0 ps ahead of
their registers at SS (two velocity banks over 75: 89.0 and 85.9 ps) and 20.4 to 53.4 ps at FF (three position
banks under 25: 23.2, 23.6 and 20.4 ps), against S4's 39.9 to 112.7 and 17.9 to 67.2 ps. At the tree stage the
same branches had 50.4 to 92.0 ps at SS and 27.0 to 55.5 ps at FF, so the spread is in the aim, not only in the
routed wire.

The final revision
------------------

The final revision ran the same stages in ``build/final`` from the base floorplan's start DEF. Setup repair
with the global routes took it from -53.7 to +10.6 ps (TNS -1,723 to 0), and hold repair left +22.8 ps at SS and
+7.4 ps at FF; detailed routing then gave -12.2 ps of setup and -9.8 and -12.1 ps of hold at SS and FF in the
route stage's extracted timing.

``signoff run signoff/home_buffer_final.toml -j 10 --record`` in the make, after the base's sign-off run had
begun and once the final revision's routing had ended (about 3,060 s)::

  SIGNOFF FAIL home_buffer_final (not signed off): 26 passed; failed: clocks, electrical; open: slack;
  not applicable: antenna, rebuilt, levels, faults, record

  fail setup/func/SS: -0.012157 ns (at least 0), cfg_addr[0]_reg/QN to
    u_rehome.gen_velocity[5].u_sram.u_macro/wd_in[32]; 2 of 32605 endpoints miss, by 0.01699 ns in all
  fail hold/func/SS: -0.002301 ns (at least 0), intg_wb_data[6] to exp_pkt_flit1[6]_reg/D; 1 of 32591
  fail hold/func/TT: -0.007265 ns, the same path; 2 of 32591
  fail hold/func/FF: -0.012504 ns, the same path; 5 of 32591 endpoints miss, by 0.02893 ns in all
    (and the same three hold items in shift mode)
  fail pending/*: nothing fails under the pending row home_buffer_final:electrical: remove the row
  fail pending/*: nothing fails under the pending row home_buffer_final:clocks: remove the row

As for the base, both failures are rows from S4 over items that now pass: electrical (S4: 0.338 ns on 7 pins)
and clocks (S4: one ``clk_net`` port register 44.3 ps early; S5: port skew 31.5 ps, clock pin slew 48.7 ps at
TT). With those rows removed, the same three checks run alone on S5's layout read clocks PASS, electrical PASS and
slack OPEN.

The setup miss runs from ``cfg_addr[0]_reg``, a register behind the rehome job's clock gate, through an INVx2
that drives 21.7 fF in 206 ps and five buffers to the write data of velocity banks 5 and 1; bank 5's clock
comes 80.4 ps ahead of its registers at SS, where the tree stage aims at 50. The hold misses run from the input
``intg_wb_data[6]`` to ``exp_pkt_flit1[6]_reg``, a port register behind the same gate: at FF its clock comes
338.7 ps after the edge, 59.5 ps after the port's reference register (279.3 ps), and the input's path through
its buffer and an AO21 is 62 ps long. Setup is +153.3 ps at TT and +218.1 ps at FF, and the shift mode meets
setup by 350.5 ps. Passed: lock, frozen (pins, pin order, outline and the places of macros and taps against the
base's start DEF), size, structure, bench (0.755, 9 cycles), design, equiv, crossings, coverage, lvs, grid,
gatesim, placement, rtl, power (134.1 mW), macros, parasitics, corners, drc (128 of 640 windows), mutants,
exceptions, constrained, sdc, ir (1.25%, 8.8 mV), routing (838,600 um) and goals (52.44% utilization, 28.70%
for standard cells alone).

The mutation check of the final revision passed with two survivors: 103 as in the base, and 33 (all):
``dir_cmd_op == DIR_DELETE`` in the rehome unit's free-map input read with bit 0 inverted, which S4's run had also
left. The bench has since a review part, ``free_reuse``, that kills it on copies of both revisions' RTL with that
change (commit ``5e9cabb``, after this run).

Own checks of the final revision, in the make: cells (62,230 at synthesis and 70,762 final; SLVT 13.4% and
8.7%, LVT 26.0% and 36.5%), four-state reset of both netlists, scan shift through all nine chains, the floorplan
check (50.41% at the floorplan count, 26.32% for standard cells alone) and the scan enable tree (every SE pin one
to four buffers from ``scan_en``; S4 had 33 at five) pass. Clock arrival fails: SRAM clocks 39.2 to 80.4 ps
ahead at SS (velocity bank 5 over 75) and 24.5 to 51.2 ps at FF (velocity bank 3 under 25), and the integrator
port register ``u_rehome.u_stream_out.last_reg`` 35.6 ps before its clock's mean arrival at SS, against 30.

``make compare`` passed (outline, 1,262 pins and their order, 20 macros, 8,819 taps, 5 blockages and the supply
shapes equal in both placed databases), and its self-test caught the moved macro and nothing else. The make
ended at 08:47, 4 h 12 min after it began, with the status of the failed sign-off verdicts and clock-arrival
checks.

Hand-off views
--------------

``make views`` in the run's clone, at 3 threads a session and two sessions at a time, built each revision's
views into its build folder: ``FLOW_DIR=build/flow`` during the final revision's global routing and
``FLOW_DIR=build/final`` beside the final revision's sign-off run. ``check_views.tcl`` passed on both, and failed,
as it must, with the slow model standing in for the fast one.

Since the run
-------------

Two bench parts came after S5's commit, for the two surviving mutants; neither changes the RTL, the constraints or
the flow, so S5's layouts stand for the commit that carries them. Sign-off's mutation check then ran again on
each revision with them, alone (``signoff run signoff/home_buffer.toml --only mutants -j 4 --out
build/signoff/mutants_bench`` at commit ``5e9cabb``, and the same for ``signoff/home_buffer_final.toml`` after
``make final-rtl``): both passed, in 381 and 385 s, with no survivor left. Record B1 had kept 103 as a
survivor on the argument that only an entry read at an undefined index can differ, so that no stimulus can aim
at it; Verilator and sign-off's simulation both give that read one fixed row, and ``move_lookup`` aims its
lookups at the head bucket in the cycles that the copied entry stands there. The fixes that the misses point to, none of
them run yet:

- base setup: the midpoint filter's second stage is 910 ps of logic at SS; only a stage move (reviewed and not
  made, R39 to R41) or a shorter select removes it;
- base slew: a slew margin for the route stage's repair at global route, or a buffer on ``box_lo[11]_reg``'s net
  by ECO on the routed database;
- final revision: hold repair after detailed routing on the job gate's port registers, and the SRAM branch aim,
  which the tree stage takes from existing tree nets and which misses 25 to 75 ps on a few banks at either
  corner.
