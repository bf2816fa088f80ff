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
