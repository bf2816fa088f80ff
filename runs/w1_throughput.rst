W1: sustained rate and assembly depth
=====================================

The bench's workload run measures four-atom terms accepted per cycle over its window (the figure
``terms_per_cycle``). The specification asks for at least 0.75, and allows 0.65 at ``ASM_DEPTH`` 6.

The cycle model gave 0.724 at ``ASM_DEPTH`` 8 with round-robin bank grant and 5% rehome traffic, and 0.818
with oldest-first grant, so the grant became oldest-first (commit ``e6516b1``). The integrated RTL then
still gave 0.766 in the workload run, the same as before. An instrumented copy of the design showed where the
706 cycles without an acceptance in the window went:

======================================================= ======
Cause                                                   Cycles
======================================================= ======
``push_ready`` low because a port queue's space was low 633
lookup result still pending                             46
both                                                    27
======================================================= ======

All 633 port-queue cycles were false: the registered space flag left out the pop of the same cycle.
Counting the pop (commit ``cac488f``) gave 0.779. The rest are bank conflicts. In the bench's topology 45% of
four-atom terms have two atoms in one position bank, against 23% in the cycle model's, because its residues
average 8.8 atoms and an atom and its counterpart in the next residue land eight slots apart. We did not change
the bank mapping to suit this workload.

========== ======= ======= ========
ASM_DEPTH  before  space   cells
========== ======= ======= ========
6          0.753   0.753   about 1,800 fewer than at 8
8          0.766   0.779
12         0.766   0.779
========== ======= ======= ========

The first synthesis gave 59,993 cells and placement 74,147 (record P1), far above the 49,000 planned as placed,
so the depth that comes nearest to the plan is 6, and ``ASM_DEPTH`` is 6 from commit ``3a8f3d8``. At 6 the
assembly entries limit the rate, and the workload run gives 0.753, which meets the locked 0.75 by 0.003
and the specification's 0.65 for this depth with room.
