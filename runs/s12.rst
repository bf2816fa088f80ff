S12: both revisions of the current sources, with the reset assertion timed
==========================================================================

Two changes of the design follow S8 and S11. The rehome unit holds a STEP that comes after the step's END
for the next step (commit ``59e3143``), and the constraints time the reset assertion through the reset
synchronizers' clear arcs, which OpenSTA leaves untimed by default (commit ``58fe9fc``). S12 builds both
revisions from an empty build folder on the kind of machine of S10 and S11 (15 cores, 47 GB).

First start: the reset timed, the RTL unchanged
-----------------------------------------------

The first start ran the base with ``make signoff-revision THREADS=8 SIGNOFF_FLAGS=--record`` on the RTL of
``59e3143`` and constraints that set ``sta_preset_clear_arcs_enabled`` and bound every path from
``rst_core_n`` by 800 ps and from ``rst_net_n`` by 772 ps, counted from the clock edge with the 375 and 320 ps
input delays. ``scripts/check_reset_timing.tcl`` at SS on the tree stage's first database, with parasitics
estimated from placement:

========================================= ========= =========== ==========================================
Path                                      Endpoints Worst slack Worst endpoint
========================================= ========= =========== ==========================================
``rst_core_n`` through ``u_core_reset``   3,665     -273.6 ps   ``u_gather.gen_bank[0].u_bank.u_sram.u_macro/addr_in[5]``
``rst_net_n`` through ``u_net_reset``     153       -115.4 ps   ``exp_data[94]_reg/D``
``rst_net_n`` through ``u_net_reset_core`` 1        +210.3 ps   ``u_link.net_reset_seen_reg/D``
``rst_core_n`` through ``u_core_reset_net`` 1       +93.3 ps    ``u_link.u_net_reset_sync.sync_stage1_reg/D``
========================================= ========= =========== ==========================================

The worst core path ran 14 cells from the synchronizer's QN, through the address select of the reset sweep,
to the SRAM's address pin: 635 ps from the pin, where the bound leaves 425 less setup. The worst network path
had 9 cells after the synchronizer. Synthesis maps the synchronized reset as an input that arrives at the
start of the cycle, so it lands deep in the logic cones. The tree stage's setup repair then found 4,054
violating endpoints and stayed at -267.7 ps after 110 iterations, on the reset paths alone, so the start was
stopped there. With the exact requirement for ``rst_core_n`` (909.5 ps from the edge, over the
specification's longest bound of 800 ps) the worst path would still have missed by about 164 ps.

Second start: the domains' own resets registered
------------------------------------------------

Each domain's own reset now goes through one more register after its synchronizer (``hb_reset_sync`` with
``REGISTERED``), so that the reset reaches the domain's registers as a register-to-register path, and the
void edge becomes the second edge after the pin falls ("Home buffer interface", section Resets). The copies
of each reset in the other domain already drive a single register there and are unchanged. The second start
ran, from an empty build folder::

  make signoff-revision THREADS=10 SIGNOFF_FLAGS=--record       # the base
  make final-cts THREADS=4                                      # the final revision, beside it

Stage times, base: synth 258 s, floorplan 24 s, pdn 181 s, place 1,354 s, tree stage 598 + 317 + 373 s.
Final: synth 215 s, floorplan 23 s, pdn 221 s, place 1,236 s, tree stage 656 + 352 + 429 s.

After the tree stage (``cts_summary.rpt``, parasitics estimated from placement)::

  base   after placement   setup slow   -24.0 fast   168.2  hold slow    19.6 fast     5.2  tns    -131.7
  final  after placement   setup slow    -4.3 fast   176.8  hold slow    18.6 fast     6.0  tns      -4.3

S10 gave the base -28.9 ps of setup and +19.1 / +5.1 ps of hold at the same point.

``scripts/check_reset_timing.tcl`` at SS on each revision's ``4_cts.odb`` passes:

=================================================== ======================= =========================
Path                                                Base                    Final
=================================================== ======================= =========================
``rst_core_n`` to ``u_core_reset``'s register       +95.9 ps                +27.1 ps
that register to 3,666 (final 3,670) endpoints      +12.2 ps, an SRAM       +16.6 ps, an SRAM
                                                    address pin             address pin
``rst_net_n`` to ``u_net_reset``'s register         +201.6 ps               +199.3 ps
that register to 154 endpoints                      +184.0 ps               +110.7 ps
``rst_net_n`` to ``u_link.net_reset_seen_reg``      +257.0 ps               +251.6 ps
``rst_core_n`` to ``u_link.u_net_reset_sync``       +69.7 ps                +86.1 ps
=================================================== ======================= =========================

With ``CHECK_TAMPER=arcs_off`` on the base's database, which leaves the clear arcs untimed as OpenSTA does
by default, the check fails on all four synchronizers ("1 of 1 endpoints have no timed path").

The base's route stage
----------------------

The base went on through its route stage (``route_summary.rpt``, time from the session's start; after the
detailed route the layout is extracted)::

  after global route         setup slow   -42.2 fast   192.4  hold slow    -0.4 fast    -2.6  tns   -3031.3   130 s
  after useful skew          setup slow    15.5 fast   192.7  hold slow     5.9 fast    -6.7  tns       0.0   939 s
  after repair               setup slow     7.9 fast   195.2  hold slow    20.6 fast     5.1  tns       0.0  1191 s
  global route overflow      0 congested tiles
  after detailed route       setup slow     5.6 fast   213.0  hold slow    -0.0 fast    -4.5  tns       0.0  8222 s
  detailed route violations  0

The stage took 8,235 s, its detailed route 1 h 53 min at 12 threads (38.1 GB peak), with 19,674 markers
after the first pass, 2,654 after the second and none at the end. On the routed database, extracted,
``check_reset_timing.tcl`` passes at SS: +141.6 ps from ``rst_core_n`` to its register, +37.8 ps from that
register to 3,666 endpoints (an SRAM address pin), +203.0 and +199.3 ps on the network side, and +258.4 and
+114.5 ps for the copies in the other domain.

The layout picture of the base's routed database is ``runs/s12_base_route.png`` (``make picture`` with
``PICTURE_DB`` set to it).

The ECO stage started after it and was stopped during its repair session, since its detailed route (about
2.5 hours here) could not end before the session landed. The final revision's route stage did not start: one
route stage runs at a time on the machine.

What did not run
----------------

- The ECO stage, the finish stage, the own checks on a final database and sign-off, for both revisions, and
  the final revision's route stage.
- ``make selftest`` as a whole; of its parts only the reset check's tamper ran, by hand, on the base's tree
  stage database.

A dry run of ``.ci/run`` on a clean clone of commit ``6e05006``, with an empty ``HOME`` and 8 threads, alone
on the machine, passed in about 50 minutes (sign-off's mutation check 446 s, no survivor).
