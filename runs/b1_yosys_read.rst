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

Surviving mutants
-----------------

Two survivors got tests that now catch them: the core reset with ``test_mode`` high, where the reset pins act
directly (mutant 18, the bypass stuck at 0), and an export FIFO filled at every read-pointer value while credits
return at irregular gaps (mutant 27, one read-pointer bit inverted on the core side). Both mutated copies fail
the bench with the first check's message, for example::

  CHECK FAILED at 11138.137 ns (link_config): CFG_READ of 01 got no answer, and a later read of 02 did

The other four change nothing that the interface defines, worked through against the RTL:

* 23, entry 1 of the write queue shifts in the wrong word: the queue holds at most one entry in this design,
  because jobs push at most once and at least seven cycles apart, and the head leaves within two cycles.
* 29, a reset value bit of the assembly buffer's candidate register: the value lasts only until the first
  edge after reset, when nothing can issue.
* 100, the free-map search keeps reading while a candidate is held: an arrival may take a lower free bank of
  the same row, which changes only slot choice, not any port's outcome.
* 102, one extra relocation step from an unused path entry: the final directory is the same and only a
  spurious window cancel and a few cycles differ.

These four stay as survivors. Mutant 23 shows that the write queue never holds more than one entry, so its
depth of four is not exercised by any run.

A later mutant run on the RTL with the lookup register drew three new survivors, and each got a test that
catches it on a mutated copy of the RTL and on sign-off's own mutated design: 20 (the rehome unit's z upper
bound, now judged by atoms on every box edge in stream-out and writeback), 92 (a cancel that meets window
entry 12's returning result, now met by terms that cycle through one window column while cancels arrive) and
110 (a stash hit given to the wrong bank pair, now met by IDs that go to the stash in both pairs). For example::

  stream-out record for atom 3069, which is not a home atom still to be streamed

Sign-off's mutant check in run S2 (the RTL since the second review) left four survivors. Two got tests that
catch them on mutated copies of the RTL: 92 (one of the 32 compares of a returning lookup's window entry, lane 0 or 1 and entry 0 to 15, stuck
at 0, so a cancel in the cycle of that result leaves the entry in flight for good; 28 of the 32 passed the
bench) is now met in ``inflight_delete`` by four-atom terms of 32 IDs that share their low ten bits, with
visitors of both bank pairs whose directory writes cancel every window entry; all 32 fail with::

  CHECK FAILED at 17830.911 ns (inflight_delete): window cancels on both lanes: 25 terms still waiting for
  term_ready after 2000 cycles

101 (the free-map search reads on while it holds a candidate, the same change as mutant 100 above) is now met
by the review part ``slot_choice``: the specification fixes the slot order of stream-out and the candidate
that waits for an arrival, so after a DELETE in the candidate's row the two next arrivals stream out in a
known order::

  CHECK FAILED at 88270.959 ns (review, part slot_choice): slot_choice: stream-out order puts atoms 8100,
  8009 and 8101 at 8, 9 and 10; ...

23 stays: every run still pushes at least seven cycles apart and never has a second entry valid. 103 (the
last move step tests ``depth == 0`` instead of 1) is mutant 102 above: it adds one move step that reads
``path_row`` and ``path_way`` at index 31 of 17, writes the entry so selected into the start bucket and a
cancel of its ID, and the placement then overwrites it. Only that undefined entry, for the three or more
cycles before the overwrite, can change a lookup, so no stimulus can aim at it.
