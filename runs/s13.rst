S13: the base revision of the current sources through its ECO stage and sign-off
=================================================================================

Run S12 took the base revision of commit ``58fe9fc`` through its route stage and left the ECO stage stopped
in its repair session (record S12). Its build folder survived, so S13 ran the rest of the chain on it, on the
same kind of machine (15 cores, 47 GB), alone on it::

  make signoff-revision THREADS=12 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record

Every stage up to the route stage was up to date by its stamp. Stage times: ECO input extraction 99 s, ECO
7,499 s, flavour session 200 s, finish 125 s, sign-off run about 3,810 s, from
the GDS at 02:45 to its verdict at 03:49 by the files' times.

The ECO stage
-------------

``eco_summary.rpt``, time from the session's start::

  input, extracted           setup slow     5.6 fast   213.0  hold slow    -0.0 fast    -4.5  tns       0.0   191 s
  after useful skew          setup slow    20.1 fast   213.0  hold slow    -0.0 fast    -4.5  tns       0.0   306 s
  SRAM clock branches        16 of 20 with new buffer masters, see eco_sram_clock.rpt; advance 55.6 to 68.8 ps at SS, 31.4 to 43.3 ps at FF
  after SRAM clock trim      setup slow    -0.5 fast   213.0  hold slow    -0.6 fast    -4.9  tns      -0.5   358 s
  after setup repair         setup slow    12.1 fast   213.0  hold slow    -0.6 fast    -4.9  tns       0.0   442 s
  after hold repair          setup slow    12.1 fast   213.0  hold slow    19.1 fast     8.0  tns       0.0   468 s
  changes                    40 cells added, 28 resized, 4 removed, 0 moved by placement, 131 nets to route
  after detailed route       0 markers, 0 antenna violations
  after ECO, extracted       setup slow    12.0 fast   212.3  hold slow    18.1 fast     7.3  tns       0.0  7481 s
  flavours                   no swap, 5_3_eco.odb unchanged; advance 56.7 to 68.7 ps at SS, 31.4 to 44.0 ps at FF

This is the first routed run of the two ECO steps of commit ``e2f2ae0``. The clock pin slew step split one
clock net of the assembly registers (8 registers, 60.2 ps at SS by estimate, 41.7 ps after), and the port
register step clocked ``intg_out_data[178]_reg`` later by one buffer (22.1 ps before its clock's mean arrival
at SS, 2.5 ps after). The useful skew step delayed ``u_rehome.job_leaving_reg`` and
``u_rehome.record_pushed_reg`` by one buffer each.

The detailed route of the whole die took 1 h 52 min 52 s at 12 threads (39.0 GB peak). Its markers after each
pass were 19,689, 2,476, 1,660, 97, 59, 59, then 24 for nine passes with one at 28, then 7, 7, 1, 1, 1 and 0.

Sign-off
--------

The sign-off run read commit ``70d944d``, whose RTL, constraints and flow are those of ``58fe9fc``; the
commits between add bench cases and the CI's bench run. Its verdict::

  SIGNOFF PASS home_buffer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================== ============================================================================
