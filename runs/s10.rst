S10: the final revision with spaced SRAM clock branch wires
=========================================================

Run S9 traced velocity bank 0's late SRAM clock to coupling: the ECO stage's new detailed route kept the
branch's tap net on the same wire and raised its capacitance from 19.6 to 28.4 fF. Commit ``cdd5f39`` gives
the twenty tap nets the tree root nets' rule at the tree stage (double spacing: on M4 and M5 a width of 24 and
a spacing of 48 database units, twice the layer's minimum spacing). S10 takes the final revision, which has no
sign-off run since S5, through its stages with that rule, and builds the base to its tree stage.

The machine
-----------

S9's build folder was gone. S10 ran with the flow scripts of commit ``cdd5f39``, which ``a3fef7e`` does not
change (it adds the route lock to the sign-off run in the Makefile), in the project's checkout, from an empty
build folder, on a machine of 15 cores at 2.0 GHz that ran the same stages about 1.7 times as long as S9's
(synthesis of the base 206 s against 107 s, pdn 162 s against 93 s). To shorten the final revision's placement,
tree and repair, it ran at 12 threads (its detailed routes run at 12 whatever THREADS says), one make alone on
the machine apart from the base's stages before routing:

::

  make pdn THREADS=8                                   (base, to the floorplan the final revision takes)
  nice -n 19 make cts THREADS=3                        (base)
  make final-design
  make signoff-revision REVISION=final THREADS=12 SIGNOFF_ROUTE_GATE=1 SIGNOFF_FLAGS=--record

The base
--------

Placement and the tree stage at 3 threads repeated S8's figures at 8 threads to the digit (after the tree
stage's hold repair: setup -28.9 ps, hold +19.1 / +5.1 ps at SS / FF, TNS -222.1 ps). The tree stage reported
``SRAM clock branches: 20 tap nets with the rule CTS_NDR_1``. The base's route stage did not run in S10.

Stage times (base): synth 206 s, floorplan 23 s, pdn 162 s, place 1,585 s, tree stage 1,034 + 1,154 + 695 s
(3 threads at nice 19, beside the final revision).

The final revision
------------------

Stage times: synth 226 s, floorplan 24 s, pdn 174 s, place 1,106 s, tree stage 891 + 281 + 527 s.

The tree stage gave the twenty tap nets ``CTS_NDR_0``, the rule of ``clk_core``'s root nets; a read of its
database listed the rule's layers (M2 and M3: width 18, spacing 36; M4 and M5: 24, 48; M6 and M7: 32, 64) and
35 nets on it, the tap nets among them. The rules that the tree builder gives the other root nets have the same
widths and spacings. The tree stage's summary (``cts_summary.rpt``)::

  after tree             setup slow  -145.5 fast   190.5  hold slow   -42.6 fast   -41.7  tns  -13343.1   889 s
  after setup repair     setup slow   -20.7  tns     -60.2   275 s
  after hold repair      setup slow   -22.1 fast   195.0  hold slow    22.4 fast     7.4  tns     -92.0   329 s
  after placement        setup slow   -22.0 fast   195.1  hold slow    22.2 fast     6.1  tns     -92.7   385 s

The SRAM clocks at the tree stage, estimated from placement, came 38.8 to 69.8 ps ahead of their registers at
SS and 25.6 to 50.1 ps at FF (``cts_sram_clock.rpt``).

The route stage (``route_summary.rpt``)::

  after global route         setup slow   -53.0 fast   179.1  hold slow     0.3 fast    -9.5  tns   -2354.8   189 s
  after setup repair         setup slow    20.0 fast   188.1  hold slow     0.3 fast    -9.5  tns       0.0   898 s
  after repair               setup slow    18.4 fast   188.2  hold slow     5.1 fast    -6.4  tns       0.0  1256 s
  global route overflow      0 congested tiles
  after detailed route       setup slow     6.7 fast   195.3  hold slow    -3.0 fast   -12.0  tns       0.0  10377 s
  detailed route violations  0

The route stage took 10,393 s: repair with the global routes 1,256 s, detailed route 2 h 27 min 44 s at 12
threads (38.1 GB peak; markers after each pass 21,359, 2,629, 1,579, 114, 59, 58, 58, then 27 for ten passes,
8, 8 and 0). The worst hold path after the detailed route is S5's and S9's: the input ``intg_wb_data[12]`` to
``exp_pkt_flit1[12]_reg``, a port register behind the rehome job's clock gate, -12.0 ps at FF; the repair with
the global routes had left -6.4 ps there (RSZ-0064, not all hold repaired within the margin).

The ECO stage
-------------

Its summary (``eco_summary.rpt``) up to the incremental global route, time from the session's start::

  input, extracted           setup slow     6.7 fast   195.3  hold slow    -3.0 fast   -12.0  tns       0.0   148 s
  input routing              0 markers, 0 antenna violations
  input clocks and scan      4 buffers in the scan enable tree that are not its own, 14 SRAM clock branches within 8.0 ps of the 25 to 75 ps window
  scan enable tree           4 buffers removed: load_slew18605 load_slew18604 load_slew18607 load_slew18606
  after useful skew          1 registers clocked later by 1 buffers, see eco_skew.rpt
  SRAM clock branches        13 of 20 with new buffer masters, see eco_sram_clock.rpt; advance 47.4 to 67.9 ps at SS, 30.7 to 48.6 ps at FF
  after SRAM clock trim      setup slow    23.3 fast   195.3  hold slow    -3.0 fast   -12.0  tns       0.0   246 s
  after hold repair          setup slow    23.3 fast   195.3  hold slow    16.9 fast     8.2  tns       0.0   310 s
  changes                    24 cells added, 22 resized, 4 removed, 0 moved by placement, 85 nets to route
  after global route         setup slow    23.3 fast   195.3  hold slow    16.9 fast     8.2  tns       0.0   319 s

On the route stage's extracted wires the SRAM clocks came 52.8 to 85.0 ps ahead of their registers at SS and
30.7 to 59.7 ps at FF; nine banks were over 75 ps at SS (gather banks 0, 2, 3 and 7 and velocity banks 1 and 5
over 80). At the tree stage, on placement estimates, they were 38.8 to 69.8 and 25.6 to 50.1 ps. The trim
chose new masters for 13 branches, 47.4 to 67.9 ps at SS and 30.7 to 48.6 ps at FF by its estimate on the
input's wires.

The ECO stage's detailed route of the whole die began about 320 s into its session, at 12 threads. The route
stage's detailed route had taken 2 h 28 min on this machine, and S8 and S9 took about as long for the ECO
stage's as for the route stage's, so it could not end, and the sign-off run could not start, before the session
had to land; it was still running when this record was written: its first pass had left 20,994 markers (the
route stage's: 21,359), and about 73 minutes after its start its first repair pass was at 60%, with 38.2 GB. S10
gives no ECO result, own-check result on the final database, GDS or sign-off verdict for the final revision, and
whether the spaced tap nets hold the branches' capacitance through the ECO stage's route is not known.

The floorplans
--------------

``make compare`` on the two revisions' placed databases of S10: outline, 1,262 pins and their order, 20
macros, 8,819 taps, 5 blockages and 172,211 supply shapes match; ``make compare-selftest`` caught directory
bank 0 moved by one macro grid step, and nothing else.
