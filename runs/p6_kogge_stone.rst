P6: Kogge-Stone carry chains
============================

Run S2's worst setup paths after the tree and at global route all ended in the midpoint filter (record S2):
25 cells from an assembly register to a compare, most of them MAJ and AO cells of carry chains. Yosys builds
every carry chain as a Brent-Kung tree by default; its ``+/choices/kogge-stone.v`` gives a Kogge-Stone tree of
half the depth. ``flow/synth.tcl`` now passes it to ``synth`` with ``-extra-map``.

Run P6 is ``make place THREADS=3`` and then ``make cts THREADS=3`` in a separate worktree of commit ``af50919``
with only that change. S2 placed the same RTL and flow at 8 threads. CI's dry run P7 (``make ci`` from a clean
clone of commit ``f1f2159``, which holds the change, at 8 threads) placed it with the same figures to the last
digit (72,341 cells, -0.9 ps, -1.2 ps), so the difference below is the change's and not the thread count's.

============================== ================= =================
Figure                         S2 (Brent-Kung)   P6 (Kogge-Stone)
============================== ================= =================
cells at synthesis             60,170            60,559
SLVT share at synthesis        14.0%             16.2%
cells placed                   73,917            72,341
standard-cell area placed      11,019 um2        10,896 um2
setup WNS at placement         -29.3 ps          -0.9 ps
setup TNS at placement         -142.5 ps         -1.2 ps
setup WNS after the tree       -203.8 ps         -145.4 ps
setup WNS after setup repair   -68.5 ps          -2.8 ps
setup TNS after setup repair   -2,068 ps         -2.8 ps
setup WNS after the tree stage -74.1 ps          -13.7 ps
hold WNS after the tree stage  -52.3 / -49.2 ps  -86.0 / -63.5 ps (SS / FF)
hold buffers (at SRAM inputs)  10,255 (2)        9,145 (1)
============================== ================= =================

The worst placed paths of P6 end at SRAM inputs (``u_gather.wq_slot[34]_reg`` into bank 4's macro, -0.9 ps), not
in the midpoint filter. Setup repair after the tree took 1,242 s against 1,629 s in S2. Hold repair after the
tree gave up within its margin in both runs (RSZ-0064), at -86.0 ps here against -52.3 ps.

Global routing and its repair then ran on P6 (the route stage up to its readiness test, 3 threads): no overflow,
setup -64.8 ps at SS against S2's -97.6 ps (TNS -15.0 ns against -21.4 ns), and hold met at +17.3 ps (SS) and
+14.2 ps (FF). Its worst paths now run from the input port ``intg_wb_valid`` (375 ps of input budget) to the
export packet register ``exp_pkt_flit1``::

  -64.8  intg_wb_valid -> exp_pkt_flit1[53]_reg
  -64.3  intg_wb_valid -> exp_pkt_flit1[56]_reg

P6 has not been routed in detail; the change goes through the next full pass.
