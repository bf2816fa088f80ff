Runs
====

Each row is one run of the flow on the full-size design. Slack is at the slow corner (SS, 0.63 V, 100 C,
5% OCV, 28 ps setup uncertainty) with parasitics estimated from placement or routes. Hold before the clock
tree is with ideal clocks. Area is standard cells plus macros. A run's record has the run's name in its title.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - e6516b1
     - placement
     - -170.7
     - -24,125
     - +8.9
     - not run
     - not run
     - 11,252 + 19,663
   * - P2
     - 42f52a3
     - placement
     - -6.7
     - -12.3
     - +9.6
     - not run
     - not run
     - 10,622 + 19,663
   * - C1
     - e6516b1
     - global route
     - -276.0
     - -118,500
     - -23.5 (SS), -35.4 (FF)
     - 0
     - not run
     - placement of P1 with 10,412 hold buffers
   * - C2
     - 42f52a3
     - clock tree
     - -195.0
     - -61,800
     - +14.6 (SS), -19.3 (FF)
     - not run
     - not run
     - placement of P2 with 10,019 hold buffers
   * - P3
     - 5df4d2f
     - placement
     - -5.0
     - -14.9
     - +9.9
     - not run
     - not run
     - 10,623 + 19,663
   * - C3
     - 5df4d2f
     - clock tree; setup repair stopped
     - -213.9
     - -68,288
     - -87.9 (SS), -69.5 (FF) before repair
     - not run
     - not run
     - placement of P3
   * - CS
     - 42f52a3
     - setup repair of the C2 tree at SS alone; stopped
     - -110.4
     - -48,592
     - not run
     - not run
     - not run
     - placement of P2
   * - R0
     - 42f52a3
     - detailed route, first repair pass; stopped
     - -229.1
     - -121,969
     - +29.2 (SS), +13.8 (FF)
     - 0
     - 20,832 after the first pass
     - placement of P2 with 10,019 hold buffers
   * - S1
     - a33170c
     - detailed route, 0 markers; the stage then failed and make deleted the routed database
     - -45.5 (global route)
     - -9,920
     - +15.1 (SS), +12.4 (FF)
     - 0
     - 0 (router), 0 antenna
     - 10,914 + 19,663 placed, then 9,641 hold buffers
   * - F1
     - a33170c
     - finish stage on the global-route database of S1, with sign-off's logic checks
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - as S1
   * - P4
     - 21a5e32
     - placement (make ci from a clean clone, frozen outline)
     - -25.2
     - -196.0
     - +8.8
     - not run
     - not run
     - 11,028 + 19,663
   * - P5
     - 0f7a8fc
     - placement (make ci from a clean clone, ports kept as buses)
     - -29.3
     - -142.5
     - +9.6
     - not run
     - not run
     - 11,019 + 19,663
   * - S2
     - 675bc00 (flow of af50919)
     - GDS and the whole sign-off run (make signoff from a clean clone)
     - -75.7 (sign-off, extracted)
     - -9,109
     - +21.5 (SS), +2.8 (FF)
     - 0
     - 0 (router), sign-off's routing, DRC and LVS pass
     - 12,538 (sign-off's cell area) + 19,663, with 10,273 hold buffers
   * - P6
     - 675bc00 (flow of af50919, Kogge-Stone)
     - global route (3 threads)
     - -64.8 (global route)
     - -15,039
     - +17.3 (SS), +14.2 (FF)
     - 0
     - not run
     - 10,896 + 19,663 placed, then 9,145 hold buffers
   * - P7
     - 675bc00 (flow of f1f2159, Kogge-Stone)
     - placement (make ci from a clean clone, 27 minutes)
     - -0.9
     - -1.2
     - +9.5
     - not run
     - not run
     - 10,896 + 19,663
   * - P8
     - 675bc00 (flow of 1eae296, test_mode buffered)
     - placement (4 threads): test_mode now reaches its loads through an input buffer, no slew violator
     - -0.9
     - -1.2
     - +9.5
     - not run
     - not run
     - 10,897 + 19,663
   * - P9
     - 675bc00 (flow of a351c95)
     - placement (make ci from a clean clone, 22 minutes)
     - -0.9
     - -1.2
     - +9.5
     - not run
     - not run
     - 10,897 + 19,663
   * - F2
     - 675bc00 as the final revision's stand-in (flow of 60c1f8d)
     - placement of the final revision in the base floorplan (4 threads), equal to P9's
     - -0.9
     - -1.2
     - +9.5
     - not run
     - not run
     - 10,897 + 19,663
   * - C4
     - 675bc00 (flows of 0b68207 to acd1d0d)
     - tree stage on P9's placement, ten tries of the gate balance, SRAM taps and scan chains; v4 through hold repair
     - -182.3 after the tree, +3.2 after setup repair (v4)
     - 0.0 after setup repair (v4)
     - -18.2 (FF) left after 551 hold buffers (v4)
     - not run
     - not run
     - 10,897 + 19,663 placed, then 551 hold buffers (v4)
   * - F3
     - acd1d0d with the forwarding patch (final revision)
     - placement of the final revision in the base floorplan (4 threads)
     - -1.3
     - -1.3
     - +8.8
     - not run
     - not run
     - 11,270 + 19,663
   * - P10
     - 675bc00 (flow of acd1d0d with the scan enable tree)
     - placement (4 threads) on P9's floorplan, with scan_en on a tree of its own and every SE pin four buffers from the port
     - -1.9
     - -1.9
     - +9.7
     - not run
     - not run
     - 10,650 + 19,663
   * - S3
     - 675bc00 (flow of acd1d0d)
     - GDS and the whole sign-off run (make signoff from a clean clone beside the project's checkout)
     - -44.3 (sign-off, extracted)
     - -1,022
     - +24.1 (SS), +4.9 (FF)
     - 0
     - 0 (router), sign-off's routing, DRC and LVS pass
     - 11,827 (sign-off's cell area) + 19,663, with 5,777 hold buffers
   * - H1
     - 675bc00 (flow of acd1d0d with hold repair in two rounds)
     - hold phase of the tree stage on S3's database after setup repair (4 threads)
     - -12.6
     - -101.3
     - +15.0 (SS), +6.5 (FF)
     - not run
     - not run
     - as S3, with 1,991 hold buffers against 5,271
   * - C5
     - 7e789e9 (registered outputs, one-entry write queue, scan enable tree)
     - placement (make ci from a clean clone with an empty HOME, 6 threads, beside run S3's routing; 31 minutes)
     - +0.7
     - 0.0
     - +8.9
     - not run
     - not run
     - 10,606 + 19,663 (60,432 cells at synthesis, 71,625 placed)
   * - C6
     - 01db8ce (registered outputs, one-entry write queue)
     - tree stage on C5's placement (8 threads), hold repair in two rounds
     - -73.1 after setup repair
     - -140.5
     - +16.3 (SS), +6.0 (FF)
     - not run
     - not run
     - 10,606 + 19,663 placed, then 3,003 hold buffers
   * - C7
     - 01db8ce, flow with tap buffers at the clock gates (last pass kept)
     - tree stage on C5's placement (6 threads)
     - -52.7 after hold repair
     - -135.7
     - +18.6 (SS), +5.9 (FF)
     - not run
     - not run
     - 10,606 + 19,663 placed, then 1,716 hold buffers
   * - C8
     - 01db8ce, flow of 40b55d0 (tap buffers, best pass kept)
     - tree phase only on C5's placement (4 threads): gated groups -21.6 to +26.6 ps from the free registers at SS
     - -202.6 after the tree
     - -45,039 after the tree
     - -43.0 (SS), -39.0 (FF) after the tree
     - not run
     - not run
     - as C5
   * - F4
     - 198cc38 with the forwarding patch (final revision)
     - placement, tree stage and global route of the final revision (8 threads), stopped in repair at global route
     - -17.6 after the tree stage, -44.4 at global route before repair
     - -136.2 after the tree stage
     - +15.0 (SS), +8.8 (FF)
     - not read
     - not run
     - 74,834 cells placed, 2,351 hold buffers
   * - E1
     - 675bc00 (S3's routed database)
     - ECO stage on a copy of S3's routed database (4 threads): repair and incremental global route, then detailed routing stopped in its second pass
     - +11.0 after repair (changed nets from global routes, not extracted)
     - 0.0
     - +25.4 (SS), +9.7 (FF)
     - 0
     - 811 after the first pass, 699 at 40% of the second
     - as S3, with 48 cells resized, one clone and one hold buffer
   * - C9
     - 01db8ce, flow with tap buffers at the SRAM branches too
     - tree phase only on C5's placement (4 threads): SRAM clocks 49.5 to 72.9 ps ahead at SS, 26.7 to 44.3 at FF
     - -201.9 after the tree
     - -24,403 after the tree
     - -36.3 (SS), -31.9 (FF) after the tree
     - not run
     - not run
     - as C5
   * - C10
     - e600438's tree (run S4), route stage of the next commit with setup repair at global route
     - global route and repair (4 threads), stopped before detailed routing
     - -10.4 after repair at global route (-38.7 before)
     - -10.4
     - +20.8 (SS), +5.4 (FF)
     - 0
     - not run
     - as S4's tree, with 50 buffers, 7 clones and 503 cells resized
   * - S4
     - e600438, base revision
     - GDS in make signoff with the final revision beside it; sign-off and own checks on a copy with the shared net names renamed
     - -27.2 (sign-off, extracted)
     - -533
     - -6.6 (SS), -4.1 (FF)
     - 0
     - 0 (router), sign-off's routing, DRC and LVS pass
     - 11,241 (sign-off's cell area) + 19,663, with 2,595 hold buffers
   * - S4
     - e600438, final revision
     - GDS in the same make signoff, routed after the base; sign-off and own checks on a renamed copy
     - -23.8 (sign-off, extracted)
     - -102
     - +17.3 (SS), -2.5 (FF)
     - 0
     - 0 (router), sign-off's routing, DRC and LVS pass
     - 73,655 cells placed, 70,709 in the final netlist
   * - C11
     - 83a658a
     - placement (make ci from a clean clone with an empty HOME, 4 threads, beside S4's detailed routing; 34 min 48 s)
     - not read
     - not read
     - not read
     - not run
     - not run
     - 72,203 cells placed (59,918 at synthesis)
   * - C12
     - d569b66
     - placement (make ci from a clean clone with an empty HOME, 4 threads, beside S4's sign-off runs; 29 min 15 s)
     - not read
     - not read
     - not read
     - not run
     - not run
     - as C11
   * - S5
     - 1346fd5, base revision (run of record, release 1.0)
     - GDS, sign-off and own checks in make signoff from a clean clone, routed first
     - -29.5 (sign-off, extracted; -47.6 at global route)
     - -102
     - +19.1 (SS), +5.1 (FF)
     - 0
     - 0 (router), sign-off's routing, DRC and LVS pass
     - 11,275 (sign-off's cell area) + 19,663; 69,289 cells with 2,499 hold buffers
   * - S5
     - 1346fd5, final revision (run of record, release 1.0)
     - GDS in the same make signoff, routed after the base
     - -12.2 (sign-off, extracted; +10.5 at global route)
     - -17
     - -2.3 (SS), -12.5 (FF)
     - 0
     - 0 (router), sign-off's routing, DRC and LVS pass
     - 11,618 (sign-off's cell area) + 19,663; 70,762 cells with 2,415 hold buffers
   * - C13
     - 9791f91
     - placement (make ci from a clean clone with an empty HOME, 4 threads, beside sign-off's checks of S5's layouts; 32 min 23 s)
     - -15.8, as S5's placement at 8 threads
     - -35.3
     - +8.9 (ideal clocks)
     - not run
     - not run
     - 72,203 cells placed (59,918 at synthesis), as S5
   * - E2
     - 6eddef4's ECO stage on copies of S5's routed databases (both revisions)
     - useful skew, electrical, setup and hold repair and the incremental global route, stopped before detailed routing
     - base +9.4, final +15.6 after repair (changed nets from placement estimates, not extracted)
     - 0.0
     - base +15.9 (SS), +8.0 (FF); final +16.7 (SS), +8.0 (FF)
     - 0
     - not run
     - as S5, with 64 cells added on the base (29 skew buffers) and 43 on the final revision
   * - C14
     - 6eddef4
     - placement (make ci from a clean clone with an empty HOME, 4 threads, beside the ECO stage's detailed routing of a first start of run S6 on the previous machine, which that machine's shutdown stopped; 24 min 54 s)
     - -15.8, as S5's placement at 8 threads
     - -35.3
     - +8.9 (ideal clocks)
     - not run
     - not run
     - 72,203 cells placed (59,918 at synthesis), as S5
   * - S6
     - 87b4f0e (flow of 6eddef4), base revision
     - the ECO stage's incremental global route; its detailed route was stopped with the session, so no finish or sign-off (record S6)
     - -29.5 after the route stage (extracted), +9.4 after the ECO stage's repair (changed nets from placement); as S5 and E2
     - -85.4, then 0
     - +15.9 (SS), +8.0 (FF) after the ECO stage's hold repair
     - 0
     - 0 after the route stage
     - as S5, with 64 cells added by the ECO stage (29 skew buffers)
   * - C15
     - 87b4f0e
     - placement (make ci from a clean clone with an empty HOME, 4 threads, on the machine of S6, beside its route stage; 45 min 28 s)
     - -15.8, as S5's placement at 8 threads
     - -35.3
     - +8.9 (ideal clocks)
     - not run
     - not run
     - 72,203 cells placed (59,918 at synthesis), as S5
   * - C16
     - 7f458d0
     - placement (make ci from a clean clone with an empty HOME, 4 threads, on the machine of S7, beside both starts of S7's route stage, before detailed routing; 49 min 20 s)
     - -15.8, as S5's placement at 8 threads
     - -35.3
     - +8.9 (ideal clocks)
     - not run
     - not run
     - 72,203 cells placed (59,918 at synthesis), as S5
   * - S7
     - edd28bd (route stage with useful skew and margins), base revision; sign-off read 75df939 (the same flow, the base's slack and electrical rows out of the pending list)
     - sign-off: SIGNOFF PASS for home_buffer, 28 passed; own checks fail on the scan enable tree (and its self-test) and on clock arrival (record S7; the ECO stage and sign-off in a second start from the same build folder)
     - -32.2 at global route after repair, -25.3 after the route stage (extracted), +18.0 after the ECO stage (extracted); sign-off +13.9 at SS (tuple_ready), +137.2 at TT, +198.3 at FF
     - -100.3, -34.3, then 0
     - sign-off +23.9 (SS), +12.1 (TT), +7.8 (FF); the flow's view +16.1, +7.7 after the ECO stage
     - 0
     - 0 after each detailed route (route stage 21 passes, ECO stage 22 passes); sign-off's deck 0 on 128 of 640 windows
     - 11,295 (sign-off's cell area) + 19,663; 69,464 cells final, 45 skew buffers in the route stage, 43 cells added by the ECO stage
   * - C17
     - 1814268
     - placement (make ci from a clean clone with an empty HOME, 8 threads, alone on the machine of S7; 38 min 11 s)
     - -15.8, as S5's placement at 8 threads
     - -35.3
     - +8.9 (ideal clocks)
     - not run
     - not run
     - 72,203 cells placed (59,918 at synthesis), as S5
   * - C18
     - 75df939
     - placement (make ci from a clean clone with an empty HOME, 3 threads at nice 19, on the machine of S7, beside the ECO stage's detailed route of S7's second start; 41 min 50 s)
     - -15.8, as S5's placement at 8 threads
     - -35.3
     - +8.9 (ideal clocks)
     - not run
     - not run
     - 72,203 cells placed (59,918 at synthesis), as S5
   * - C19
     - 8af810c
     - placement (make ci from a clean clone with an empty HOME, 3 threads at nice 19, on the machine of S7, beside the final revision's detailed route; 38 min)
     - -15.8, as S5's placement at 8 threads
     - -35.3
     - +8.9 (ideal clocks)
     - not run
     - not run
     - 72,203 cells placed (59,918 at synthesis), as S5
   * - F5
     - 01c90e4 (route stage with the scan enable tree held out), final revision
     - the route stage from S7's tree database; the ECO stage not started (record F5)
     - +20.0 at global route after repair, +6.3 after the route stage (extracted)
     - 0
     - -8.2 (SS), -10.7 (FF) after the route stage, on three intg_wb_data inputs to exp_pkt_flit1 port registers; +22.8, +7.4 at global route
     - 0
     - 0 (20 passes, 838,571 um)
     - placement and tree as S7's final revision
   * - C20
     - f12bb19
     - placement (make ci from a clean clone with an empty HOME, 8 threads, alone on the machine of S7; 35 min 52 s)
     - -15.8, as S5's placement at 8 threads
     - -35.3
     - +8.9 (ideal clocks)
     - not run
     - not run
     - 72,203 cells placed (59,918 at synthesis), as S5
   * - S8
     - 272ec3e (ECO stage with the scan enable tree restored and the SRAM clock branches trimmed), base revision
     - sign-off: SIGNOFF PASS for home_buffer, 28 passed; own checks pass but clock arrival, which fails on velocity bank 0 alone (24.2 ps ahead at SS, 8.7 at FF) (record S8)
     - -32.2 at global route after repair, -25.3 after the route stage (extracted), +14.4 after the ECO stage (extracted); sign-off +14.4
     - -100.3, -34.3, then 0
     - sign-off +7.9; the flow's view +16.3 (SS), +7.2 (FF) after the ECO stage
     - 0
     - 0 after each detailed route
     - 11,292 (sign-off's cell area) + 19,663; 42 cells added, 26 resized and 6 removed by the ECO stage
   * - C21
     - 272ec3e
     - placement (make ci from a clean clone with an empty HOME, 4 threads at nice 19, beside S8's route stage; passed)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - S9
     - 8f82bff to the route stage, 211ecd9 from the ECO stage on (ECO flavour session), both revisions
     - base: ECO stage and own checks; clock arrival fails at FF on velocity bank 0 alone (19.9 ps ahead); sign-off run stopped with the machine after 27 checks, each PASS or N/A; final revision: ECO detailed route killed out of memory beside the base's sign-off run (record S9)
     - base as S8 to the ECO stage's result (+14.4); final revision +20.0 at global route after repair, -0.8 after the route stage, +16.2 at the ECO stage's global route
     - base as S8
     - base +16.3 (SS), +7.2 (FF) after the ECO stage; final revision -9.9 (SS), -12.2 (FF) after the route stage, +16.9 / +8.5 at the ECO stage's global route
     - 0
     - 0 after each detailed route that ended
     - base as S8; final revision: 36 cells added, 17 resized and 4 removed by the ECO stage up to its global route
   * - S10
     - a3fef7e (tap nets of the SRAM clock branches with double spacing), final revision; base to its tree stage
     - final revision: ECO stage's detailed route, still running when the session landed (record S10)
     - +18.4 at global route after repair, +6.7 after the route stage (extracted), +23.3 at the ECO stage's global route; base after the tree stage -28.9, as S8
     - 0 after the route stage
     - -3.0 (SS), -12.0 (FF) after the route stage, extracted; +16.9 / +8.2 at the ECO stage's global route
     - 0
     - 0 after the route stage's detailed route
     - 24 cells added, 22 resized and 4 removed by the ECO stage up to its global route
   * - S11
     - a3fef7e flow (commit 6f4f42e), final revision from S10's route stage on
     - final revision: ECO stage, own checks and sign-off run; SIGNOFF FAIL on clocks (clock pin slew 64.7 ps at TT on 4 pins, against 60) and on a pending row over slack that now passes; clock arrival fails at SS on one port register (32.7 ps early, against 30), SRAM branches within 25 to 75 ps at both corners (record S11)
     - +24.5 after the ECO stage, extracted, and at sign-off
     - 0
     - +17.0 (SS), +7.1 (FF) after the ECO stage; +6.0 at sign-off (worst mode and corner)
     - 0
     - 0 after the ECO stage's detailed route
     - 11,623 + 19,663
   * - S12
     - 59e3143 with the reset assertion timed (first start, stopped in the tree stage's setup repair); 58fe9fc (registered resets) for both revisions
     - base: route stage, ECO stage stopped in its repair session; final revision: tree stage (record S12)
     - first start: -267.7 on the reset paths in the tree stage's repair; base -24.0 after the tree stage, +7.9 at global route after repair, +5.6 after the route stage (extracted); final revision -4.3 after the tree stage
     - base 0 after the route stage
     - base +19.6 (SS), +5.2 (FF) after the tree stage, -0.0 / -4.5 after the route stage (extracted); final revision +18.6 / +6.0 after the tree stage
     - 0
     - 0 after the base's route stage
     - not read
   * - S13
     - 58fe9fc sources (sign-off at 70d944d), base from S12's route stage on
     - base: ECO stage, finish, own checks and sign-off run; SIGNOFF PASS, every own check passes, clock arrival at both corners for the first time; final revision: route stage (record S13)
     - base +12.1 at the ECO stage's global route, +12.0 after the ECO stage (extracted) and at sign-off; final revision +19.8 at global route after repair, -3.3 after the route stage (extracted)
     - base 0; final revision -3.6 after the route stage
     - base +18.1 (SS), +7.3 (FF) after the ECO stage, +7.3 at sign-off (worst mode and corner); final revision +5.8 / +3.2 after the route stage
     - 0
     - 0 after each detailed route
     - 11,173 (sign-off's cell area)
   * - S14
     - 208fbe1 sources (the insert's four walks), from synthesis
     - base: route stage, ECO stage (rejected on hold), patch stage of 5cbe557, finish, own checks and sign-off run (SIGNOFF PASS, every own check passes); final revision: tree stage, route stage, ECO stage (stands), patch stage stopped on a net lookup, mended in 7832f4a (record S14)
     - base -16.6 after the tree stage, -0.4 at global route after repair, +14.8 after the route stage (extracted), +13.4 after the ECO stage, +13.2 after the patch (extracted) and at sign-off; final revision +6.8 after the tree stage, +2.7 at global route after repair, +24.6 after the route stage and +27.4 after the ECO stage (extracted)
     - base 0 after the route stage
     - base +19.9 (SS), +6.7 (FF) after the route stage, -11.6 / -13.4 after the ECO stage, +22.9 / +8.0 after the patch (extracted), +8.0 at sign-off (worst mode and corner); final revision +18.6 / +6.0 after the tree stage, +10.8 / -2.1 after the route stage, +21.8 / +7.5 after the ECO stage (extracted)
     - 0
     - 0 after each detailed route
     - 10,732 + 19,663 placed (base)
   * - S15
     - 208fbe1 sources, flow of b7fe1ea (sign-off at 632bbb2), final revision only, from synthesis on a new machine
     - final revision: tree stage, route stage and ECO stage (S14's figures again), patch stage routed from the guides, finish, own checks and sign-off run; SIGNOFF PASS, every own check passes (record S15)
     - +6.8 after the tree stage, +2.7 at global route after repair, +24.6 after the route stage, +27.4 after the ECO stage, +20.9 after the patch (extracted) and at sign-off
     - 0 after the route stage
     - +18.6 (SS), +6.0 (FF) after the tree stage, +10.8 / -2.1 after the route stage, +21.8 / +7.5 after the ECO stage, +23.4 / +7.7 after the patch (extracted), +7.7 at sign-off (worst mode and corner)
     - 0
     - 0 after each detailed route
     - 11,683 (sign-off's cell area)
