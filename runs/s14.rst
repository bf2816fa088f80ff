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

The base's ECO stage
--------------------

The first session stopped the ECO stage in its detailed route, so that the session could land. The next
session ran the base again on the same build folder, alone on the machine, by::

  make signoff-revision THREADS=12 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record

Synthesis ran again (236 s, the same netlist), and every later stage up to the route stage was up to date by
its stamp. Stage times: ECO input extraction 89 s, ECO 7,397 s, flavour session 243 s. ``eco_summary.rpt``,
time from the session's start::

  input, extracted           setup slow    14.8 fast   166.0  hold slow    19.9 fast     6.7  tns       0.0   207 s
  input clocks and scan      5 buffers in the scan enable tree that are not its own, 17 SRAM clock branches within 8.0 ps of the 25 to 75 ps window, 425 port registers over 22.0 ps early, 2 clock nets over 60.0 ps of slew at SS
  after useful skew          setup slow    17.0 fast   166.0  hold slow    19.9 fast     6.7  tns       0.0   311 s
  clock pin slew             2 clock nets split by one buffer, see eco_clock_slew.rpt
  port registers             428 clocked later by one buffer, see eco_port_skew.rpt
  SRAM clock branches        17 of 20 with new buffer masters, see eco_sram_clock.rpt; advance 54.8 to 71.6 ps at SS, 31.6 to 51.9 ps at FF
  after hold repair          setup slow    14.6 fast   165.9  hold slow    20.6 fast     8.1  tns       0.0   510 s
  changes                    477 cells added, 30 resized, 5 removed, 0 moved by placement, 619 nets to route
  after detailed route       0 markers, 0 antenna violations
  after ECO, extracted       setup slow    13.4 fast   170.2  hold slow   -11.6 fast   -13.4  tns       0.0  7379 s
  ECO rejected               hold_slow -11.6 ps against 19.9 ps, hold_fast -13.4 ps against 6.7 ps
  input goes on              5_route.odb copied to 5_3_eco.odb, since ROUTE_GATE is 0

The 428 delayed port registers are 270 of the tuple port and 158 of the integrator port, 22.0 to 26 ps early
against their clock's mean arrival at SS before the step. The detailed route of the whole die took 1 h 49 min
at 12 threads (39.3 GB peak), with markers after each pass 19,841, 2,529, 1,511, 95, 57, 57, then 21 for
seven passes, 36, 27, 27, 18, 18, 1, 1 and 0.

The hold misses come from the clock pin slew step. It hung the registers of two assembly clock nets
(``clknet_3_1__leaf_...gen_entry[2].gen_atom[0].atom_clk`` with 11 registers at 60.6 ps, and the net of
``gen_entry[0]`` with 10 at 65.0 ps) on one BUFx4 each, at the centroid of registers that lie in two or three
groups, up to 45 um across. The estimate after the split gave 59.1 and 59.5 ps. Routed and extracted, the
buffer took 75.2 ps at SS, the registers' clock pins read 62.6 to 73.5 ps at SS, and four paths from
``u_gather.port_atom`` into ``u_gather.u_assembly.atom_word`` missed hold, the worst
``atom_word[1589]_reg`` at -11.6 ps (SS) and -13.4 ps (FF). Every other hold path met, and setup met by
13.4 ps.

The ECO stage's judgement then took the route stage's layout back, and the flavour session ran on it: it
swapped 12 SRAM branch buffers, and the SRAM clocks came to 46.0 to 84.0 ps ahead at SS, since those branches
had not been trimmed.

A first sign-off, stopped
-------------------------

