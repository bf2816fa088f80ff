S11: the final revision's ECO stage and sign-off with spaced SRAM clock branch wires
====================================================================================

Run S10 built the final revision with the tree stage's double-spacing rule on the twenty SRAM clock tap
nets (commit ``cdd5f39``) through its route stage, and the session ended during the ECO stage's detailed
route. S10's build folder survived, so S11 ran the ECO stage again on S10's routed database and then the
final revision's own checks and sign-off run. The base was not run in S11.

The run
-------

S11 ran the flow scripts of commit ``6f4f42e``, whose flow is that of S10 (``a3fef7e``), in the project's
checkout, on the same kind of machine as S10 (15 cores at 2.0 GHz, 47 GB), alone on it::

  make signoff-revision REVISION=final THREADS=12 SIGNOFF_ROUTE_GATE=1 SIGNOFF_FLAGS=--record

Only the ECO stage, the finish stage and the checks ran; every earlier stage was up to date. Stage times:
ECO input extraction 69 s, ECO 9,135 s, flavour session 171 s, finish 108 s, sign-off run 4,298 s.

The ECO stage
-------------

Up to its global route the stage repeated S10's figures to the digit (``eco_summary.rpt``, time from the
session's start)::

  input, extracted           setup slow     6.7 fast   195.3  hold slow    -3.0 fast   -12.0  tns       0.0   193 s
  SRAM clock branches        13 of 20 with new buffer masters, see eco_sram_clock.rpt; advance 47.4 to 67.9 ps at SS, 30.7 to 48.6 ps at FF
  after hold repair          setup slow    23.3 fast   195.3  hold slow    16.9 fast     8.2  tns       0.0   416 s
  changes                    24 cells added, 22 resized, 4 removed, 0 moved by placement, 85 nets to route
  after detailed route       0 markers, 0 antenna violations
  after ECO, extracted       setup slow    24.5 fast   196.2  hold slow    17.0 fast     7.1  tns       0.0  9123 s
  flavours                   no swap, 5_3_eco.odb unchanged; advance 47.6 to 67.2 ps at SS, 30.4 to 48.2 ps at FF, see eco_flavours.rpt

The detailed route of the whole die took 2 h 20 min 47 s at 12 threads (39.0 GB peak). Its markers after each
pass were 20,994, 2,805, 1,567, 80, 58, 58, then 24 for six passes, 1, 1 and 0.

The SRAM clock branches held through the new route. The trim chose them for 47.4 to 67.9 ps ahead at SS and
30.7 to 48.6 ps at FF on the input's wires, and the flavour session read 47.6 to 67.2 and 30.4 to 48.2 ps on
the ECO's own extracted wires, all within 0.7 ps of the choice. In the base's run S8, without the rule, velocity bank 0 moved from the
trim's 57.4 / 35.6 ps to 24.2 / 8.7 ps on the final database.

Own checks on the final database
--------------------------------

============================= ======================================================================
Check                         Result
============================= ======================================================================
Cells and SLVT                pass: 62,230 cells at synthesis (SLVT 13.4%), 70,845 placed (8.8%)
Four-state reset              pass on the synthesized netlist and on the final database
Scan shift                    pass: nine chains, 1,305 to 1,746 flops, each out after exactly its length
Floorplan                     pass: every item
Scan enable tree              pass: 15,323 SE pins, each four buffers from ``scan_en``
Clock arrival, SS             **fail**: ``u_rehome.u_stream_out.last_reg`` 32.7 ps before the mean of
                              ``clk_core``, against 30 ps; SRAMs 47.6 to 67.2 ps ahead
Clock arrival, FF             pass: port registers within 19.8 ps; SRAMs 30.4 to 48.2 ps ahead
============================= ======================================================================

The SRAM part of the clock arrival check passes at both corners. In S5, the final revision's last full
pass, velocity bank 5 was over at SS and velocity bank 3 under at FF. The port register that fails is the
one that missed in S5 (35.6 ps). At SS its clock path ends at ``clkbuf_6_63_0_clk_core_regs``, a level-six
buffer of the register tree with ten loads, so the register skips the leaf level, whose buffer adds about
39 ps at SS.

Sign-off
--------

``SIGNOFF FAIL home_buffer_final (not signed off): 27 passed; failed: slack, clocks; not applicable:
antenna, rebuilt, levels, faults, record``. runs/signoff.csv holds its figures for the final revision.

