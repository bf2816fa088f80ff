Integration notes
=================

The home buffer is one hard block for each compute node.
It is delivered in two revisions, the base revision ``home_buffer`` and the final revision
``home_buffer_final``, which adds the write-queue forwarding logic of "Home buffer specification".
The forward never fires inside the block, so both revisions return the same data at their ports.
The two have the same outline, the same pins and the same macro placement,
so either can be dropped into the same place at the top level.
The ports and their behaviour are given in "Home buffer interface".

Outline and pins
----------------

The outline is a 1.6:1 landscape rectangle.
The core runs the full width and stops one row (0.27 um) short of the top and bottom edges.
The floorplan script sizes it from the synthesized netlist at 50% utilization (cells, taps and macros over
the core).
The plan estimated about 296 by 185 um.
The outline was frozen with the RTL at 310.176 by 194.400 um (60,298 um2, 1.596:1), which the netlist of
commit ``a33170c`` gave at 49.78%.
The coordinates below are the plan's estimates for its 296 by 185 um die.
The flow keeps each pin group between the same macro columns on whatever die it derives,
so the coordinates move with the die while the edges and the order stay.

======= =================================================== ============ ===============================
Edge    Pins                                                Layer        Where (plan's estimate)
======= =================================================== ============ ===============================
north   ``tuple_*`` (458)                                   M5           x 58 to 124
north   ``term_*`` (130)                                    M5           x 190 to 244
east    ``intg_out_*`` (194)                                M4           upper half
east    ``intg_wb_*`` (194)                                 M4           lower half
south   ``imp_*``, ``clk_net``, ``rst_net_n``, ``exp_*``    M5           x 190 to 244
        (262)
west    ``clk_core``, ``rst_core_n``, ``scan_en``,          M4           mid-height, y 88 to 98
        ``test_mode``, ``scan_in``, ``scan_out`` (22)
======= =================================================== ============ ===============================

Each group is spread evenly over its span in port order, and no pin lies over a macro.

The pin edges assume that the term streamer and the bonded-force pipeline lie to the north of the block,
the integrator to the east and the network interface to the south.

Monitor keep-out
----------------

The block leaves a 25 by 25 um keep-out for the node's process and thermal monitor,
centred a third of the way in from the west edge and at mid-height, about x 86 to 111 and y 80 to 105 on
the plan's estimated die.
The keep-out has no cells of the block and no routing of the block on M1 to M4.
The block's crossbar buses cross it on M5 to M7, and its power straps on M8 and M9.
The top level places the monitor there, at the node's hot spot.
How the monitor's own signals and supply reach it through the block has not been settled,
because no track is reserved for them yet.

Clocks
------

========== ========= =========================================================================
Clock      Period    Source
========== ========= =========================================================================
clk_core   0.9375 ns The node's core clock, one sixth of the 6.4 Gb/s HBM3 pin rate
clk_net    0.8 ns    The network interface's clock, asynchronous to ``clk_core``
both       10 ns     The tester, in scan shift
========== ========= =========================================================================

The term input, tuple output and integrator ports are timed to ``clk_core``,
and the links to ``clk_net``.
The top level must drive each interface from the clock that it is timed to,
because the block crosses between the two clocks only inside its link interface.
Both clocks must run while their resets are asserted and for a few cycles after release,
because the logic behind the reset synchronizers resets synchronously.
The link's handling of a network reset also assumes that the ``clk_core`` period is less than 1.5 times
the ``clk_net`` period (1.2 ns at the 0.8 ns network clock) in functional mode.

Resets
------

``rst_core_n`` and ``rst_net_n`` are independent.
Either may be asserted at any time, and each is released through the block's own synchronizers,
so the top level needs no release timing.
What each reset does alone is given in "Home buffer interface", section Resets.

For integration this means the following:

- ``rst_net_n`` should be asserted and released together with the network interface's own reset,
  because the interface's import credits (8) and the block's export credits (4) are restored only by it.
  After release the network interface must wait eight ``clk_net`` edges before its first flit
  ("Home buffer interface", section Links).
- A core reset alone can be applied during link traffic.
  The link stays framed. With the pin held low for at least 7 ``clk_core`` cycles, an import packet whose first
  flit arrives during the reset and at least 9 cycles before its release is discarded whole, and one whose first
  flit arrives 4 cycles or more after the release is processed once the sweep has ended.
- ``term_ready``, ``tuple_valid``, ``intg_out_valid`` and ``intg_wb_ready`` are registers and fall at the
  void edge, the second ``clk_core`` edge after ``rst_core_n`` falls. A transfer at that
  edge is void. The block drops a term or writeback that it takes there, and the blocks around it must drop a
  tuple or record that they take there. The integrator must not offer that writeback again, because no step
  after the reset has streamed its atom.
  They must share ``rst_core_n`` with the home buffer and assert it from a ``clk_core`` register clocked no
  earlier than the mean ``clk_core`` arrival at the block's registers, so that both sides agree on the void edge
  ("Home buffer interface", section Resets).
  No core port takes or offers a transfer after that edge.
- After ``rst_core_n`` is released, a 256-cycle sweep runs, and ``term_ready`` and ``intg_wb_ready``
  stay low until it ends.
- In functional mode ``scan_en`` and ``test_mode`` must be low.
  With ``test_mode`` high the reset pins act directly, in place of the synchronizers.

Integrator and network interface
--------------------------------

Two rules of "Home buffer interface" bind the blocks around the home buffer, and a system that breaks them
can deadlock or lose atoms.

- The integrator must take every stream-out record of a step while its writebacks wait, so
  ``intg_out_ready`` must not depend on ``intg_wb_ready`` (section Integrator ports).
  A writeback that exports an atom can wait for a credit from a neighbour that is itself still streaming
  out, and an integrator that held back its records could then stop both nodes ("Design review", R15).
- The network interface must write the home box registers between steps only (section Registers).
  A box written inside a step can judge one writeback against neither box and export it wrongly
  ("Design review", R17).

Test
----

The block has nine scan chains on ``scan_in[8:0]`` and ``scan_out[8:0]``.
Chains 0 to 7 are clocked by ``clk_core`` and chain 8 by ``clk_net``, and both clocks shift at 10 ns.
``scan_en`` also enables every clock gate, and ``test_mode`` passes the reset pins straight to the flops.

Port timing
-----------

The budget is the external delay, in and out, on every port of an interface,
counted from the mean clock arrival at the block's registers.
Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF in the block's timing.

================================ ========= ======================
Interface                        Clock     External delay
================================ ========= ======================
Term input                       core      470 ps
Tuple output                     core      330 ps
Integrator stream-out, writeback core      375 ps
Import and export links          net       360 ps
Every other port                 its own   40% of the period
================================ ========= ======================

In scan shift every port has 40% of the 10 ns period.
The setup uncertainty is 28 ps and the hold uncertainty 10 ps on both clocks.
How the rest of each period is spent inside the block is in "Home buffer specification", section Timing.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS, 1.6 um wide at a 10.8 um pitch,
with via stacks down to the M1 and M2 rails.
M8 is used only over the macro columns, in narrow straps that tie the M9 straps together there.
The top-level grid connects to the M9 straps.
The block takes 3% of the supply on each rail as its share of the static IR drop,
measured from its own supply pins.
The rest of the chip's budget belongs to the levels above, because the drops of the levels add.
At the typical 0.7 V supply, 3% is 21 mV.

The drop is analysed with the specification's assumed macro powers, added to each macro instance:

================= ===== ============= ===========
Macro             Count Power each    Total
================= ===== ============= ===========
fakeram_256x128   8     3 mW          24 mW
fakeram_256x64    12    2 mW          24 mW
================= ===== ============= ===========

The power of the standard cells comes from the testbench's sustained workload on the routed netlist, and
sign-off's static IR drop adds the macros' stated power above; the figures for each revision are under
Revisions.

Routing layers
--------------

The block routes its signals on M1 to M7 (the router uses M2 to M7, and M4 to M7 for clocks)
and uses M8 and M9 for power only.
The top level should not route over the block, since the block's own wiring uses every layer from M1 to M9.

Hand-off views
--------------

The project's Makefile is to build these views for each revision from a clean checkout.

=========== ==================================================================================
View        Use
=========== ==================================================================================
GDS         The layout, for the chip's merge and its DRC and LVS
LEF         The abstract: outline, pins, obstructions and supply pins
Liberty     The timing model of the block, for timing at the top level
Netlist     The final gate-level netlist, for gate-level simulation and equivalence
SPEF        The extracted parasitics, for timing at the top level
SDC         The block's constraints for the functional and scan shift modes
=========== ==================================================================================

``make views`` builds them from the finished layout in ``FLOW_DIR`` into ``FLOW_DIR/views``, named after the
block (``TOP``, ``home_buffer`` unless set), and rebuilds them only when the layout, the SDC or the scripts change.
It does not run the flow, so ``make finish views`` builds them from a clean checkout.

===================================== ========================================================================
Files                                 Source
===================================== ========================================================================
``home_buffer.gds``, ``.lef``, ``.v`` The finish stage's GDS, abstract and netlist, copied
``home_buffer_slow.lib``, ``_fast``   ``write_timing_model`` on the routed database, one corner a session
``home_buffer_slow.spef``, ``_fast``  Extracted in the same session
``home_buffer_func.sdc``, ``_shift``  The mode's SDC as read on the routed layout at both corners, written out
===================================== ========================================================================

Each timing model is written in a session that has its own corner alone, because with both corners loaded the
fast model gets the slow clock-to-output. It is written from the functional SDC without ``set_driving_cell``,
because ``write_timing_model`` counts the port's driver into every arc.
The arcs count from the block's clock pins and include the clock tree, so the level above must time the block
with propagated clocks (with ideal clocks the timer takes the tree's delay back out).
The models leave out the SDC's derates, the 5% on every cell and the 10% on the SRAMs, so the level above must
derate the block's instance itself.
The kit has one set of extraction rules, so the two SPEF files hold the same values.
The SDC files are written out as the timer read them, so they need no helper script.
Each port budget names the register nearest the mean clock arrival as its reference pin, which ties the files to
this netlist.
``make views`` then reads each model afresh in ``sta``, compares its pins with the netlist's ports and the LEF's
pins, and times the block through both models, whose clock-to-output must be shorter at the fast corner on
every clocked output.

On the database of run S2 the models give ``tuple_valid`` 858.2 ps from ``clk_core`` at the slow corner and
536.1 ps at the fast one, into 4 fF, against 888.9 ps in flat timing of the same database at the slow corner
with the 5% derate, and 846.6 ps without it.
``term_valid`` has a setup time of -87.3 ps at the slow corner and -55.3 ps at the fast one, negative because the
clock reaches the registers about 400 ps after the pin.
The functional SDC, read back with the netlist and the SPEF in ``sta``, gave sign-off's slow-corner figures
(setup -75.7 ps, hold +21.5 ps).

A note with the views gives each revision's utilization, counted with and without macros, and its Vt mix.
Every timing figure that passes through an SRAM rests on the fakeram's typical-only view, so it is an estimate.
The SDC derates that view by 10%, and the Liberty model, which leaves the derates out, does not.

Revisions
---------

The final revision is built from the base revision's floorplan database, with the forwarding change applied
as a patch in ``eco/``, so its die, pins and macro placement are the same by construction.
The flow writes a start DEF from the base revision's floorplan with its die, rows, tracks, pins, keep-out and
the places of its macros and taps, and reads the final netlist into it.
The taps are inserted again by the same command and land on the same sites, and the grid stage is the base's.
``scripts/compare_floorplan.tcl`` compares the two floorplans after the floorplan stage, where a difference
stops the flow, and ``make compare`` compares the placed databases.
Sign-off's configuration of the final revision holds its pins, pin order, outline and the places of its macros
and taps to the start DEF.
The final revision adds about 8% more logic, which by the plan's estimate raises utilization from the 50%
starting figure to about 51% with macros counted, about 54% in a standard-cell count.
Both revisions are held to the same targets and signed off separately.

Figures of each revision, from run S5 (commit ``1346fd5``): the layouts that ``make signoff`` built, judged by
sign-off and the own checks in the same run (record S5). Utilization counts cells, taps and macros over the
core, and standard cells alone over the core less the macros. Cell counts leave out tap and filler cells.

========================================= ================================ ================================
Figure                                    Base (``home_buffer``)           Final (``home_buffer_final``)
========================================= ================================ ================================
Cells at synthesis                        59,918                           62,230
Cells placed, taps included               72,203                           73,676
Cells in the final netlist                69,289: 3,205 clock tree and     70,762: 3,387 clock tree and
                                          2,499 hold buffers               2,415 hold buffers
Utilization at the floorplan              49.67%, 25.22% standard cells    50.41%, 26.32% standard cells
Utilization at placement                  50.43%, 26.34% standard cells    50.99%, 27.18% standard cells
Utilization of the final layout           51.88% (sign-off's count)        52.44%, 28.70% standard cells
                                                                           (sign-off's count)
Vt mix at synthesis (LVT, RVT, SLVT)      25.7%, 60.2%, 14.1%              26.0%, 60.6%, 13.4%
Vt mix of the final netlist               36.8%, 53.2%, 10.0%              36.5%, 54.8%, 8.7%
Scan chains                               8 of 1,639 or 1,640 flops on     8 of 1,745 or 1,746 flops on
                                          ``clk_core``, 1 of 1,305 on      ``clk_core``, 1 of 1,305 on
                                          ``clk_net``                      ``clk_net``
Power on the workload, typical corner     132.2 mW                         134.1 mW
Static IR drop, share of the 3% budget    1.33%, 44%                       1.25%, 42%
Setup at SS, worst                        -29.5 ps                         -12.2 ps
Hold at SS and FF, worst                  +19.1 ps, +5.1 ps                -2.3 ps, -12.5 ps
Port skew, clock pin slew at TT           26.2 ps, 57.4 ps                 31.5 ps, 48.7 ps
========================================= ================================ ================================

The utilization figures are those of ``scripts/check_floorplan.tcl``, placement's summary and sign-off; the Vt mix and
cell counts are ``scripts/check_cells.py``'s. The final revision has 3.9% more cells than the base at
synthesis and 2.1% more in the final netlist, against the plan's estimate of about 8%, so its utilization
stays 0.6 to 0.7 points above the base's where the plan expected about 1 point with macros counted and about
4 in a standard-cell count. Power and IR drop rest on the
SRAMs' stated power and their typical-only view, so both are estimates, as is every timing figure through an
SRAM.

The table is run S5's. The base revision has since given SIGNOFF PASS in run S7 (record S7), on the same
placement and tree with useful skew and a second detailed route: setup +13.9 ps at SS, hold +23.9 ps at SS
and +7.8 ps at FF, port skew 24.8 ps, clock pin slew 57.7 ps at TT, the worst signal slew 0.283 ns, and 69,464
cells in the final netlist (36.7%, 53.0% and 10.3% LVT, RVT and SLVT). The final revision is not signed off.
What stays open, with each figure and its cause, is listed in the sign-off configuration's pending file,
``signoff/pending``: for the base, the own check of the scan enable tree, which S7's route stage split; for
the final revision, setup at SS into two velocity banks and hold at FF on the rehome job's port registers;
for both, the own check of the SRAM clock advance.
The final revision's flow runs on the patched copy of the RTL that ``make final-rtl`` writes. Record F2 gives
the flow's first run on an unchanged copy of the base RTL, and record F3 the first placement of the patched
RTL: 76,372 cells, 50.87% at the floorplan and 51.44% placed (27.00% and 27.85% for standard cells alone).
The first placement at full size (record P1) gave 59,993 cells at synthesis and 74,147 after placement,
against the plan's 49,000 as placed, and a setup WNS of -170.7 ps at the slow corner.
The RTL has since moved to ``ASM_DEPTH`` 6 and a lookup request register; run S3 gave 60,559 cells at
synthesis, 72,344 placed with taps and 72,475 in the final netlist, and sign-off's setup of -44.3 ps at SS.
