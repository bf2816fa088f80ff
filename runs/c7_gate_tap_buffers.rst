C7 and C8: clock gates on tap buffers; F4: the final revision through the tree stage
=====================================================================================

Runs C7 and C8 took C5's placement of the current RTL (commit ``01db8ce``, the stream-out change of the
next commit not yet in it) through the tree stage from snapshot copies of the flow, with 6 and 4 threads.
C7 had each clock gate hang on its tap through a BUFx4 of its own, placed at the tap's driver, in three
passes with the last pass's tap kept; it ran the whole stage. C8 added the return of each gate to the tap of
its best pass (commit ``40b55d0``) and ran the tree phase only. Figures are placement estimates.

Why: in run S3 the gates hung on their taps directly, and each gate's wire loaded the tap and made the free
registers below it later, so the gated groups came -82 to +22 ps from the free registers at SS (record C4)
and the integrator port registers, behind the job register's gates, 53.9 ps early.

Gated groups against the free registers of their clock, from the tree stage's own report (balance_gates)::

  S3 (acd1d0d, gates on their taps)       -82 to +22 ps at SS
  C7 (tap buffers, last pass kept)        -27.5 to +32.4 at SS, -18.7 to +14.9 at FF
  C8 (tap buffers, best pass kept)        -21.6 to +26.6 at SS, -15.3 to +10.3 at FF; 13 of 49 gates
                                          of clk_core went back to an earlier pass's tap

At the end of C8's tree phase, read with ``scripts/clock_groups.tcl``, the free registers of clk_core had
moved from 455.7 to 477.1 ps at SS, after the SRAM branches and the scan restitching, so that the gated groups
stood -28.7 to +29.9 ps from them. The port registers were within 24.0 ps of their mean (SS) and 20.8 ps
(FF), against sign-off's 46.9. The SRAM clocks were 52.3 to 146.3 ps ahead of the registers that drive them
at SS and 24.5 to 85.7 ps at FF, outside the 25 to 75 ps that the plan gives: the SRAM branch buffers stand
beside their SRAMs, so each branch's input wire loads its tap, as the gates' wires did before; the same
buffer at the tap is the next change there.

C7 through the whole stage, against C6 (the same placement, the gates on their taps)::

  point                    C6 setup SS   C7 setup SS   C6 hold SS / FF     C7 hold SS / FF
  after the tree           -247.4        -208.7        -168.4 / -111.4     -57.1 / -43.7
  after setup repair       -73.1         -55.8
  after hold repair        -73.1         -52.7         +16.3 / +6.0        +18.6 / +5.9
  hold buffers             3,003         1,716

The worst setup endpoints after C7's stage, from a session at SS alone (TNS -244.8 ps)::

  intg_out_ready (input)   u_rehome.u_stream_out.u_head_gate.u_icg/ENA          -57.5
  tuple_ready (input)      u_gather.u_tuple_out.u_head_gate.u_icg/ENA           -18.0
  intg_wb_valid (input)    cfg_write_data[20]_reg/D                             -12.2
  intg_wb_valid (input)    exp_pkt_flit1[79]_reg/D                               -8.1

29 of the 46 failing endpoints start at intg_wb_valid. The first is the path that commit ``e600438``
shortens; the second is the same pattern in the tuple output, whose change was still under review when run
S4 started.

F4 is ``make final-finish THREADS=8 ROUTE_GATE=0`` in a clean clone of commit ``198cc38`` (gates on their
taps): the final revision's first pass beyond placement. It placed 74,834 cells (51.14% of the core with
the macros) at -11.0 ps, and its tree stage gave -17.6 ps after setup repair and +15.0 / +8.8 ps of hold
with 2,351 hold buffers. Global routing had -44.4 ps before repair; the run was stopped there, in repair at
global route, so that its detailed routing would not run beside another one. It showed that the final
revision's tree and route stages run on the flow's scripts from the base floorplan.

C9: SRAM branches on tap buffers
--------------------------------

Run C9 is the tree phase of the flow of the next commit on C5's placement (4 threads): each SRAM branch's
wire from its tap is now driven by a BUFx4 of its own at the tap's driver, so that the tap carries one input
pin and not the wire, as for the clock gates. Read with ``scripts/clock_groups.tcl`` on the database that the
tree phase wrote, against C8 (the same placement, the branch wires on their taps)::

                                 C8 SS         C8 FF        C9 SS         C9 FF
  free registers of clk_core     477.1         not read     454.5         276.6 (mean of all registers)
  SRAM advance                   52.3 to 146.3 24.5 to 85.7 49.5 to 72.9  26.7 to 44.3
  port registers, worst offset   24.0          20.8         24.7          22.1
  setup after the tree           -202.6 (TNS -45,039)       -201.9 (TNS -24,403)
  hold after the tree            -43.0         -39.0        -36.3         -31.9

Every SRAM clock is now within the 25 to 75 ps that the plan gives at both corners, where C8 had 11 of 20
outside at SS, and the free registers no longer move after the branches are hung. Not run: setup and hold
repair, routing.

C10: setup repair at global route
---------------------------------

Run C10 is the route stage of the next commit, up to the readiness check before detailed routing, on run
S4's tree-stage database (commit ``e600438``, 4 threads), with setup repair at SS after ``repair_design``
(``repair_timing -setup -setup_margin 10 -skip_buffer_removal``, both corners loaded)::

  after global route     setup slow   -38.7 fast   182.7  hold slow     0.6 fast    -4.7  tns   -3544.1
  after setup repair     setup slow    -9.3 fast   183.9  hold slow     0.6 fast    -4.7  tns      -9.3
  after repair           setup slow   -10.4 fast   186.9  hold slow    20.8 fast     5.4  tns     -10.4

  [INFO RSZ-0094] Found 521 endpoints with setup violations.
  [INFO RSZ-0040] Inserted 50 buffers.
  [INFO RSZ-0051] Resized 503 instances: 151 up, 0 up match, 0 down, 352 VT
  [INFO RSZ-0049] Cloned 7 instances.
  [WARNING RSZ-0062] Unable to repair all setup violations.

The setup repair took 1,413 s. Hold repair after it needed one buffer. The one endpoint left runs from
``u_gather.u_assembly.atom_word[729]_reg`` to ``u_gather.u_midpoint.centre_offset[0][28]_reg``. S4's own
worst path at global route runs through a 113 ps hold buffer (HB4xp67) that the tree stage's hold repair put
right after ``atom_word[2424]_reg``, ahead of the fork to the midpoint filter. Not run: detailed routing.