============================== ================== ============
Figure                         S5, commit 1346fd5 S11
============================== ================== ============
Setup slack, worst mode/corner -12.2 ps           +24.5 ps
Hold slack, worst mode/corner  -12.5 ps           +6.0 ps
Clock pin slew at TT           48.7 ps            64.7 ps
Cell area                      11,613.3 um2       11,623.0 um2
Wire length                    838,600 um         837,265 um
Power                          134.1 mW           134.0 mW
============================== ================== ============

Every timing item passes. The slack check fails only on its pending row: ``fail pending/*: nothing fails
under the pending row home_buffer_final:slack: remove the row``. The row is removed with this record.

The clocks check fails on clock pin slew at TT, in both modes::

  fail slew/func/TT: 64.656 ps (at most 60), u_rehome.stream_word_position[87]_reg/CLK; 4 of 15306 pins over

A probe on the ECO's database, read at each corner in a session of its own, gave the cause. The four pins
over are registers 84, 87, 90 and 95 of ``u_rehome.stream_word_position``, the only register loads of the
tree net ``clknet_4_8_0_u_rehome.u_stream_out.u_word_gate.gated_clk``. Its BUFx12 stands at (196, 110) um
beside the net's fifth load, a balancing inverter, and the registers stand 70 um away at (122 to 127, 109 to
113) um. The driver's output slew is 22.7 ps at TT, and the 20.9 fF wire takes it to 63.7 to 64.7 ps at the
pins. The same pins read 70.2 to 71.0 ps at SS and 61.2 to 62.2 ps at FF; the fifth pin of the whole die
reads 52.4 ps at TT and 57.4 ps at SS. S10's route stage had left the same net at 74.2 ps
at SS. The route and ECO stages' slew repair leaves clock nets alone.

Fixes for the next run
----------------------

Commit ``e2f2ae0`` adds two steps to the ECO stage, after useful skew. Both count in the stage's test for an
input with no violation.

- Clock pin slew (``flow/clock_slew.tcl``): a clock net with a register clock pin over 60 ps of slew at SS
  gets a BUFx4 at the centroid of its registers, which then drives them alone. SS reads about a tenth above
  TT here, so the 60 ps limit at SS leaves that much room.
- Port registers (``flow/port_skew.tcl``): a port register more than 22 ps from its clock's mean arrival,
  early, at either corner gets a BUFx2 in front of its clock pin. That is the own check's 30 ps less the
  8 ps margin that the SRAM trim also keeps for the new routes.

Both were run on S11's ECO input up to the incremental global route (``ECO_STOP=global_route``, in a folder of
their own). The figures after them are estimates from placement for the changed nets:

================================================ ============== ===================
Item                                             Input          After the step
================================================ ============== ===================
Slew at the four registers' clock pins, SS       74.2 ps        20.3 ps
``last_reg`` from the mean, SS / FF              -32.5 / -16.7  -5.2 / -2.8 ps
Setup slack, SS, after repair                    23.3 ps        23.3 ps
Hold slack, SS / FF, after repair                16.9 / 8.2 ps  16.9 / 8.2 ps
================================================ ============== ===================

No detailed route, extraction or sign-off has run with these steps. The base had no clock pin over 60 ps at
TT in S8, and its port registers were within 21.9 ps at SS; whether either step changes the base is known
only once its ECO stage runs.

With the pending file of the record's commit
--------------------------------------------

After the slack row's removal and the new clocks row, ``signoff run signoff/home_buffer_final.toml -j 12
--only slack,clocks`` (its own output folder, on the same database) read::

  PASS  slack        39 of 39 items passed, 966 s
  OPEN  clocks       14 of 16 items passed, 2451 s
  SIGNOFF PARTIAL home_buffer_final (not signed off): 1 passed; open: clocks; not run: lock, design, ...

A run with ``--only`` is no sign-off. The other 27 checks were not run again; they read the same database
and configuration as the full run above, whose pending file differed in these two rows and in the text of the
own clock-arrival row.

What did not run
----------------

The base's route stage, ECO stage and sign-off with the spaced tap nets did not run in S11. Its build is at
the tree stage of S10. No full sign-off run has been made with the corrected pending file.

The layout picture ``runs/s11_final.png`` is ``make picture REVISION=final`` of S11's final database.
