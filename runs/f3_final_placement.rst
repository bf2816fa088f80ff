F3: the final revision's first placement
========================================

Run F3 is ``make final-place THREADS=4`` in a worktree of commit ``acd1d0d``: the forwarding patch of
``eco/`` on the RTL of that commit (four write-queue entries, outputs not yet registered), synthesized, put
into the base's floorplan and placed by the base's stage scripts. The base stages up to placement were those of
run P9, copied in with their content stamps. Two earlier tries stopped at their checks: the first on the
stand-in's utilization target of 49.8%, the second on the placement stage's ``check_setup`` before scan enable
pins were allowed untimed. The figures are placement estimates with ideal clocks at SS.

=========================================== ================== ==================
Figure                                      P9 (base)          F3 (final)
=========================================== ================== ==================
cells at synthesis                          60,559             65,186
cell area at synthesis                      28,255.6 um2       28,835.3 um2
utilization at the floorplan                49.80% (25.41%)    50.87% (27.00%)
cells placed                                72,344             76,372
standard-cell area placed                   10,896.9 um2       11,270.4 um2
utilization placed                          50.82% (26.93%)    51.44% (27.85%)
setup WNS / TNS at placement                -0.9 / -1.2 ps     -1.3 / -1.3 ps
hold WNS at placement                       +9.5 ps            +8.8 ps
worst slack into the crossbar's port regs   +404.4 ps          +353.6 ps
worst slack from them to the assembly       +662.6 ps          +641.6 ps
=========================================== ================== ==================

Utilization is cells, taps and macros over the core, with standard cells alone over the core less the
macros in brackets. ``make compare`` found both placed databases equal in die, core, 1,262 pins and their
order, 20 macros, 8,819 taps, 5 blockages and 172,211 supply shapes.

The forward select sits on the path from the crossbar's select registers to ``u_gather.port_atom``, the
port registers ahead of the assembly buffer. The base's worst path there has 404 ps to spare at placement,
through two repeaters, an OAI22 and an OR4; the final revision's has 354 ps, through three repeaters, an
OA22, an AND3 and a NAND2. So the drop costs about 50 ps on a path that is far from critical in this design,
and the base needs to keep no room for it. The paths that bind the block after the tree are elsewhere
(record C4 and run S3).

Not checked: the patch on the later RTL (one write-queue entry, registered outputs), the tree and later stages
of the final revision, and sign-off of it.
