S7: the base revision with useful skew and margins in the route stage, then the ECO stage: SIGNOFF PASS
=======================================================================================================

Run S6 showed that on this machine a whole pass of the base with the ECO stage does not fit a working day:
the route stage took 2 h 36 min, 2 h 3 min of it detailed routing, and the ECO stage's detailed route of the
whole die takes about as long (record S6). S7 moves the ECO stage's useful skew (record E2) and margins for
the misjudgement of the global routes into the route stage, ahead of its one detailed route, so that the ECO
stage has nothing left to route when the extracted layout meets its limits.

S6's build folder was gone when S7 began, and S7's began empty. S7 ran in a clean clone of ``edd28bd`` beside
the project's checkout, as ``make floorplan``, then ``make final-design`` and ``make cts REVISION=final
THREADS=8`` for the final revision beside ``make cts THREADS=8`` for the base, then ``make signoff-revision
THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` for the base. That first start was stopped in the ECO
stage's detailed route at the end of a session. The build folder was still there in the next session, and
the same command in the same clone went on from the stamps: the ECO stage again, then ``finish``, the
sign-off run and the own checks (see "The second start" below). The final revision was built to its tree
stage only.

S7 is the base's run of record: **SIGNOFF PASS** for ``home_buffer``, with setup +13.9 ps and hold +7.8 ps.
Two own checks fail, the scan enable tree and clock arrival, and with the first the self-test of its check.

The change
----------

Commit ``7f458d0`` gave the route stage, after its first global route:

- ``repair_design -slew_margin 20 -cap_margin 10``: in S5 one net of the base met the slew limit with its
  global route and came out 20% over once extracted (0.383 ns against 0.32);
- setup repair to a 20 ps margin in place of 10: in S5 the base's worst path came out 18 ps better after
  detailed routing, and the final revision's 22.7 ps worse;
- the useful skew step of the ECO stage (``flow/useful_skew.tcl``).

Its first start put the useful skew ahead of setup repair, at a target of 25 ps. At global route the base then
had TNS of -2.93 ns; the step delayed 118 registers in its first seven minutes and had come down only to the
endpoints at -4 ps (``route_skew.rpt``, kept outside the repository), many of which sizing alone serves. It
was stopped, and commit ``edd28bd`` runs it after setup repair, at the ECO stage's target of 15 ps, with a
second setup repair after it. That is the flow that S7 ran.

Stage times
-----------

::

  stage              base                                   final revision (to the tree stage)
  synth              245 s (S6: 248 s)                      236 s
  floorplan, pdn     29 s, 153 s                            26 s, 174 s
  place              1,659 s                                1,129 s
  cts_tree           964 s                                  1,061 s
  cts_setup          750 s                                  369 s
  cts_hold           541 s                                  524 s
  route              11,671 s: repair with the global       not run
                     routes 3,605 s (S6: 1,768 s at a
                     10 ps margin and no skew), detailed
                     route 2 h 9 min 28 s (38.1 GB peak)
  eco_extract        44 s; 57 s in the second start
  eco                first start: repair and incremental
                     global route 382 s, then stopped in
                     the detailed route; second start:
                     6,834 s, detailed route 1 h 44 min 24 s
                     (38.1 GB peak)
  finish             97 s
  sign-off           3,553 s at 12 jobs, beside the own
                     checks

Placement and the tree stage repeated S5's and S6's figures: -15.8 ps with 72,203 cells after placement, and
-28.9 ps with hold +19.1 / +5.1 ps after the tree stage.

Repair with the global routes
-----------------------------

The route stage's summary (``route_summary.rpt``), time from the session's start::

  after global route         setup slow   -53.1 fast   200.2  hold slow    13.5 fast    -5.6  tns   -2928.7   176 s
  electrical repair          0 slew and 0 capacitance violations left
  before setup repair        setup slow   -53.1 fast   200.2  hold slow    14.0 fast    -5.6  tns   -2925.6   263 s
  after setup repair         setup slow   -44.9 fast   212.1  hold slow     7.8 fast    -7.3  tns    -264.4  2554 s
  useful skew                26 registers clocked later by 45 buffers, see route_skew.rpt
  after useful skew          setup slow   -29.5 fast   212.1  hold slow     1.8 fast    -7.3  tns     -43.8  2863 s
  after second setup repair  setup slow   -27.8 fast   212.1  hold slow   -10.2 fast   -11.2  tns     -52.9  3281 s
  after repair               setup slow   -32.2 fast   212.0  hold slow    18.9 fast     5.3  tns    -100.3  3605 s
  global route overflow      0 congested tiles

Setup repair at a 20 ps margin took 38 minutes and ended where S5's at 10 ps had (-44.9 against -45.1 ps).
The useful skew delayed 26 registers, all in the midpoint filter: the five ``centre_offset`` bits of
the second stage by three buffers each, and bits of the first stage's ``difference``, ``doubled`` and
``negative3`` by one or two.
Its third round ended on the first stage's ``gen_box[2].negative2_reg`` at -29.4 ps: that register's own
outgoing paths, into ``centre_offset``, had only 33.8 ps, so the step delayed their end instead, which was
then at its cap of three buffers. Hold repair then cost 4.4 ps of setup.

The route stage ended with 0 markers and setup missed at SS, so the ECO stage repaired and routed the whole
die again (below).

The worst path after repair (``global_route_setup_slow.rpt``) runs from ``u_gather.u_assembly.atom_word[2041]_reg``
through the issue position's select into the 32-bit difference of the first stage, whose sign bit is
``negative2``: 807 ps of logic at SS in 29 cells after the register, 17 of them ``MAJx2`` in runs of up to
seven, each taking the last one's output on its carry input: a ripple carry, where Yosys maps the
subtraction to a Kogge-Stone tree ahead of ABC (see below).

Why the filter's carry is a ripple: probes of synthesis
-------------------------------------------------------

Three probes looked at synthesis, in scratch folders and, where ``flow/synth.tcl`` changed, a scratch clone;
nothing of them is committed:

- OpenSTA on S7's synthesized netlist (``1_synth.v``), at SS with no wires and ideal clocks: worst slack
  +1.8 ps, ``centre_offset[0][62]`` +4.5 ps and ``gen_box[0].negative2`` +17.5 ps. The filter's two stages
  are as deep as the period before placement starts.
- ABC's own report of its mapping, from its input kept by ``abc -nocleanup`` and the same script run again
  with ``stime -p`` added: after its mapper (``&nf``), the worst path in ABC's model is 1,387 ps, since it
  counts fanout that is not yet buffered; after ``buffer -c`` and the sizing steps it is 787 ps, 29 cells
  that end in an XNOR (which signal it ends at was not traced). ``&nf`` recovers area on every path up to its
  own worst, so a carry tree that has 600 ps of room in its model need not stay a tree. That this is what turned
  the Kogge-Stone tree that Yosys maps the subtraction to (``-extra-map +/choices/kogge-stone.v``) into the
  ``MAJx2`` runs is the likely reading; it was not shown.
- A delay target for ``&nf`` (``-D 650`` and ``-D 750`` on each of its five calls) gave the same netlist, to
  the gate and the area: both targets lie under what ``&nf`` reaches before buffering. ``&nf -F 0`` (no
  area-flow rounds) stopped ABC with status 6.

Probes of the route stage
-------------------------

Two OpenROAD sessions ran the route stage's script of ``edd28bd`` cut after its global-route reports, in
scratch folders on copies of S7's tree databases, at 8 threads, beside S7's detailed route; neither was routed
in detail, and their scripts are not committed.

The final revision (S7's ``build/final/4_cts.odb``). Setup repair alone reached the margin, so the useful
skew found nothing to do::

  after global route         setup slow   -53.7 fast   197.1  hold slow     2.1 fast    -7.3  tns   -1722.6   208 s
  after setup repair         setup slow    20.0 fast   205.1  hold slow     2.1 fast    -7.3  tns       0.0   716 s
  useful skew                0 registers clocked later by 0 buffers, see route_skew.rpt
  after repair               setup slow    20.0 fast   205.1  hold slow    22.8 fast     7.4  tns       0.0  1070 s

In S5 the same revision had +10.5 ps of setup and +22.8 / +7.4 ps of hold at this point, and -12.2 ps of setup
and -9.8 / -12.1 ps of hold once routed and extracted. The hold repair at global route gives the same figures
as then, so the hold miss at FF is not touched by this change.

The base, with the useful skew at six rounds and four buffers a register in place of three and three. Setup
repair repeated S7's figures to the digit (-44.9 ps, TNS -264.4 ps), and the step then took 33 registers and
56 buffers::

  after useful skew          setup slow   -12.0 fast   212.1  hold slow    -4.3 fast    -9.7  tns     -12.0  3209 s
  after second setup repair  setup slow    -4.4 fast   212.1  hold slow    -4.3 fast    -9.7  tns      -4.8  3641 s
  after repair               setup slow    -6.8 fast   212.0  hold slow    18.9 fast     5.3  tns     -17.7  3969 s

In its fourth and fifth rounds the step could delay ``gen_box[2].negative2_reg`` itself, once its outgoing
ends (``centre_offset[0][62]`` and ``[95]``) had a fourth buffer; it ended on ``gen_box[1].negative2_reg`` at
-12.0 ps, whose outgoing end ``centre_offset[0][62]`` was then at the cap of four. Commit ``e4aaa09`` (the
route stage at six rounds and four buffers, the ECO stage still at three and three) follows this probe; S7
itself ran ``edd28bd``.

After detailed routing
----------------------

The router went through 21 passes to 0 markers (19,461 after the first, then 2,372, 1,539, 106, 65, 64, 64,
24 for seven passes, 35, 24, 24, 6, 6, 1, 0), with 0 antenna violations and 811,572 um of wire. The route
stage's extracted timing::

  after detailed route       setup slow   -25.3 fast   212.8  hold slow    15.0 fast     1.4  tns     -34.3  11658 s

Against the global routes that is 6.9 ps better on the worst path (S5: 18.1 ps); the 20 ps setup margin
did not reach the endpoints that repair cannot mend. Three endpoints miss
(``route_setup_slow.rpt``): ``gen_box[2].negative2_reg`` at -25.3 ps, from ``atom_word[377]_reg`` through the
same difference; the port register ``intg_wb_ready_reg`` at -5.6 ps, from the input ``intg_wb_valid``, which
useful skew leaves alone (it was -19.5 ps at global route, -8.1 ps in S5 once extracted); and
``gen_box[2].doubled[30]_reg`` at -3.4 ps. The port register's path, from the input's 375 ps budget, holds
a hold buffer of the route stage (``hold22325``, an ``HB4xp67`` of 119.9 ps, after the first gate), and the route
stage's hold repair took setup from -27.8 to -32.2 ps and TNS from -52.9 to -100.3 ps: hold repair at global
route costs setup on paths that already miss, which the flow does not forbid. Slew and capacitance have no violation
(``route_electrical.rpt`` is empty): the 20% margin cured S5's one slow net. Hold at FF is +1.4 ps, against
+5.3 ps at global route (S5: +2.2 ps after the route stage).

The ECO stage
-------------

The ECO stage's useful skew delayed ten filter registers by 13 buffers (``gen_box[2].negative2_reg`` by three)
and kept ``intg_wb_ready_reg`` and ``dir_cmd_valid_reg``, both on port paths; its setup repair then took the
port register. The stage's summary (``eco_summary.rpt``), time from the session's start::

  input, extracted           setup slow   -25.3 fast   212.8  hold slow    15.0 fast     1.4  tns     -34.3   134 s
  input routing              0 markers, 0 antenna violations
  input electrical           0 slew and 0 capacitance violations
  after useful skew          10 registers clocked later by 13 buffers, see eco_skew.rpt
  after useful skew          setup slow    -5.6 fast   212.8  hold slow   -21.5 fast   -17.9  tns      -5.6   244 s
  after setup repair         setup slow    15.2 fast   212.8  hold slow   -21.5 fast   -17.9  tns       0.0   339 s
  after hold repair          setup slow    15.2 fast   212.8  hold slow    15.0 fast     8.0  tns       0.0   375 s
  changes                    43 cells added, 1 resized, 0 removed, 0 moved by placement, 85 nets to route
  after global route         setup slow    15.2 fast   212.8  hold slow    15.0 fast     8.0  tns       0.0   382 s

As in E2 and S6, these take the changed nets from placement estimates and are not extracted. In the first
start its detailed route of the whole die was stopped before the session's end, since it could not finish in
it.

The second start
----------------

In the next session the build folder was still there, and ``make signoff-revision THREADS=8
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` went on in the same clone of ``edd28bd``: the stamps of the stages up
to the route stage held, and the ECO stage, whose database had not been written, ran again from its
extraction. Its repair repeated the first start's figures to the digit (the times differ by seconds). Its
detailed route of the whole die went through 22 passes to 0 markers (19,365 after the first, then 2,514, 1,714,
106, 67, 66, 66, 24 for seven passes, 34, 24, 24, 7, 7, 2, 1, 0), in 1 h 44 min 24 s at 12 threads with a peak
of 38.1 GB, 0 antenna violations and 812,858 um of wire. The stage's own extracted timing
(``eco_summary.rpt``)::

  after detailed route       0 markers, 0 antenna violations
  after ECO, extracted       setup slow    18.0 fast   215.2  hold slow    16.1 fast     7.7  tns       0.0  6824 s

