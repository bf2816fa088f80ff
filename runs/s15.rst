S15: the final revision of the current sources, from synthesis on a new machine
===============================================================================

Run S14 took the final revision of the current sources through its ECO stage, and its patch stage was stopped
in its detailed route. This session began on a new machine of the same kind (15 cores, 47 GB) with an empty
build folder, so the final revision was built again from synthesis, with the flow of commit ``6c1ad8c``. Its
sources are S14's. Since the base's sign-off of S14 (commit ``5cbe557``) the flow changed only in
``flow/eco_patch.tcl``: a comment, and the clock net lookup of commit ``7832f4a``, which takes the database net
from the timer's object. The base's nets to mend had no bus index in their names, so the new lookup finds the
nets that the old one found there; that is reasoned from the names in record S14, not run. The base revision
was not built again beyond its floorplan, from which the final revision's start DEF is taken, and its sign-off
of run S14 stands.

Commands, alone on the machine::

  make floorplan THREADS=4                               # the base's synthesis and floorplan
  make final-design && make synth REVISION=final THREADS=8
  make final-cts THREADS=4                               # S14's thread count, so that S14 repeats
  make eco REVISION=final THREADS=12 ROUTE_GATE=0
  make signoff-revision REVISION=final THREADS=12 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record

Stage times: synth 125 s, floorplan 11 s, pdn 102 s, place 758 s, tree stage 423 + 195 + 288 s. The synthesized
netlist has S14's count, 62,741 cells and 20 macros, 13.9% SLVT.

S14 repeats
-----------

Every figure that S14 read up to the route stage's global route came back the same. After the tree stage
(``cts_summary.rpt``)::

  after placement        setup slow     6.8 fast   177.5  hold slow    18.6 fast     6.0  tns       0.0   221 s

and in the route stage (``route_summary.rpt``)::

  after global route         setup slow   -20.8 fast   167.8  hold slow    -0.1 fast     1.2  tns    -901.1   125 s
  after setup repair         setup slow    20.0 fast   181.4  hold slow    -0.1 fast     1.2  tns       0.0   332 s
  useful skew                0 registers clocked later by 0 buffers, see route_skew.rpt
  after repair               setup slow     2.7 fast   181.4  hold slow    19.0 fast     6.0  tns       0.0   468 s
  global route overflow      0 congested tiles

  after detailed route       setup slow    24.6 fast   185.8  hold slow    10.8 fast    -2.1  tns       0.0  4012 s
  detailed route violations  0

The stage took 4,021 s, against 8,732 s in S14: the repairs 468 s (S14: 1,081 s) and the detailed route
57 minutes at 12 threads (S14: 2 h 2 min), with 38.7 GB peak. Its markers after each pass were S14's: 20,958,
2,626, 1,605, 123, 68, 67, 67, then 21 for seven passes, 24, 21, 21, 6, 6 and 0. The extracted figures are
S14's to the tenth of a picosecond.

The ECO stage
-------------

The same command went on to the ECO stage (extraction 29 s, ECO 3,314 s, flavour session 80 s). Every line of
``eco_summary.rpt`` gives S14's figures, and it ends::

  changes                    198 cells added, 26 resized, 7 removed, 0 moved by placement, 274 nets to route
  after global route         setup slow    24.6 fast   185.7  hold slow    22.6 fast     8.0  tns       0.0   170 s
  after detailed route       0 markers, 0 antenna violations
  after ECO, extracted       setup slow    27.4 fast   185.1  hold slow    21.8 fast     7.5  tns       0.0  3305 s
  flavours                   no swap, 5_3_eco.odb unchanged; advance 54.0 to 69.5 ps at SS, 35.2 to 45.9 ps at FF, see eco_flavours.rpt

The detailed route of the whole die took 50 minutes at 12 threads (39.4 GB peak; S14: 1 h 52 min), with S14's
markers after each pass: 20,868, 2,641, 1,672, 117, 67, 66, 66, then 21 for seven passes, 24, 22, 21, 6, 6
and 0.

The patch stage among the old wires
-----------------------------------

``make patch REVISION=final THREADS=12 ROUTE_GATE=0`` then ran the patch stage of commit ``6c1ad8c``, which
routes only the changed nets among the old wires. Up to its global route it gave S14's lines::

  input clock slew           1 clock nets with a register clock pin over 60.0 ps at SS
  clock slew                 0 split buffers removed (), 1 buffers put in, see patch_clock_slew.rpt
  after hold repair          setup slow    27.4 fast   185.1  hold slow    21.8 fast     8.6  tns       0.0   100 s
  changes                    2 cells added, 0 resized, 0 removed, 0 moved by placement, 4 nets to route

The net is ``clknet_4_11__leaf_u_rehome.u_write_queue.gen_entry[0].entry_clk``, whose 10 registers
(``u_gather.wq_word[*]_reg``) lie in one group near (204, 63) um, 61.3 ps at SS before and 29.7 ps by estimate
after. The detailed route left 554 and 524 markers after its first two passes (12 and 13 minutes at
12 threads, 39.1 GB peak), and 34 seconds into the third it stopped::

  [ERROR DRT-1231] Pin u_gather.u_assembly.atom_word\[150\]_reg/D does not have access point

That register stands at (64.7, 127.7) um, far from the patch: the router had ripped up a net among the old
wires for which it held no access point. The stage's recovery, which frees the nets on the pins that the
error names, found no pin, because the error that reaches the script carries only ``DRT-1231``, and the
stage failed after 26 minutes with no database.

