C4: clock gates, SRAM taps and scan chains at the tree stage
============================================================

Run S2 clocked the assembly registers behind clock gates 113 ps after the capture registers of the midpoint
filter, needed 10,255 hold buffers after the tree and left the port registers of ``u_gather.wq_word`` 69 ps
early. Run C4 is a series of tree-stage runs (``CTS_PHASE=tree`` of ``flow/cts.tcl``, 2 to 3 threads) on run
P9's placement (commit ``a351c95``, the placement that CI builds), each judged by ``scripts/clock_groups.tcl``
at SS and FF with placement parasitics and the clock wires on M5. Two of them went on through setup and hold
repair. Figures in ps.

Cause
-----

The tree builder puts the 58 clock gates on a tree of their own, as it does macros, and balances that tree
against the register tree by inserting delay buffers::

  [INFO CTS-0011]  Clock net "clk_core" for macros has 50 sinks.
  [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 6200 sinks.
  [INFO CTS-0033] Balancing latency for clock clk_core
  [INFO CTS-0036]  inserted 33 delay buffers

The balance comes in steps of a delay buffer and a tree level. On P9's placement (v0, the committed tree
stage) the registers behind the gates came from 42 ps before to 42 ps after the free registers at SS, the
gate of tuple entry 1 at +42 and entries 0 and 2 at -42. The tree builder's ``-balance_levels`` is obsolete in
this build (``CTS-0132``) and did nothing.

The hold buffers had a second cause. The flow times the shift paths by leaving ``scan_en`` free, and its hold
was then checked against each scan flop's clock, 500 ps after the port's edge at SS, so hold repair built
chains of buffers on it. Sign-off holds ``scan_en`` constant in both modes and times no path from it.

Tries
-----

==== ============================================== ============ ============ =========== ===================
Run  Tree                                           Free regs    Gated minus  Tuple port  SRAM advance
                                                    mean (SS)    free (SS)    worst (SS)  SS / FF
==== ============================================== ============ ============ =========== ===================
v0   committed (sink clustering, tool balance)      512          -42 to +42   -47         31 to 130 / 1 to 74
v1   clusters of 20 on BUFx12 leaves                520          -57 to +18   -60         23 to 106
v2   no sink clustering                             489          -68 to +38   -71         -83 to 116
v3   no insertion delay (gates on the reg. tree)    365          +88 to +197  +145        34 to 99
v4   v0, then each gate moved to a tree net         526          -56 to +6    +41         29 to 116 / 12 to 70
==== ============================================== ============ ============ =========== ===================

v3 put the gates on the register tree: 150 ps less insertion, but every gated branch came one gate and two
levels late, and no tree net near the gates was early enough to move them back (v5). v4's gate moves, each
to the tree net within 60 um that brings its registers to the free registers' mean at both corners, put
every gated group within 17 ps of the mean that the balance aimed at, but six gates landed on two leaf nets,
whose registers then came late, so the free registers spread over 79 ps against 59 and the mean moved by 14.
The taps now skip leaf nets and count a shared net worse.

v4 went on through setup repair at SS (1,026 s) and hold repair at both corners, with ``scan_en`` no longer
timed in the flow:

=============================== ================ ================
Figure                          P6 (committed)   v4
=============================== ================ ================
setup after the tree            -145.4           -182.3
setup after setup repair        -2.8             +3.2
hold after the tree (SS / FF)   -86.0 / -63.5    -74.2 / -57.4
hold buffers after the tree     9,145            551
hold left (FF)                  -49.2            -18.2
=============================== ================ ================

Both hold repairs gave up within their margin (``RSZ-0064``). v4's last session stopped after the repair
because its script was edited while it ran, so its placement after hold repair was not written.

Also in the tree stage now
--------------------------

- Leaf nets over 65 ps of slew at SS get their buffer copied, the sinks split across the longer side of
  their box, in up to three rounds. On P9's placement 221 clock pins were over 60 ps at SS (131 ps worst,
  ``u_rehome.u_stream_out.word`` under the word gate) and 12 nets were split.
- SRAM taps are chosen by the arrival predicted at both corners. Trial taps with a timing update each took
  over 15 minutes for the 20 branches (v6) and were stopped, and trying all branches together left four branches
  on one level-3 net and some SRAMs clocked up to 38 ps after their registers (v7). The choice now predicts the wire's delay from its length, skips
  leaf nets and counts a shared tap worse. On v8 it gave 23 to 117 ps of advance at SS and 8 to 60 ps at FF,
  against 25 to 75 at both that the own check wants.
- The scan chains are stitched again by leaf once the tree is final, each chain keeping its end flops: 1,536
  of 14,183 shift connections then join two leaves. A first version let the chains end anywhere, and chain
  8's last flop then missed the budget of ``scan_out[8]`` by 240 ps (v9).

The tree stage of run S3
------------------------

Run S3 (commit ``acd1d0d``) took these scripts through its own placement, which equals P9's. Read with
``scripts/clock_groups.tcl`` on its tree-stage database (placement parasitics), the gate moves did not hold
their aim, because each gate's wire loads the tree net that it moves to and makes the free registers below
that net later:

=============================== ================ ================
Figure (ps)                     SS               FF
=============================== ================ ================
free registers                  521 to 563       315 to 350
gated groups minus free mean    -82 to +22       -47 to +11
tuple port registers, worst     -55.7            -33.3
integrator port registers       -61.4            -44.9
SRAM advance                    50 to 149        19 to 79
=============================== ================ ================

The free registers now spread over 42 ps against 59 on v0, but the balance aimed at their mean before the
moves (504 ps at SS), and the mean rose to 540. Run v10 aimed each of three passes at the mean as it then
stood and measured the SRAMs' registers again in each pass: the mean still rose by 18 ps and the gated groups
ended at -66 to +33 ps, so aiming again does not converge. The next try gives each moved gate and each SRAM
branch a buffer of its own beside the tap's driver, so that the tree net sees one input pin and no long wire.

S3's hold repair after the tree met hold within its margin with 5,271 buffers, against 10,255 in S2 that
gave up at -52 ps. ``scripts/hold_buffer_classes.tcl`` on that database counts them by class: 4,136 on
shift connections, 584 from input ports, 244 on gated paths, 149 from SRAM outputs, 133 into SRAM inputs and
25 between free registers. Of the shift connections, 3,338 buffered ones join two flops under one leaf, where
the skew is 0 and the path has 16.9 ps of hold slack on average without its buffer: they come from the hold
repair's 15 ps margin, not from a short path (none of them is short without its buffer). Only 833 buffered
shift connections join two leaves, against 8,391 in S2.

Run v9 (the tree stage of commit ``306666a`` on P9's placement) gave -274.9 ps after the tree, on the
clock-gating checks of the assembly meta gates, clocked at 374 ps against 453 ps in v0, while their enables
come from 960 ps of logic. S3's setup repair took the same kind of path to -5.4 ps.
