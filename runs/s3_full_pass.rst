S3: the third full pass, with the clock-tree stage of record C4
===============================================================

Run S3 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``acd1d0d``, made
beside the project's own checkout so that sign-off's lock check finds the locked limits. It has the RTL of
the second review (outputs not yet registered, four write-queue entries), the Kogge-Stone carry chains, the
buffered ``test_mode``, an untimed ``scan_en`` in the flow, and the tree stage of record C4: clock gates moved
to tree nets that bring their registers to the free registers' mean, slow leaf nets split, SRAM taps chosen
at both corners, and the scan chains stitched again by leaf. A first start at commit ``b32ac23`` stopped at
the placement stage's ``check_setup``, which listed the 14,241 scan enable pins as unconstrained once
``scan_en`` was untimed; ``a9be1db`` lets those pins, and nothing else, stand.

Stage times::

  synth 156 s, floorplan 15 s, pdn 122 s, place 730 s, check_floorplan 7 s      (8 threads)
  cts_tree 353 s, cts_setup 839 s, cts_hold 594 s                                (8 threads)
  route 5410 s: global route and repair 508 s (8 threads), detailed route 78 min (12 threads)
  finish 85 s; then the own checks and the whole sign-off run (10 jobs) side by side

Timing through the stages, slow-corner setup and both corners' hold, against run S2:

========================== ================== ================== ================== ==================
Point                      S2 setup SS        S3 setup SS        S2 hold SS / FF    S3 hold SS / FF
========================== ================== ================== ================== ==================
placement, ideal clocks    -29.3              -0.9               +9.6               +9.5
after the tree             -203.8             -176.0             -96.0 / -75.2      -108.6 / -70.8
after setup repair (SS)    -68.5              -5.4               not run            not run
after hold repair          -70.0              -13.0              -52.2 / -49.0      +15.0 / +15.0
after detailed placement   -74.1              -12.6              -52.3 / -49.2      +15.0 / +14.8
global route               -97.6              -33.2              -44.1 / -41.4      -0.5 / -2.6
after repair there         -97.6              -33.2              +15.0 / +14.0      +15.0 / +15.0
========================== ================== ================== ================== ==================

Hold repair after the tree met hold within its 15 ps margin with 5,271 buffers, none at an SRAM input,
where S2 needed 10,255 and gave up at -52 ps; global routing added 506 more, against 1,326 in S2. Record C4
counts the tree stage's buffers by class. Global routing had no overflow (M2 37%, M3 36%, M4 27%, M5 15%).

The worst setup paths at global route (-33.2 ps, TNS -4.06 ns) run through the bank grant, from a port
queue's head to the gather's copy of the write queue word (``u_gather.gen_port[3].u_queue.head_valid`` to
``u_gather.wq_word[218]``): 815 ps of logic through the compare of each head's slot with the four queue
entries. The one-entry write queue, which came after S3's commit, takes 12 of those 16 compares off that path.
The midpoint filter, which held S2's worst paths, is no longer among them.

Clock structure at the tree stage, read with ``scripts/clock_groups.tcl`` (placement parasitics): the gated
groups came -82 to +22 ps from the free registers at SS, and the tuple and integrator port registers 55.7 and
61.4 ps early, over the 46.9 ps that sign-off allows. Record C4 gives the cause.

Detailed routing
----------------

The router went from 19,813 markers after its first pass (19 minutes) to 2,719 after the second and 24 after
the ninth, and held 24 for about ten passes. All 24 were on M5 at signal pins on the top and bottom die edges,
each against VSS (6 term, 5 tuple, 9 import and 3 export pins and one more)::

  violation type: Metal Spacing
    srcs: net:term_data[101] net:VSS
    bbox = (245.0690, 194.1030) - (245.0880, 194.1570) on Layer M5

