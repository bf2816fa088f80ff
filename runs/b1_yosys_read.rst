B1: bench on the design as Yosys reads it
=========================================

The sign-off mutant check first runs every bench run on the RTL as Yosys reads it, with no mutant on.
All eleven runs passed on the RTL, but on that form the workload run failed: 162 two-atom terms gave no tuple
and were counted in ``terms_failed``.

::

  CHECK FAILED at 26298.237 ns (workload): term 8097644 (IDs 74750 74755 0 0, 2 atoms) gave no tuple,
  but every version keeps it

The first signal to differ was ``u_directory.u_engine.edit_word``: ``0x00000000_81200032`` in the Yosys form,
``0x81200201_81200032`` in the RTL. The RTL wrote the edited directory entry through a part-select with a
variable start (``edit_word[32*edit_way +: 32]``). Yosys makes this a mask and a shift with a negative start,
which Verilator reads as zero, so every write to way 1 stored an empty entry.

The fix (commit ``02f279f``) writes the entry through two constant part-selects. The regenerated Yosys form
then passed all eleven runs, with and without random register starts, with counters and cycle counts equal to
the RTL's. The bench script now also starts registers at random values (commit ``de973cf``).

The next mutant run passed: 26 of 30 caught over all modules and 18 of 20 in control logic, with four
mutants set aside by rule. The six survivors get better tests.
