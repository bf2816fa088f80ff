S14: both revisions of the current sources, with the insert's four walks
=========================================================================

The directory insert makes up to four walks before it takes a stash entry (commit ``208fbe1``), so both
revisions are built again from synthesis. The build folder of S12 and S13 survived, on the same kind of
machine (15 cores, 47 GB), and every stage ran again by its stamps::

  make cts THREADS=10 && make finish THREADS=12 ROUTE_GATE=0   # the base
  make final-cts THREADS=4                                     # the final revision, beside it

Stage times, base: synth 190 s, floorplan 21 s, pdn 182 s, place 1,688 s, tree stage 835 + 585 + 439 s.
Final: synth 175 s, floorplan 18 s, pdn 156 s, place 1,383 s, tree stage 898 + 345 + 480 s.

The walks cost little logic: 60,409 cells at synthesis for the base (S12: 59,940) and 62,741 for the final
revision, 13.7% and 13.9% SLVT. A synthesis of the current RTL into a scratch folder gave the base's netlist
byte for byte, so yosys is repeatable here, and a change of ``design.json`` that leaves the RTL alone costs a
new synthesis and no new layout.

After the tree stage (``cts_summary.rpt``, parasitics estimated from placement)::

  base   after placement   setup slow   -16.6 fast   171.8  hold slow    18.7 fast     6.0  tns     -78.4
  final  after placement   setup slow     6.8 fast   177.5  hold slow    18.6 fast     6.0  tns       0.0

S12 gave -24.0 and -4.3 ps of setup at the same point.

The base's route stage
----------------------

The base's route stage (``route_summary.rpt``, time from the session's start; after the detailed route the
layout is extracted)::

  after global route         setup slow   -41.7 fast   130.7  hold slow    13.9 fast     4.5  tns   -3232.4   161 s
  after setup repair         setup slow   -18.5 fast   154.0  hold slow    13.9 fast    -1.8  tns    -104.3  2238 s
  useful skew                20 registers clocked later by 33 buffers, see route_skew.rpt
  after useful skew          setup slow    -1.4 fast   154.0  hold slow     0.3 fast    -9.0  tns      -1.4  2440 s
  after second setup repair  setup slow     3.2 fast   154.0  hold slow     0.3 fast    -9.0  tns       0.0  2593 s
  after repair               setup slow    -0.4 fast   152.1  hold slow    20.9 fast     6.6  tns      -0.4  2859 s
  global route overflow      0 congested tiles
  after detailed route       setup slow    14.8 fast   166.0  hold slow    19.9 fast     6.7  tns       0.0  10173 s
  detailed route violations  0

The stage took 10,185 s. Its first setup repair took 33 minutes, against about 13 in S12, with testbench
builds beside it, and left -18.5 ps in the midpoint filter, which the useful skew step took back. The detailed
route took 1 h 58 min at 12 threads (37.6 GB peak), with markers after each pass 13,213, 2,028, 1,328, 90,
56, 56, then 21 or 22 for ten passes, 12, 12, 2, 2, 1 and 0. Extracted, the routed base meets setup by
14.8 ps and hold by 19.9 / 6.7 ps at SS / FF, better than S12's +5.6 and -0.0 / -4.5 ps at the same point.

The ECO stage, stopped
----------------------

The ECO stage started on that database and was stopped in its detailed route, so that the session could
land. Its summary up to the global route (``eco_summary.rpt``), with the changed nets estimated::

  input, extracted           setup slow    14.8 fast   166.0  hold slow    19.9 fast     6.7  tns       0.0   144 s
  input clocks and scan      5 buffers in the scan enable tree that are not its own, 17 SRAM clock branches within 8.0 ps of the 25 to 75 ps window, 425 port registers over 22.0 ps early, 2 clock nets over 60.0 ps of slew at SS
  port registers             428 clocked later by one buffer, see eco_port_skew.rpt
  SRAM clock branches        17 of 20 with new buffer masters, see eco_sram_clock.rpt; advance 54.8 to 71.6 ps at SS, 31.6 to 51.9 ps at FF
  after SRAM clock trim      setup slow    14.6 fast   165.9  hold slow     1.9 fast    -2.4  tns       0.0   333 s
  after hold repair          setup slow    14.6 fast   165.9  hold slow    20.6 fast     8.1  tns       0.0   431 s
  changes                    477 cells added, 30 resized, 5 removed, 0 moved by placement, 619 nets to route
  after global route         setup slow    14.6 fast   165.9  hold slow    20.6 fast     8.1  tns       0.0   443 s

In S13 the port register step moved one register; here 425 come over 22 ps early against their clock's
mean arrival, and the step delays 428. Why this tree puts so many port registers early was not looked at.
The own clock-arrival check on the final database will show whether the buffers bring them inside 30 ps.

What did not run
----------------

- The base's ECO stage past its global route, finish, own checks and sign-off.
- The final revision's route stage and everything after it. Its tree-stage database is in the build folder.
- No layout picture of S14 was drawn, and the reset timing check did not run on S14's databases.

The base picks up at its ECO stage with ``make signoff-revision THREADS=12 SIGNOFF_FLAGS=--record`` (after a
new synthesis, which gives the same netlist, since ``design.json`` changed after the run began), and the final
revision at its route stage with ``make signoff-revision REVISION=final THREADS=12 SIGNOFF_FLAGS=--record``.
