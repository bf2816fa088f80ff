S2: the second full pass, make signoff from a clean checkout
=============================================================

Run S2 is ``make signoff THREADS=8`` in a fresh clone of commit ``085c4ad``: the RTL since the second review of
the plan, with the bus ports, the grid's V6 via pitch and M2 kept at 0.6 for the router. Commit ``fd6462d``
(detailed routing at 12 threads, and a ``make signoff`` that runs the own checks beside the sign-off run) came in
by ``git pull`` while the clock-tree stage ran, before the route stage had started, and ``af50919`` (the build
folder as a variable of the sign-off configuration) before the sign-off step. Neither touches an input of the
stages up to the tree, whose content stamps kept them, so every result of the run is that of commit ``af50919``.
make was started again for the sign-off step, with ``SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``.

Stage times::

  synth 135 s, floorplan 13 s, pdn 108 s, place 1489 s, check_floorplan 7 s      (8 threads)
  cts_tree 228 s, cts_setup 1629 s, cts_hold 1264 s                              (8 threads)
  route 5204 s: global route and repair 1042 s (8 threads), detailed route 66 min (12 threads)
  finish 75 s; then the own checks and the whole sign-off run (12 jobs) side by side, 2963 s

Timing through the stages, slow corner setup and both corners' hold (the last row is sign-off's own, in
functional mode; at TT it gave +97.2 ps of setup and +14.4 ps of hold, and shift mode met both everywhere):

========================== =========== =========== =========== =========== ===========
Point                      setup SS    setup FF    hold SS     hold FF     TNS (ps)
========================== =========== =========== =========== =========== ===========
placement, ideal clocks    -29.3       not run     +9.6        not run     -142.5
after the tree             -203.8      +149.9      -96.0       -75.2       -64,740
after setup repair (SS)    -68.5       not run     not run     not run     -2,068
after hold repair          -70.0       +195.3      -52.2       -49.0       -3,534
after legalization         -74.1       +194.7      -52.3       -49.2       -3,688
global route               -97.6       +165.2      -44.1       -41.4       -21,242
after repair there         -97.6       +165.3      +15.0       +14.0       -21,385
extracted, route stage     -75.7       +168.3      +15.8       +2.8        -9,459
sign-off, func             -75.7       +175.2      +21.5       +2.8        -9,109
========================== =========== =========== =========== =========== ===========

Placement gave 73,917 cells (11,019 um2 of standard cells, 51.03% of the core with macros). Hold repair after
the tree left 10,255 hold buffers, 2 of them at SRAM inputs, and gave up within its margin at -52 ps (RSZ-0064);
repair at global route then met hold with 18 more. Global routing had no overflow.

Every setup path under -80 ps at global route ends in the midpoint filter, which sums and compares the
coordinates of a term's atoms as they leave the assembly registers::

  -97.6  u_gather.u_assembly.atom_word[417]_reg -> u_gather.u_midpoint.gen_box[0].negative3_reg
  -96.0  u_gather.u_assembly.candidate_select[1][2]_reg -> u_gather.u_midpoint.gen_box[2].negative2_reg
  -93.6  u_gather.u_assembly.atom_word[417]_reg -> u_gather.u_midpoint.difference[0][30]_reg
  -82.6  box_lo[33]_reg -> u_gather.u_midpoint.gen_box[1].doubled[32]_reg

After setup repair the worst of these (-70.8 ps, to ``doubled[32]``) had 807 ps of logic, 25 cells, most of them
MAJ and AO cells of the carry chains that synthesis builds as Brent-Kung adders, and a launch register 113 ps
late: the assembly registers sit behind a clock gate and two buffer levels below a leaf of the tree, and were
clocked at 550 ps against 437 ps for the capture register. Run S1 had its worst paths through the bank grant
(-45.5 ps at global route). The midpoint filter's RTL is the same in both runs; synthesis (ports kept as buses
since S1) and placement differ.

Detailed routing
----------------

The router ran at 12 threads with a peak of 39.5 GB, and reached 0 markers in 23 passes and 66 minutes,
against 2 h 59 min at 8 threads in S1::

  pass 0      18,852 markers   17 minutes (9,791 of them on M2, 4,938 of those end-of-line keep-outs)
  pass 1       2,680
  pass 2       1,808
  pass 3         110
  passes 4-21  61 to 3
  pass 22          0
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.

The wire length is 841,766 um (M2 107,096, M3 253,716, M4 186,230, M5 133,967, M6 148,511, M7 12,244). Setup
after extraction (-75.7 ps) came out 21.9 ps better than at global route. The finish stage placed 859,153
filler cells and wrote the database, DEF, netlist, abstract and a GDS of 173 MB.

.. image:: s2_routing.png

The picture is the finish stage's own, of S2's GDS: M3 green, M4 orange, M5 magenta, M6 cyan, M7 brown. M3
covers the logic areas; the SRAM columns carry M4 to M6 over them, and the keep-out left of the centre only
M5 and above.

The whole sign-off run
----------------------

