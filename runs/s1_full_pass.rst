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

Detailed routing at 8 threads used about 35 GB. Its passes::

  pass 0   20,569 markers   40 minutes (11,984 of them on M2)
  pass 1    2,639           63 minutes
  pass 2    1,446           32 minutes
  pass 3       54           13 minutes
  pass 4 on    21           6.5 minutes and 13 s in turn, all on M5 (9 spacing, 12 shorts)

From the fifth pass on the router held the same 21 markers. With the default 64 passes it would have gone on
for hours, past the end of the session, so S1 never reached extraction, the finish stage or the whole
sign-off run. The route stage now stops after 16 passes, and under ``make signoff`` goes on to GDS with what
is left, for sign-off's routing check to list. Sign-off's logic checks ran on the finish stage of S1's
global-route database meanwhile (record F1, below).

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