The extracted wires gave 2.8 ps of setup back against the ECO stage's estimate (+15.2 ps) and took 0.3 ps of
hold at FF. The worst setup path in the flow's view is ``gen_box[1].doubled[30]_reg``, from
``atom_word[1177]_reg``, at +18.0 ps; ``gen_box[2].negative2_reg``, -25.3 ps after the route stage, is no longer
among the ten worst. ``finish`` then wrote the GDS in 97 s.

The pending list of the sign-off run. Sign-off fails a row under which nothing fails, so a row must go before
the run that no longer needs it. A script outside the repository waited for the ECO stage's extracted line
and then moved the clone from ``edd28bd`` to ``75df939``, which has the base's slack and electrical rows out, on
the rule that setup and both hold figures were at or above 0 in the flow's view (otherwise to ``80014c8``, with
only the electrical row out, since the route stage had left no slew or capacitance violation). The move
happened before ``finish`` began. Between ``edd28bd`` and ``75df939`` the flow's files are equal:
``75df939``'s parent ``92a3166`` takes back ``e4aaa09``, the route stage's six rounds and four buffers, which S7
never ran; the other commits change records, the README and the pending list. So the sign-off run read
``75df939``, and every stage's database came from the scripts of ``edd28bd``, which are those of ``75df939``.