Finish and the own checks ran on that layout, and its sign-off run began. The own checks found what the ECO
stage exists to mend: 1,071 SE pins five buffers from ``scan_en`` (the tree's own check wants four), the
integrator port register ``dir_cmd_id[13]_reg`` 47.0 ps before its clock's mean arrival at SS (against 30),
and directory bank 0 and velocity bank 5 clocked 84.0 and 79.8 ps ahead of their registers at SS (against 25
to 75). In the sign-off run's timing folder, the register clock pins of the ``gen_entry[0]`` net read up to
61.3 ps at TT, over the limit of 60. The run had passed lock, size, structure, design, bench, equiv,
coverage, crossings, placement, LVS, gatesim (24 of 24 items, both netlists, in 1,364 s), grid and power when
it was stopped, since this layout would not be the one signed off.

The patch stage
---------------

Commit ``5cbe557`` adds a patch stage between the ECO stage and finish (``flow/eco_patch.tcl``, ``make
patch``). It reads the ECO stage's routed result (``5_3_eco_route.odb`` when the judgement took the input back)
with its extracted wires, takes out the split buffers on the nets that still have a register clock pin over
60 ps at SS, gives each group of registers within 12 um of each other a BUFx4 of its own at the group's
centroid, repairs setup and hold on the extracted wires with the ECO stage's margins, and routes only the
changed nets among the wires of the others. It is judged against the route stage's layout as the ECO stage
is, and the ECO stage's flavour session then runs on its result. The ECO stage's scripts are unchanged, so
their stamp held and the ECO stage did not run again.

``patch_summary.rpt``::

  patch input                5_3_eco_route.odb, extracted (build/flow/5_3_eco.spef)
  patch input                setup slow    13.4 fast   171.1  hold slow   -11.6 fast   -13.4  tns       0.0   197 s
  input clock slew           2 clock nets with a register clock pin over 60.0 ps at SS
  clock slew                 2 split buffers removed (clock_slew_buffer_121616 clock_slew_buffer_221617), 5 buffers put in, see patch_clock_slew.rpt
  after clock slew           setup slow    13.4 fast   171.1  hold slow    22.9 fast     5.9  tns       0.0   252 s
  after hold repair          setup slow    13.4 fast   171.1  hold slow    22.9 fast     8.1  tns       0.0   290 s
  changes                    13 cells added, 0 resized, 2 removed, 0 moved by placement, 23 nets to route
  after detailed route       0 markers, 0 antenna violations
  after patch, extracted     setup slow    13.2 fast   171.0  hold slow    22.9 fast     8.0  tns       0.0  4467 s
  clock slew after           0 clock nets with a register clock pin over 60.0 ps at SS
  patch stands               setup slow    13.2 fast   171.0  hold slow    22.9 fast     8.0  tns       0.0  4470 s
  flavours                   no swap, 5_3_eco.odb unchanged; advance 54.0 to 72.2 ps at SS, 33.2 to 52.3 ps at FF, see eco_flavours.rpt

The two nets' 21 registers went into 2 and 3 groups, whose buffers gave 27.4 and 21.0 ps at the clock pins
by estimate. The stage took 4,482 s, of which the detailed route took 1 h 4 min at 12 threads (39.1 GB peak):
the router's first passes walk the whole die however few nets lack wires, and its markers after each pass
were 580, 519, 517, 4, 1 and 0. The patch stands with every figure of the ECO stage's repair kept and the
hold misses gone, and its flavour session found every SRAM clock inside its window, so swapped nothing.

Own checks
----------

Every own check of ``make signoff-revision`` passed on the final database, and ``make selftest`` ran there:

- cells: 60,409 at synthesis (13.7% SLVT), 69,706 in the final netlist (10.3% SLVT);
- xcheck on the synthesized and the final netlist, the scan flush through every chain, the floorplan check;
- the scan enable tree: all 14,479 SE pins four buffers from ``scan_en``;
- clock arrival: port registers within 28.4 ps of their clock's mean arrival at SS (integrator port) and
  14.5 ps at FF, against 30; SRAM clocks 54.0 to 72.2 ps ahead at SS and 33.2 to 52.3 ps at FF, against 25 to 75;
- reset timing at SS: +178.7 ps from ``rst_core_n`` to its register, +40.3 ps from that register to 3,668
  endpoints (an SRAM write data pin), +208.6 and +221.0 ps on the network side, +260.3 and +143.7 ps for the
  copies in the other domain; hold side +129.1 ps (``rst_core_n``) and +146.1 ps (``rst_net_n``).

``make selftest`` passed on the same database.

The layout picture of the final database is ``runs/s14_base.png`` (``make picture``). The hand-off views
were built from it in a later session by ``make views THREADS=3`` (sessions of 257, 260, 209 and 184 s, two
at a time, beside the final revision's route stage), and ``check_views.tcl`` passed on them, with its
self-test failing the slow model in place of the fast one.

Sign-off
--------

The sign-off run read commit ``5cbe557`` and ran beside the own checks, at 10 jobs; its routing check reported
last, 4,939 s after the start (S13's whole run: about 3,810 s). Its verdict::

  SIGNOFF PASS home_buffer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, which ``--record`` wrote to runs/signoff.csv: setup slack 13.2 ps, hold slack 8.0 ps (worst mode
and corner), 60,409 cells at synthesis, 11,317 um2 of cells, 814,200 um of wire, 132.2 mW on the bench's
workload, 0.755 terms a cycle and 9 cycles of latency. Gatesim passed 24 of 24 items on both netlists in
1,296 s, with the review run's thirteen parts.

The final revision's route stage
-------------------------------

The final revision's route stage ran in a later session, alone on the machine, on the tree-stage database of
the first session, by::

  make eco REVISION=final THREADS=12 ROUTE_GATE=0

Every stage before it was up to date by its stamp. ``route_summary.rpt``::

  after global route         setup slow   -20.8 fast   167.8  hold slow    -0.1 fast     1.2  tns    -901.1   281 s
  after setup repair         setup slow    20.0 fast   181.4  hold slow    -0.1 fast     1.2  tns       0.0   796 s
  useful skew                0 registers clocked later by 0 buffers, see route_skew.rpt
  after repair               setup slow     2.7 fast   181.4  hold slow    19.0 fast     6.0  tns       0.0  1081 s
  global route overflow      0 congested tiles
  after detailed route       setup slow    24.6 fast   185.8  hold slow    10.8 fast    -2.1  tns       0.0  8717 s
  detailed route violations  0

The stage took 8,732 s. Setup repair took 7 minutes and left nothing for the useful skew step. The detailed
route took 2 h 2 min at 12 threads (38.6 GB peak), with markers after each pass 20,958, 2,626, 1,605, 123,
68, 67, 67, then 21 for seven passes, 24, 21, 21, 6, 6 and 0. Extracted, the routed final revision meets
setup by 24.6 ps and misses hold at FF by -2.1 ps, which the ECO stage repairs.

The final revision's ECO stage
-----------------------------

The same command went on to the ECO stage (extraction 77 s, ECO 7,410 s, flavour session 184 s).
``eco_summary.rpt``::

  input, extracted           setup slow    24.6 fast   185.8  hold slow    10.8 fast    -2.1  tns       0.0   160 s
  input clocks and scan      7 buffers in the scan enable tree that are not its own, 14 SRAM clock branches within 8.0 ps of the 25 to 75 ps window, 185 port registers over 22.0 ps early, 0 clock nets over 60.0 ps of slew at SS
  scan enable tree           7 buffers removed: wire19423 wire19418 wire19417 load_slew19420 wire19419 load_slew19422 wire19421
  clock pin slew             0 clock nets split by one buffer, see eco_clock_slew.rpt
  port registers             185 clocked later by one buffer, see eco_port_skew.rpt
  SRAM clock branches        14 of 20 with new buffer masters, see eco_sram_clock.rpt; advance 54.1 to 67.2 ps at SS, 34.7 to 44.5 ps at FF
  after hold repair          setup slow    24.6 fast   185.7  hold slow    22.6 fast     8.0  tns       0.0   358 s
  changes                    198 cells added, 26 resized, 7 removed, 0 moved by placement, 274 nets to route
  after detailed route       0 markers, 0 antenna violations
  after ECO, extracted       setup slow    27.4 fast   185.1  hold slow    21.8 fast     7.5  tns       0.0  7396 s
  flavours                   no swap, 5_3_eco.odb unchanged; advance 54.0 to 69.5 ps at SS, 35.2 to 45.9 ps at FF, see eco_flavours.rpt

The 185 delayed port registers are 164 of the integrator port and 21 of the link. The detailed route of the
whole die took 1 h 52 min at 12 threads (40.1 GB peak), with markers after each pass 20,868, 2,641, 1,672,
117, 67, 66, 66, then 21 for seven passes, 24, 22, 21, 6, 6 and 0. The ECO stands: every slack met and got no
worse, and the hold miss at FF of the route stage is repaired. No clock net needed the clock pin slew step on
the route stage's layout, so the base's failure (above) did not recur.

The final revision's patch stage
--------------------------------

The new route left one clock net over the limit. The patch stage found it, with its register clock pin at
61.3 ps at SS, and then stopped (``invalid command name "NULL"``): it looked the net up by the timer's name,
``clknet_4_11__leaf_u_rehome.u_write_queue.gen_entry\[0\].entry_clk``, whose bus index is escaped, and no
database net has that name. On the base the nets to mend were the ECO stage's own ``clock_slew_net_*``, so
the lookup was never tried on such a name. Commit ``7832f4a`` takes the database net from the timer's object.
Stopped at its global route (``ECO_STOP=global_route``), the mended patch puts one buffer at the net's 10
registers, which lie in one group, and reads::

  clock slew                 0 split buffers removed (), 1 buffers put in, see patch_clock_slew.rpt
  after hold repair          setup slow    27.4 fast   185.1  hold slow    21.8 fast     8.6  tns       0.0   295 s
  changes                    2 cells added, 0 resized, 0 removed, 0 moved by placement, 4 nets to route

with the registers' clock pins at 29.7 ps at SS by estimate. The whole patch stage then ran with the same
figures up to its detailed route, whose first passes walk the whole die as on the base: 554 markers after the
first pass, which took 26 minutes at 12 threads (39.8 GB peak). It was stopped in its second pass, 51 minutes
into the stage, so that the session could land, and left no database.

What did not run
----------------

- The final revision's patch stage to its end, its finish, own checks and sign-off run. Its
  ECO-stage database is in the build folder, and ``make signoff-revision REVISION=final THREADS=12
  SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` picks up at the patch stage.