Commit ``b7fe1ea`` makes the final revision's patch route the whole die from the guides, with every signal wire
taken out first (``PATCH_ROUTE=whole``, set by the Makefile for the final revision and part of the patch
stamp), as the ECO stage does and as ran clean on this revision in S14 and S15. The base keeps the route among
the old wires, which its patch of S14 took without a stop. The recovery now reads the pins from the router's
log (``utl::teeStringBegin``), which a test with a raised DRT-1231 in ``openroad`` showed it to find; it has
not run on a real router stop.

The patch stage from the guides
-------------------------------

``make signoff-revision REVISION=final THREADS=12 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran the patch stage
of commit ``b7fe1ea`` (3,895 s), then finish (69 s), the own checks and the sign-off run. ``patch_summary.rpt``,
after the lines above::

  route                      every signal wire taken out, the whole die routed from the guides (PATCH_ROUTE=whole)
  after detailed route       0 markers, 0 antenna violations
  after patch, extracted     setup slow    20.9 fast   190.1  hold slow    23.4 fast     7.7  tns       0.0  3887 s
  clock slew after           0 clock nets with a register clock pin over 60.0 ps at SS
  patch stands               setup slow    20.9 fast   190.1  hold slow    23.4 fast     7.7  tns       0.0  3889 s
  flavours                   no swap, 5_3_eco.odb unchanged; advance 53.4 to 69.9 ps at SS, 34.8 to 45.6 ps at FF, see eco_flavours.rpt

The detailed route took 1 h 1 min at 12 threads (38.5 GB peak), with markers after each pass 21,036, 2,680,
1,612, 112, 69, 66, 66, then 21 for seven passes, 23, 21, 21, 6, 6 and 0. The new route costs 6.5 ps of setup
against the ECO stage's result (27.4 to 20.9 ps at SS) and gains 1.6 ps of hold at SS; the patch is judged
against the route stage's layout, where setup met, so it stands. The layout picture of the final database is
``runs/s15_final.png`` (``make picture FLOW_DIR=build/final``).

Own checks
----------

Every own check of ``make signoff-revision`` passed on the final database of the final revision:

- cells: 62,741 at synthesis (13.9% SLVT), 71,617 in the final netlist (8.3% SLVT);
- xcheck on the synthesized and the final netlist (812 ``clk_core`` and 952 ``clk_net`` cycles), the scan
  flush through every chain, and the floorplan check (utilization 50.45% at the floorplan, keep-out, pins,
  macros and layers);
- the scan enable tree: all 15,327 SE pins four buffers from ``scan_en``;
- clock arrival: port registers within 27.8 ps of their clock's mean arrival at SS (tuple port) and 14.4 ps at
  FF, against 30; SRAM clocks 53.4 to 69.9 ps ahead at SS and 34.8 to 45.6 ps at FF, against 25 to 75;
- reset timing at SS: +136.1 ps from ``rst_core_n`` to its register, +55.0 ps from that register to 3,672
  endpoints (an SRAM write data pin of position bank 1), +208.8 and +144.1 ps on the network side, +264.9 and
  +111.8 ps for the copies in the other domain; hold side +168.6 ps (``rst_core_n``) and +158.4 ps
  (``rst_net_n``).

``make selftest`` runs on the base only, and did not run here.

The final revision's placed database matches the base's by ``make compare`` (outline, 1,262 pins and their
order, 20 macros, 8,819 taps, blockages and 172,211 supply shapes), with the base placed again for it by
``make place THREADS=4`` beside the sign-off run. The hand-off views were built from the final database by
``make -j2 views FLOW_DIR=build/final THREADS=3`` beside the sign-off run (sessions of 115, 113, 98 and 89 s),
and ``check_views.tcl`` passed on them, with its self-test failing the slow model in place of the fast one.

Sign-off
--------

The sign-off run read commit ``632bbb2`` (``home_buffer_final:clocks`` taken out of ``signoff/pending`` before
it, since the patch had left no clock net over the limit at SS) and ran beside the own checks, at 10 jobs; its
routing check reported last, 2,439 s after the start. Its verdict::

  SIGNOFF PASS home_buffer_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures, which ``--record`` wrote to runs/signoff.csv: setup slack 20.9 ps at SS (+145.3 at TT, +188.7 at
FF), hold slack 7.7 ps at FF (+24.4 at SS, +15.3 at TT), 62,741 cells at synthesis, 11,683 um2 of cells,
842,664 um of wire, 134.3 mW on the bench's workload, 0.755 terms a cycle and 9 cycles of latency. The clocks
check read 54.1 ps of clock pin slew at TT (on ``u_rehome.u_stream_out.word[98]_reg/CLK``, against 60) and
port registers within 24.3 ps of their clock's mean arrival at SS (against 46.9). Gatesim passed 24 of 24
items on both netlists in 781 s. Static IR drop was 1.17% on VDD and 1.92% on VSS; the DRC deck ran on 128
of the die's 640 windows, with 0 judged markers.

What did not run
----------------

- The base revision was not laid out again. Its sign-off of S14 was made with the patch stage script of commit
  ``5cbe557``; the script's changes since (``7832f4a``, ``b7fe1ea``) are reasoned above not to change the
  base's patch, and no run shows it.
- ``make selftest`` did not run on the final database; the Makefile runs it on the base's.
- The patch stage's recovery from a router stop has run only on a raised error in ``openroad``, not on a real
  router stop.