Sign-off of the base revision
-----------------------------

``signoff run signoff/home_buffer.toml -j 12 --record`` in the make, beside the own checks, in 3,553 s::

  SIGNOFF PASS home_buffer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The items that S5 missed or that sit nearest their bars (sign-off's own lines, ``report.json``)::

  setup/func/SS         0.013912 ns (at least 0), tuple_ready to tuple_valid_reg/D
  setup/func/TT         0.13722 ns (at least 0), intg_wb_valid to exp_pkt_flit1[67]_reg/D
  setup/func/FF         0.19829 ns (at least 0), intg_wb_valid to exp_pkt_flit1[66]_reg/D
  hold/func/SS          0.0239 ns (at least 0), u_gather.u_assembly.atom_word[554]_reg/QN to
                        u_gather.u_assembly.atom_word[584]_reg/SI
  hold/func/TT          0.012126 ns (at least 0), u_gather.gen_port[1].u_queue.head[0]_reg/QN to
                        u_gather.gen_port[1].u_queue.body[2][5]_reg/SI
  hold/func/FF          0.007841 ns (at least 0), atom_word[554]_reg/QN to atom_word[584]_reg/SI, as at SS
  setup/shift/SS        0.35096 ns (at least 0)
  slew/func/SS          0 pins over; worst place14859/A 0.2832 ns (at most 0.32)
  capacitance/func/SS   0 pins over; worst _068794_/Y 11.39 fF (at most 23.04)
  port_skew/func/SS/clk_core  0.024833 ns (at most 0.046875); 0 of 1046 port registers over
  slew/func/TT          57.701 ps (at most 60), u_gather.u_assembly.atom_word[1096]_reg/CLK; 0 of 14458 pins over

Sign-off's worst setup path is a port path, from the input ``tuple_ready`` at its 330 ps budget, not the
midpoint filter: in sign-off's view the filter's worst endpoint has more than 13.9 ps, in the flow's view
18.0 ps. The worst hold paths at every corner are shift connections into scan inputs (``SI``), which the
functional mode times too.

The other figures: IR drop 1.05% on VDD (7.35 mV) and 1.33% on VSS (9.31 mV), power 132.3 mW at TT on the
bench's workload, 811,575 um of wire and 788,389 vias with 0 opens and 0 shorts, 0 deck violations on 128 of
the 640 windows (with 48,898 markers in the 16 rules that stock blocks break too, which sign-off does not
judge), the bench at 0.755 terms a cycle and 9 cycles of latency, the die at 60,298 um2 against the goal of
at most 60,299. Passed besides: lock, size, structure, design, equiv, crossings, bench, coverage, mutants,
gatesim, placement, grid, lvs, rtl, power, drc, parasitics, electrical, corners, macros, clocks, sdc,
constrained, exceptions, ir, routing, goals. The record check wrote 18 figures to runs/signoff.csv (the base's
rows; the final revision's rows are still S5's).

Own checks of the base
----------------------

In the make, on the same database:

- cells: 59,918 at synthesis and 69,464 final, 20 macros; SLVT 14.1% and 10.3%, LVT 25.7% and 36.7%: pass;
- four-state reset (``xcheck.sh``) of the synthesized and the final netlist: pass;
- scan shift (``scan_flush.sh``): all nine chains, 1,305 to 1,640 flops, each 32 bits out after exactly its
  length: pass;
- floorplan: pass;
- **scan enable tree: fail.** 147 SE pins are five and six buffers from ``scan_en``, against four. After the
  tree stage the tree was four deep everywhere (the same check on S7's ``4_cts.odb``); the route stage's
  ``repair_design -slew_margin 20`` (commit ``7f458d0``) split three of the tree's last nets with six buffers
  (the same check on ``5_route.odb``: 124 pins at five, 23 at six). S5, with no margin there, met slew on the
  same nets once extracted;
- **clock arrival: fail.** Port registers within 21.1 ps of their clock's mean arrival at SS (limit 30): pass.
  SRAM clocks 37.7 to 89.4 ps ahead of their registers at SS, with velocity banks 3 and 5 over 75 (89.4 and
  86.2 ps), and 22.8 to 53.6 ps at FF, with position banks 0, 2, 5 and 7 under 25 (22.8, 25.0, 24.7 and 23.5
  ps; bank 2 reads 25.0 at one decimal and is under the bound). S5 had 33.1 to 89.0 and 20.4 to 53.4 ps on the
  same tree;
- **self-tests: fail**, on the scan enable tree's only. That self-test adds one SE pin five buffers deep and cuts
  another off, and wants exactly those two findings; on S7's database the check found 148 deep pins and the cut
  one, so the self-test's condition failed. It is the last self-test in the make; the ones before it passed:
  the cell check on an SLVT-heavy netlist, ``eco_judge`` on an ECO that loses hold and adds a marker, the port
  register check on outputs through logic, ``xcheck`` on a broken netlist, ``scan_flush`` on cut and
  mis-ended chains, clock arrival on an SRAM clock moved to the root (421.4 ps ahead), and the floorplan
  check on a wire in the keep-out and a signal on M8.

The scan enable tree's cause is in the route stage, and commit ``01c90e4``, after this run, holds the tree's
nets dont-touch around the route stage's and the ECO stage's ``repair_design`` (``flow/scan_enable_hold.tcl``).
A probe of the route stage cut after that step, on S7's tree database at 4 threads, kept every SE pin four
buffers deep and left 0 slew and 0 capacitance violations at global route (15 buffers in 9 nets, against 21 in
12). It had not been through a detailed route when S7 ended, so S7's database still has the six buffers;
the final revision's route stage has since run with it and kept that tree four deep (record F5).

What S7 shows
-------------

- The base meets every limit that sign-off judges, for the first time in a full pass: setup +13.9 ps and hold
  +7.8 ps, slew, capacitance, clock pin slew and port skew, with the same tree and placement as S5 (-29.5 ps).
  What closed setup is useful skew, in the route stage and again in the ECO stage, on the filter's registers
  whose paths repair cannot shorten, and the ECO stage's repair on the extracted layout.
- The slew margin at global route works for slew: no slew or capacitance violation after extraction, and S5's
  0.383 ns net is gone. It also split the scan enable tree, which the margin should not touch (fixed in
  ``01c90e4``, not yet routed).
- Setup repair at a 20 ps margin took 38 minutes, more than the whole repair with the global routes at 10 ps
  in S6 (29 minutes), and ended on the filter where S5's had (-44.9 against -45.1 ps): there the margin bought
  nothing, since repair cannot mend those endpoints.
- Useful skew with the global routes took the base's worst path from -44.9 to -29.5 ps at three rounds and
  three buffers, and in a probe to -12.0 ps at six and four; the extracted wires gave 6.9 ps back, not the 18
  ps of S5. At six and four, with the same 6.9 ps, the route stage would end near 0 ps once extracted, not
  with a margin (an estimate; that flow was not routed). The port
  register ``intg_wb_ready_reg``, which skew may not move, missed by 5.6 ps after the route stage, with a
  119.9 ps hold buffer on its path; the ECO stage's setup repair mended it.
- So the base needs both detailed routes on this machine: the route stage 3 h 15 min and the ECO stage
  1 h 54 min, about 7 hours from an empty build folder to a verdict.
- The cause of the base's setup misses is in synthesis more than in the layout: the filter's 32-bit
  differences reach the flow as ripple carries, with 4.5 to 17.5 ps of slack before any wire or clock tree
  (the probes above). S7 meets without that fix, by 13.9 ps.

S7 is the base's run of record: runs/signoff.csv holds its base rows. In signoff/pending the base's slack and
electrical rows are gone, and the clock-arrival row and a new row for the scan enable tree give S7's figures.
S5 stays the final revision's latest full pass.

``make views`` then built the base's hand-off views from S7's database (in the same clone, at nice 19 and 2
threads beside the final revision's detailed route: 379 s for the slow corner's Liberty and SPEF, 188 s for
the fast one's, 186 s and 171 s for the two modes' SDC), and ``check_views.tcl`` passed: 1,262 pins in each
model, ``tuple_valid``'s clock-to-output at 4 fF 609.1 ps slow and 360.9 ps fast, and it failed the slow model
standing in for the fast one, as it must.

The picture ``s7_final.png`` is S7's final database of the base (``6_final.odb``), drawn by ``make picture
RUN="run S7, base revision"``: the same outline, macros and pins as S5's, with 78,283 cells.
