S6: the base revision with the ECO stage in the chain, on a slower machine
=========================================================================

Run S6 is the first full pass with the ECO stage between ``route`` and ``finish`` (commit ``6eddef4``, record
E2). It ran in a clean clone of commit ``87b4f0e``, whose flow, RTL and constraints are those of ``6eddef4``,
made beside the project's own checkout so that sign-off's lock check reads the locked limits. Its build folder
began empty: the machine that had run S5 and E2 was replaced before S6, and nothing of theirs was kept.

It is not one ``make signoff``. To route the base first and give its sign-off run the cores that the other
revision's routing would have taken, it ran as ``make floorplan`` and ``make final-design``, then ``make
signoff-revision THREADS=8 SIGNOFF_FLAGS=--record`` for the base beside ``make cts REVISION=final
THREADS=8`` for the final revision; those are the steps that ``make signoff`` runs, with the final revision
stopped after its tree stage. The final revision was not routed in S6.

**S6 did not finish.** The session that ran it ended during the ECO stage's detailed route, which the end of the
session stopped; nothing of S6 reached ``finish`` or sign-off. What it gives is below.

Stage times
-----------

This machine took about twice S5's time for every stage (a 2.0 GHz Xeon; S5's machine is not recorded)::

  stage              base                                   final revision (to the tree stage)
  synth              248 s (S5: 122 s)                      251 s
  floorplan, pdn     29 s, 178 s                            27 s, 191 s
  place              1,627 s (S5: 960 s)                    1,162 s
  cts_tree           942 s                                  992 s
  cts_setup          851 s                                  466 s
  cts_hold           543 s                                  556 s
  route              9,366 s (S5: 4,808 s): global route    not run
                     and repair 1,768 s, detailed route
                     2 h 2 min 33 s (37.2 GB peak)
  eco_extract        49 s
  eco                repair and incremental global route
                     431 s; the detailed route was stopped
                     with the session

For the first 46 minutes of the base's route stage, ``make ci`` of run C15 ran beside it at 4 threads.

The same figures as S5
----------------------

Every figure that S6 reached is S5's to the last digit, at the same thread counts on another machine
(``place_summary.rpt``, ``cts_summary.rpt``, ``route_summary.rpt``, ``eco_summary.rpt`` and the router's
log)::

  point                          base                                 final revision
  placement                      -15.8 ps, 72,203 cells, 50.43%       -46.8 ps, 73,676 cells, 50.99%
  after hold repair (tree)       -28.9, hold +19.1 / +5.1             -22.1, hold +22.4 / +7.4
  global route                   -53.1 (TNS -2,929), no overflow      not run
  after hold repair at GR        -47.6, hold +20.0 / +5.3
  after detailed route           -29.5, hold +15.9 / +2.2, 0 markers, 0 antenna violations, 811,314 um
  router's markers by pass       19,558, 2,539, 1,563, 114, 68, 67, 67, 24 (seven passes), 35, 24, 24,
                                 7, 7, 1, 0: 21 passes, as S5

So the make repeated S5's figures at a fixed thread count on another machine. The databases themselves were not
compared with S5's, which were gone with the old machine; record E2 worked on S5's, and its figures repeat too.

The ECO stage
-------------

The ECO stage's summary up to its incremental global route is record E2's for the base, to the digit::

  input, extracted           setup slow   -29.5 fast   207.7  hold slow    15.9 fast     2.2  tns     -85.4   120 s
  input routing              0 markers, 0 antenna violations
  input electrical           9 slew and 0 capacitance violations
  after useful skew          19 registers clocked later by 29 buffers, see eco_skew.rpt
  after useful skew          setup slow    -8.1 fast   207.7  hold slow    -2.6 fast    -7.4  tns      -8.1   280 s
  after electrical repair    0 slew and 0 capacitance violations
  after setup repair         setup slow     9.4 fast   207.7  hold slow    -2.6 fast    -7.4  tns       0.0   383 s
  after hold repair          setup slow     9.4 fast   207.7  hold slow    15.9 fast     8.0  tns       0.0   421 s
  changes                    64 cells added, 8 resized, 0 removed, 0 moved by placement, 146 nets to route
  after global route         setup slow     9.4 fast   207.7  hold slow    15.9 fast     8.0  tns       0.0   431 s

These figures take the changed nets from placement estimates; they are not extracted. The detailed route
from the guides followed the route stage's pace pass for pass: 19,391 markers after the first pass (route
stage: 19,558), then 2,455 (2,539), 1,485 (1,563), 106 (114), 61 (68), 60 (67) and 60 (67), at 17:50, an hour
and 40 minutes after it began; the route stage had then needed 14 more passes, about 20 minutes. The detailed route of
the whole die from the guides, its extraction and the stage's judgement did not run to their end, so whether
the base's setup and slew misses close after routing is still not known.

What is left
------------

- The base: the ECO stage's detailed route (about two hours on this machine), ``finish``, the whole sign-off
  run and the own checks. With the build folder of S6 kept, ``make signoff-revision`` in the same clone
  starts at the ECO stage, since every earlier stage's inputs are unchanged.
- The final revision: the route stage and the ECO stage (about four and a half hours of detailed routing on
  this machine, one route at a time), ``finish``, sign-off and the own checks.
- ``make compare`` and its self-test, which need both placed databases (both exist in S6's build folder).

At this machine's pace a whole ``make signoff`` of both revisions, with two detailed routes for each, takes
more than 10 hours, against S5's 4 h 12 min with one route for each on the faster machine.

Noticed, not tried
------------------

The router's region query holds 4,086,174 shapes on V1 and 1,709,201 on M1, against at most 120,761 on any
other layer (``DRT-0033`` in the route stage's log): the supply grid connects its M1 and M2 rails, which share
a pitch, along their whole length. The router's memory rises from 5.1 GB after pin access to 28 GB within
the first pass's first third and 37.2 GB at its peak. Whether those vias are the cause of the memory, and of
the two hours, was not measured; the grid is part of the frozen floorplan that ``make compare`` holds equal in
both revisions, and it was left as it is.
