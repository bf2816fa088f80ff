W2: the workload run on the current RTL
=======================================

The bench's workload run (``+test=workload``, seed 1, ``ASM_DEPTH`` 6) on the RTL and bench of commit
``58fe9fc``, with Verilator, as ``tb/run.sh`` runs it: once on ``rtl/`` and once on the final revision made
by ``make final-rtl`` (into a build folder of its own)::

  TB_BUILD=build/tb_reset tb/run.sh
  TB_RTL=FINAL/rtl TB_BENCH=FINAL/tb TB_BUILD=build/tb_reset_final tb/run.sh

=============== ================= ======================================================
Revision        terms_per_cycle   Workload
=============== ================= ======================================================
base            0.755             1,056 atoms, 1,052 bonds, 1,667 angles, 2,444 four-atom
                                  terms, 132 arrivals
final           0.755             the same
=============== ================= ======================================================

All thirteen runs passed on both revisions. The window runs from 16,374 ns to 19,250 ns of the base run
(record W1 had 0.753 at this depth, before the lookup request register).