Item                       S13
========================== ============================================================================
setup, func, SS / TT / FF  +12.0 / +148.1 / +203.2 ps, worst ``u_gather.wq_slot[2]_reg`` to an SRAM address pin
hold, func, SS / TT / FF   +23.1 / +12.6 / +7.3 ps, worst at FF ``imp_pkt_flit0[35]_reg`` to ``cfg_addr[3]_reg``
recovery, SS               +258.2 ps, ``rst_core_n`` to ``u_core_reset_net.sync_stage2_reg``
clock pin slew, TT         52.1 ps on ``u_gather.u_assembly.atom_word[1612]_reg``, 0 of 14,460 pins over 60
port skew, clk_core, SS    21.4 ps, 0 of 1,044 port registers over 46.9
signal slew, SS            0.275 ns, 0 pins over 0.32
IR drop                    1.38% (9.6 mV) on VSS, 1.14% on VDD
power, TT, workload        132.2 mW
routing, LVS, DRC          0 violations, 0 opens, 0 shorts; the deck on 128 of 640 windows
cells (sign-off's count)   54,349, buffers and ties aside
========================== ============================================================================

The mutation check passed with no survivor (mutants 4 and 29 set aside by its rule). runs/signoff.csv holds
the run's figures for the base.

Own checks
----------

Every own check of ``make signoff-revision`` passed on the final database, and ``make selftest`` passed on it:

- cells: 59,940 at synthesis (13.9% SLVT), 68,233 in the final netlist (9.7% SLVT);
- xcheck on the synthesized and the final netlist, the scan flush through every chain, the floorplan check;
- the scan enable tree: all 14,477 SE pins four buffers from ``scan_en``;
- clock arrival, at both corners for the first time: port registers within 21.1 ps of their clock's mean
  arrival at SS and 15.9 ps at FF (against 30), SRAM clocks 56.7 to 68.7 ps ahead at SS and 31.4 to 44.0 ps at
  FF (against 25 to 75). In run S8, without the spaced tap nets, velocity bank 0 came 24.2 / 8.7 ps ahead;
- reset timing at SS: +141.5 ps from ``rst_core_n`` to its register, +34.0 ps from that register to 3,666
  endpoints (an SRAM write data pin), +203.1 and +201.8 ps on the network side, +258.3 and +114.8 ps for the
  copies in the other domain.

The reset timing check gained its hold side after the run (commit ``c39e39a``), and that version was run
alone on the same final database at each corner. With each reset pin timed from its clock's mean arrival at
the registers and the SDC's hold exception on the pins lifted, the domain's reset register takes the
assertion no earlier than the edge after the one that drove the pin::

  hold rst_core_n through u_core_reset at u_core_reset.gen_registered.reset_stage_reg/D (clk_core): min arrival 631.8 ps, clock arrival 479.5 ps, slack 148.5 ps
  hold rst_net_n through u_net_reset at u_net_reset.gen_registered.reset_stage_reg/D (clk_net): min arrival 348.0 ps, clock arrival 194.1 ps, slack 154.4 ps

At FF the slacks are 85.0 and 75.5 ps. With the min input delay counted from the ideal clock edge, as the SDC
states it, the same check fails by -259.6 ps (``rst_core_n``) and -12.4 ps (``rst_net_n``) at SS, which is the
self-test ``CHECK_TAMPER=hold_ideal``. The full ``make selftest`` did not run with that version.

The layout picture of the final database is ``runs/s13_base.png`` (``make picture``).

The hand-off views were built from the final database by ``make views THREADS=3`` at nice 19, beside the
final revision's route stage: 224, 205, 199 and 159 s for the SS and FF sessions and the two SDC sessions.
``check_views.tcl`` passed, and failed, as it must, with the slow model standing in for the fast one.

The final revision's route stage
--------------------------------

The final revision's route stage ran on S12's tree-stage database of that revision, by ``make final-route
THREADS=14 ROUTE_GATE=0``, started during the base's sign-off run and held by the route lock until that run
ended. ``route_summary.rpt``, time from the session's start::

  after global route         setup slow   -27.4 fast   199.9  hold slow    19.0 fast     6.1  tns   -1142.9   140 s
  after setup repair         setup slow    20.0 fast   199.9  hold slow    19.0 fast     6.1  tns       0.0   536 s
  after repair               setup slow    19.8 fast   199.9  hold slow    19.0 fast     6.1  tns       0.0   781 s
  global route overflow      0 congested tiles
  after detailed route       setup slow    -3.3 fast   210.6  hold slow     5.8 fast     3.2  tns      -3.6  7775 s
  detailed route violations  0

The session took 7,775 s (``runtime.txt`` counts 11,493 s with the wait for the lock), its detailed route
1 h 51 min 52 s at 14 threads (38.3 GB peak), with markers after each pass 20,731, 2,438, 1,606, 101, 67, 66,
66, then 24 for seven passes, 45, 31, 31, 12, 12 and 0. The setup miss after extraction is the ECO stage's to
repair, as the base's hold miss of -4.5 ps at FF was. The route stage ran with the gate off, as
``make signoff-revision REVISION=final`` runs it, so that target picks up at the ECO stage on this build.

What did not run
----------------

- The final revision's ECO stage, finish and sign-off.
- ``make compare`` and ``make signoff`` as a whole.
