P2: placement with the lookup request register
==============================================

The RTL of commit ``42f52a3`` (lookup request register, ``ASM_DEPTH`` 6) went through ``make place THREADS=8``
with the placement stage's new setup repair (commit ``657f4d3``). The same RTL and flow placed in another
build folder gave the same figures to the last digit, because every stage runs at a fixed thread count.

The lookup request register splits record P1's worst path. The window compare and the choice of a lane's
request now end in a register, and the directory hashes, arbitrates and drives the SRAM address from it in the
next cycle. Setup repair with ideal clocks took the placed design from -83.2 ps to -6.7 ps.

::

  [INFO RSZ-0094] Found 955 endpoints with setup violations.
       0* | ... | -83.156 |  -6048.1 | -23691.8 |  955 | u_rehome.records_open\[10\]_reg/D
    final | ... |   4.000 |  -1500.0 |      0.0 |    1 | u_gather.u_midpoint.centre_offset\[0\]\[31\]_reg/D
  [INFO RSZ-0051] Resized 645 instances: 144 up, 0 up match, 0 down, 501 VT

============================================ ================== ==================
Figure                                       P1                 P2
============================================ ================== ==================
cells at synthesis                           59,993             59,631
SLVT share at synthesis                      15.5%              13.7%
die (um)                                     310.824 x 194.940  309.528 x 193.860
utilization at the floorplan                 49.77%             49.83%
cells after placement                        74,147             72,142
utilization after placement                  51.16%             50.61%
setup WNS, slow corner                       -170.7 ps          -6.7 ps
setup TNS, slow corner                       -24,125 ps         -12.3 ps
hold, ideal clocks                           +8.9 ps            +9.6 ps
worst path                                   front end to       midpoint filter
                                             directory address  centre offset
============================================ ================== ==================

The placed slack is within the 47 ps (5% of the period) that the trial netlist had to reach. The worst
remaining paths are in the midpoint filter's bounding-box stage and the term register into the lookup request
register (+1.7 ps), so the crossbar-to-assembly path keeps its room for the final revision's select.
Sign-off's early check passed on this database: lock, placement (taps), constrained, exceptions and sdc.
The floorplan check passed all its items.

Not checked in this run: the fast corner, hold with a built clock tree, shift mode, IR drop, routing.

P3: the same RTL with synchronizer stages found by structure
------------------------------------------------------------

The scan shift simulation of every chain on the P2 database found chain 8 ending on
``u_link.u_export.u_fifo.u_write_gray_sync.q[1]_reg``, a synchronizer's second stage that synthesis had named
after the module's output and the scan swap had therefore replaced. The swap now also keeps a flop fed straight
from a first stage, so 40 stages stay plain flops instead of 24. Run P3 (``make place`` in a fresh build folder,
6 threads) placed 72,201 cells with WNS -5.0 ps and TNS -14.9 ps at the slow corner, the floorplan check passed,
and all nine chains shifted their pattern out after exactly their length (1,608 flops on each ``clk_core`` chain,
1,304 on the ``clk_net`` chain).