``signoff run signoff/home_buffer.toml -j 12 --record`` on S2's GDS, with the pending list of commit ``af50919``
(checks in the order they finished; the clone had no locked limits beside it to compare, so lock was N/A)::

  PASS  size, structure, bench, design, equiv, crossings, coverage, placement, grid, gatesim (24 of 24), lvs,
        rtl, mutants, drc, parasitics, corners, power, macros, ir, exceptions, constrained, sdc, routing, goals
  FAIL  electrical   9 of 13 items passed
          fail slew/func/SS: 4 pins over; worst _102322_/A1 0.4278 ns (at most 0.32), _056915_/A1 0.4277 ns
  OPEN  slack        37 of 39 items passed
          fail setup/func/SS: -0.075692 ns (at least 0), u_gather.u_assembly.atom_word[2357]_reg/QN to
               u_gather.u_midpoint.gen_box[2].negative1_reg/D; 442 of 30444 endpoints miss, by 9.109 ns in all
          fail output_setup/func/SS: -0.018675 ns (at least 0), u_rehome.u_stream_out.read_pointer[1]_reg/QN
               to intg_out_data[136]; 12 of 789 endpoints miss, by 0.08945 ns in all
  OPEN  clocks       12 of 16 items passed
          fail port_skew/func/SS/clk_core: 0.068881 ns (at most 0.046875), u_gather.wq_word[321]_reg/CLK at
               0.3781, mean 0.447; 34 of 2533 port registers over
          fail slew/func/TT: 73.166 ps (at most 60), u_rehome.u_stream_out.word[107]_reg/CLK; 36 of 14223 pins
          (and the same two in shift mode and at TT)
  FAIL  record       fail pending/*: nothing fails under the pending row home_buffer:record: remove the row
  N/A   lock, frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults
  figures: power_mw=131.36 setup_slack_ns=-0.075692 hold_slack_ns=0.002803 cell_area_um2=12538
           wire_length_um=8.4017e+05 timed_endpoints=62471 bench_terms_per_cycle=0.755 bench_latency_cycles=9
  SIGNOFF FAIL home_buffer (not signed off): 24 passed; failed: electrical, record; open: slack, clocks

DRC ran the flow's deck on 128 of the die's 640 windows and found nothing in the judged rules (48,899 markers
lie in the 17 rules that stock blocks break too). LVS traced every pin. IR drop and power passed at 131.4 mW.

The record row failed because the run itself wrote ``runs/signoff.csv`` (``--record``), so the pending row that
said it was missing no longer covered a miss. The electrical miss is the ``test_mode`` net: the SDC holds
``test_mode`` at 0 by case analysis, so the flow's repair left the constant net unbuffered, and the port drives
three gates across the die. Both are now in ``signoff/pending`` with the slack and clock misses, each with its
figure.

The mutant check passed (thresholds met) with four survivors: 23 (the write queue's entry 1 shift-in, argued in
record B1 to be unobservable), 92 (a window grant compare in the front end), 101 (the free map's search while a
candidate is held) and 103 (a directory relocation depth constant). The bench has since got tests for 92 and
101 (record B1), and ``signoff run --only lock,design,bench,coverage,mutants`` on the result caught both, with
23 and 103 left as survivors whose changes the ports cannot show (record B1 gives the argument for each).

A second whole run on the same layout, ``signoff run signoff/home_buffer.toml -j 7`` in the S2 checkout brought
to commit ``6e81d3e`` (the pending rows above and ``runs/signoff.csv``; no input of a flow stage changed), took
3,519 s beside other runs and gave the same figures::

  PASS  record       20 of 20 items passed
  SIGNOFF OPEN home_buffer (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock,
        frozen, antenna, rebuilt, levels, faults

The own checks ran beside the first run (``make signoff``)::

  pass  check_cells.py   synthesized netlist 60,170 cells, SLVT 14.0%; final netlist 79,835 cells, SLVT 9.1%
  pass  xcheck.sh        synthesized netlist and final database: no control output unknown after reset
  pass  scan_flush.sh    all nine chains shift on the final database
  FAIL  check_floorplan  utilization 49.70% at the floorplan passed, then the script stopped reading the routed
                         wires (dbWire has no getShapes in this build); fixed in commit eb5217f, after which it
                         passes every item on S2's final database, run by hand
  FAIL  check_clock_arrival, SS: 10 findings; port registers -30.2 ps (tuple) and -36.6 ps (intg) from the
                         mean arrival (own limit 30 ps); 8 SRAMs 81.6 to 91.8 ps ahead (25 to 75 allowed)
  FAIL  check_clock_arrival, FF: 6 SRAMs only 12.2 to 20.4 ps ahead
  pass  make selftest    every own check failed on its bad input (the SRAM moved to the root read 362.2 ps)

Since the run, the placement stage lifts the case analysis on ``test_mode`` while it buffers ports and repairs
slew. Run P8 (``make place`` at 4 threads, commit ``1eae296`` with that change) put an input buffer on the port
and left no slew violator at placement, with the same setup figures as P7 and 3 cells more.

Found by the run, for the next pass: the midpoint filter's carry chains (Kogge-Stone since, record P6), the
assembly clock gates' branches 113 ps late against the free registers, the unbuffered ``test_mode`` net, the
port registers of the gather unit's write queue 69 ps early at SS, the SRAM branches' advance that shrinks from
SS to FF, and 36 clock pins over 60 ps of slew at TT.
