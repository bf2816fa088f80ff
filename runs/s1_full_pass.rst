S1: the first full pass, make signoff from a clean checkout
============================================================

Run S1 is ``make signoff THREADS=8`` in a fresh clone of commit ``8512129``, which holds the frozen RTL of
commit ``a33170c``. Two flow fixes found by runs R0 and C3 came in by ``git pull`` before the stages that read
them had started (the pin shapes of ``e11dcc7`` before the floorplan, and the three-session clock-tree stage
of ``4501d1d``, for which make was started again after placement). The stages already built were kept by
their content stamps, so every result of the run comes from commit ``4501d1d``.

Stage times at 8 threads::

  synth 233 s, floorplan 23 s, pdn 180 s, place 1257 s, check_floorplan 11 s
  cts_tree 334 s, cts_setup 1625 s, cts_hold 1842 s
  route: global route and repair 1181 s, detailed route first pass 43 minutes

Timing through the stages, slow corner setup and both corners' hold:

========================== =========== =========== =========== =========== ===========
Point                      setup SS    setup FF    hold SS     hold FF     TNS (ps)
========================== =========== =========== =========== =========== ===========
placement, ideal clocks    -10.4       not run     +8.8        not run     -22.6
after the tree             -173.6      +186.4      -87.9       -68.4       -63,547
after setup repair (SS)    -18.1       not run     not run     not run     -48.1
after hold repair          -19.5       +197.8      -25.2       -28.6       -134.3
global route               -45.4       +160.2      -28.2       -37.5       -9,959
after repair there         -45.5       +160.2      +15.1       +12.4       -9,920
========================== =========== =========== =========== =========== ===========

Setup repair at the slow corner alone worked through 1,064 endpoints in 27 minutes and took the tree's
-173.6 ps to -18.1 ps. The write-queue change of commit ``a33170c`` moved the clock-gate enable out of the worst
path (-213.9 ps after the tree in run C3, -173.6 here). Hold repair added 9,641 buffers, 6 of them at SRAM
inputs (6 of the 1,992 inputs). The SRAM clock branches came 26.9 to 90.2 ps ahead of their registers, so
five SRAMs are outside the 25 to 75 ps that ``scripts/check_clock_arrival.tcl`` allows.

Global routing had no overflow. The worst setup paths there start at a port queue's head and end at the write
queue copy in the gather unit, through the bank grant's ``wq_pop``, which now selects the write queue's data::

  -45.5  u_gather.gen_port[0].u_queue.head_valid_reg -> u_gather.wq_id[42]_reg
  -45.1  u_gather.gen_port[0].u_queue.head_valid_reg -> u_gather.wq_id[43]_reg
  -40.8  u_gather.gen_port[0].u_queue.head_valid_reg -> u_gather.wq_word[317]_reg

Detailed routing at 8 threads used about 35 GB and took 2 h 59 min::

  pass 0      20,569 markers   40 minutes (11,984 of them on M2)
  pass 1       2,639           63 minutes
  pass 2       1,446           32 minutes
  pass 3          54           13 minutes
  passes 4-25  21 to 1         31 minutes, all on M5
  pass 26          0
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.
  Error: route.tcl, 136 can't use non-numeric string as operand of "+"
  make[1]: *** Deleting file 'build/flow/5_route.odb'

The routed database had been written, but the stage then stopped on a sum of wire lengths that had never run
before (``dbWire getLength`` gives no number in this build), and make deleted the stage's target, its only copy.
So S1 ended with a clean detailed route and no database: no extraction, GDS or whole sign-off run. The route
stage now writes the routed database under a name that make does not own and copies it to ``5_route.odb``
once the stage has passed, and the wire-length sum is gone (sign-off's routing check gives it by layer).
Sign-off's logic checks ran on the finish stage of S1's global-route database meanwhile (record F1, below).

F1: sign-off's logic checks on the global-route database
---------------------------------------------------------

``flow/finish.tcl`` ran on S1's global-route database (fill, netlist, GDS), and ``signoff run --only
gatesim,size,equiv,rtl,structure,crossings,goals`` on the result, from the S1 checkout so that the RTL and the
bench are the frozen ones::

  PASS  size         2 of 2 items passed, 76 s
  FAIL  structure    6 of 7 items passed, 84 s
          fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": exp_data[127]
  ERROR gatesim      0 of 2 items passed, 94 s
          error synth/build: the synth netlist lacks the RTL's ports term_data, tuple_data, intg_out_data, intg_wb_data, imp_data and 3 more
  PASS  equiv        6 of 6 items passed, 135 s
  PASS  crossings    5 of 5 items passed, 174 s
  PASS  rtl          6 of 6 items passed, 424 s

The final netlist is proved equal to the synthesized one and to the frozen RTL in functional mode. The
constant bit 127 of ``exp_data`` is the top opcode bit, which no export packet of the frozen RTL sets; DONE
(code 8, R24) sets it since the freeze. The netlist simulations could not start because synthesis split
every port into bits, and commit ``0f7a8fc`` keeps the ports as buses. ``goals`` needs the bench in the
same run and so only counts in a whole run.

With the ports kept as buses, ``signoff run --only gatesim`` on the synthesized netlist of commit
``0f7a8fc`` (the RTL since the second review) passed all twelve bench runs from its random and all-ones starts
in 614 s. Its final-netlist item could not run, since that netlist has not been placed and routed.

The project's own checks on S1
------------------------------

They ran by hand on S1's synthesized netlist and on its database after the clock-tree stage, since the run never
reached the finish stage.

======================================== ========================= ====================================================
Check                                    Database                  Result
======================================== ========================= ====================================================
``check_cells.py``                       synthesized netlist       pass: 60,503 cells, SLVT 14.7%
``xcheck.sh``                            synthesized netlist       pass: no control output unknown after reset
``check_floorplan.tcl``                  after the tree            pass: 49.78% at the floorplan, 25.38% standard cells
``scan_flush.sh``                        after the tree            fail, then pass (below)
``check_clock_arrival.tcl``, SS and FF   after the tree            fail: 11 findings at SS, 18 at FF
======================================== ========================= ====================================================

The scan check's shift simulation passed on all nine chains, but its trace flagged the SE pins of 594 flops as
not reached from ``scan_en``. Repair after the tree had put ``scan_en`` through as many as 68 buffers in series
(``load_slew`` buffers from ``repair_design``), and the trace gave up after 64. It now allows 4,096, and the check
passes on the same database. Such a chain still settles within the 10 ns shift period, but it is a poor tree for
a net of 13,000 loads, and the flow should buffer ``scan_en`` as a tree of its own.

The clock check found the port registers of the tuple output and of the integrator ports up to 53.3 and 70.7 ps
from the mean arrival at SS, and the SRAM clocks -7.9 to 76.2 ps ahead of their registers at SS and -25.4 to
63.0 ps at FF. The SRAM branches lose most of their advance at FF, because the wire from the tree to each
branch buffer does not speed up with the cells.