It then cleared them and reached 0 markers in 20 passes and 78 minutes at 12 threads (38.0 GB peak), with
0 antenna violations. The wire length is 819,792 um (M2 104,396, M3 241,968, M4 190,344, M5 128,805, M6
144,114, M7 10,165), 2.6% less than S2's. The route stage's extracted timing:

========================== =========== =========== =========== =========== ===========
Point                      setup SS    setup FF    hold SS     hold FF     TNS (ps)
========================== =========== =========== =========== =========== ===========
S2, extracted              -75.7       +168.3      +15.8       +2.8        -9,459
S3, extracted              -36.7       +120.3      +24.1       +4.9        -733
========================== =========== =========== =========== =========== ===========

The finish stage took 85 s.

The whole sign-off run
----------------------

The sign-off run (10 jobs) and the own checks ran side by side after the finish stage; the run took 2,597 s
to its last check. Sign-off's lock check found the locked limits beside the clone and passed. It ended
SIGNOFF FAIL with 25 checks passing, among them routing, DRC, LVS, grid, IR drop (1.34% of VDD), power
(131.4 mW at TT on the bench's workload, 108.0 mW of it the SRAMs' stated power), equivalence, the RTL match,
crossings, gatesim, bench, coverage, mutants, sdc, constrained, exceptions and goals. The rest:

- electrical failed only on its pending row: "nothing fails under the pending row home_buffer:electrical:
  remove the row". The buffered ``test_mode`` (run P8) has no slew violator, and the row is gone.
- slack is open on one item of 39::

    fail setup/func/SS: -0.044344 ns (at least 0), intg_wb_valid to exp_pkt_flit1[33]_reg/D;
    83 of 30444 endpoints miss, by 1.022 ns in all

  Output setup, which S2 missed by 18.7 ps, now passes, and so does every hold item. Setup is +57.8 ps at
  TT and +112.7 ps at FF; hold is +24.1, +13.9 and +4.9 ps at SS, TT and FF. The worst paths run from the
  input port ``intg_wb_valid`` (375 ps of input budget) into the rehome unit's job position register, which
  the netlist names ``exp_pkt_flit1``: the writeback handshake selects the job register's data across about
  200 bits.
- clocks is open on port skew::

    fail port_skew/func/SS/clk_core: 0.068876 ns (at most 0.046875), u_gather.wq_word[423]_reg/CLK at
    0.3771, mean 0.446; 6 of 2534 port registers over

  and 51.4 ps at TT (2 registers). Clock pin slew at TT passes at 57.7 ps (S2: 73.2 ps on 36 pins).
- record wrote its 18 figures to ``runs/signoff.csv``, which is this run's.

Own checks: cells (SLVT 16.2% at synthesis, 9.5% in the final netlist of 72,475 cells), four-state reset on
both netlists, scan shift through all nine chains (14,183 flops), the floorplan check and selftest pass. The
clock-arrival check fails at both corners: the integrator port registers come 53.9 ps (SS) and 39.0 ps (FF)
early and the tuple ones 37.3 ps (SS), and the SRAM clocks come 41.3 to 148.6 ps ahead of their registers
at SS and 17.8 to 78.1 ps at FF, against 25 to 75 ps.

================================ ================== ==================
Figure                           S2                 S3
================================ ================== ==================
setup SS / TT / FF (ps)          -75.7 / +97.2 /    -44.3 / +57.8 /
                                 +175.2             +112.7
endpoints missing setup          442 + 12 outputs   83
hold SS / FF (ps)                +21.5 / +2.8       +24.1 / +4.9
port skew SS (ps)                68.9 (34 regs)     68.9 (6 regs)
clock pin slew TT (ps)           73.2 (36 pins)     57.7
cells in the final netlist       79,835             72,475
hold buffers                     11,581             5,777
wire length (um)                 841,766            819,795
IR drop                          1.41%              1.34%
================================ ================== ==================

The registered outputs, the one-entry write queue and the scan enable's own tree came after S3's commit and
have not been through a full pass.

