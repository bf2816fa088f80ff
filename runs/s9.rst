S9: both revisions, with the ECO stage's threshold flavour session
==================================================================

Run S8 gave SIGNOFF PASS for the base, and its own clock arrival check failed on velocity bank 0 alone: 24.2 ps
ahead of its registers at SS and 8.7 ps at FF, against 25 to 75 ps, although the ECO stage had chosen its branch
for 57.4 / 35.6 ps. S9 traces that shift, adds a session to the ECO stage that acts on the routed result
(commit ``211ecd9``), and takes the final revision through its route stage, ECO and sign-off for the first
time since S5.

S8's build folder was gone. S9 ran in a clean clone of ``8f82bff`` beside the project's checkout, as ``make
route`` (base) and ``make final-route`` at 8 threads, one route stage at a time under the route lock, the base
first; the clone was then brought to ``211ecd9`` (no stage up to the route stage reads a file that it changes)
and ran ``make signoff-revision SIGNOFF_ROUTE_GATE=1 SIGNOFF_FLAGS=--record`` for the base and the same with
``REVISION=final`` for the final revision, each from its ECO stage on.

Velocity bank 0: what moved
---------------------------

A probe (a copy of the ECO script with reports after each step, stopped after the incremental global route, on
S9's route database, which repeated S8's to the digit) read velocity bank 0's branch after every step of the
repair session::

  step              tap buffer                      advance SS / FF
  input             BUFx4_L  at (204.7, 63.2) um    67.6 / 35.9
  SRAM clock trim   BUFx5_R  at (204.7, 63.2) um    57.7 / 35.8
  electrical, setup and hold repair                 57.7 / 35.8
  placement         BUFx5_R  at (204.8, 62.4) um    57.7 / 35.8
  global route                                      57.7 / 35.8

The registers' mean arrival moved 0.3 ps. The tap net's guides after the incremental global route lie on the
same layers as its input route (about 53 um on M4 and 83 um on M5; input route 50.9 um on M4 and 81.6 um on M5).
So nothing before the detailed route moved the bank.

After S9's ECO stage the routed tap net ``sram_clock_tap_12_net`` is 133.9 um long, 51.0 um on M4 and 82.4 um on
M5, against 133.0 um on the input: the same wire. Its extracted resistance is the same too (2,631 against 2,639
ohm), but its capacitance rose from 19.6 fF to 28.4 fF (the SPEF of the input and of the ECO result, ``*D_NET``
totals). The new detailed route of the whole die put other wires beside it, and their coupling, which the timer
counts to ground, is what the choice on the input's wires did not see. The tap net has no spacing rule; the
tree's own root nets have double spacing.

The change
----------

- ``flow/sram_clock_trim.tcl`` reads a trial's clock arrival through the pin's arrival property, which searches
  arrivals only up to the pin's level, where ``arrival_pair`` updated the whole die's slack (2 to 5 s a trial on
  most SRAMs, whose read paths fan out across the die). A bench on the base's tree database gave the same
  arrivals to the last digit both ways. The ECO stage chose the same masters as in S8 to the digit, and its
  repair session up to the global route took 223 s against S8's 1,772 s, with the same slack at every step.
- A full timing update follows the trials: in a probe of the new session the timer's incremental worst slack
  read -649.3 ps after such trials, where its path report gave -25.3 ps.
- ``flow/eco_flavours.tcl``, a last session of the ECO stage (``ECO_PHASE=flavours``), reads the routed result
  and its SPEF. Where a branch has less than 2 ps to the window's edges at either corner, it tries the nine
  threshold flavour pairs (R, L, SL) of the branch's two buffers, which share footprint, pins and obstructions
  (read from the LEF views of BUFx2 to BUFx16f), so that a swap needs no new route. The limits on slew and read
  slack are the trim's. The swaps stand only where the slack figures pass the ECO's judgement.
- ``SIGNOFF_ROUTE_GATE`` in the Makefile, so that a build whose route stage was made with the gate on is signed
  off without being rebuilt.

The base
--------

The route stage repeated S8's figures: -25.3 ps, hold +15.0 / +1.4 ps, extracted, no marker. The ECO stage
repeated S8's to its extracted result (setup +14.4 ps, hold +16.3 / +7.2 ps, 42 cells added, 26 resized, 6
removed). Its new session then found velocity bank 0 alone under its margin, at 24.2 / 8.7 ps, as in S8::

  flavours, input   setup slow    14.4 fast   215.5  hold slow    16.3 fast     7.2  tns       0.0    70 s
  flavours          2 buffers swapped: sram_clock_tap_12 BUFx5_ASAP7_75t_R to BUFx5_ASAP7_75t_SL,
                    sram_clock_buffer_12 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL; advance 50.6 to 69.0 ps
                    at SS, 19.9 to 44.1 ps at FF, see eco_flavours.rpt
  after flavours    setup slow    14.4 fast   215.5  hold slow    16.3 fast     7.2  tns       0.0    86 s

The best pair took the bank to 59.7 ps at SS and 19.9 ps at FF. The flavours move SS about three times as far
as FF here, so no pair reaches 25 ps at FF; a stronger tap buffer would, but its new size needs a new route.

Stage times (base): synth 107 s, pdn 93 s, place 916 s, tree stage 357 + 365 + 267 s, route 4,628 s, eco_extract
27 s, eco 3,064 s (detailed route 45 min 21 s, 38.3 GB peak), eco_flavours 86 s, finish 65 s.

The own checks, read from the make's output on S9's final database of the base:

- cells (synthesis and final netlists), X propagation, scan flush, floorplan and the scan enable tree: pass,
  with their self-tests;
- clock arrival: passes at SS (SRAM clocks 50.6 to 69.0 ps ahead, port registers within 21.9 ps of their
  clock's mean) and **fails at FF** on velocity bank 0 alone, 19.9 ps ahead against 25; the other nineteen
  come 30.0 to 44.1 ps ahead at FF.

S9's sign-off run of the base (``signoff run signoff/home_buffer.toml -j 4 --record``, started by ``make
signoff-revision``) had reported 27 checks, each PASS or N/A (frozen, lock, rebuilt, size, structure, design,
antenna, equiv, placement, crossings, bench, lvs, coverage, grid, macros, power, parasitics, electrical,
corners, slack, gatesim, exceptions, clocks, constrained, sdc and the rest of its first groups), when the
machine was stopped; routing, drc, mutants and the checks after them had not reported. S9 gives no verdict for
the base, and ``runs/signoff.csv`` keeps S8's figures.

The final revision
------------------

The final revision's route stage (its own tree, from ``8f82bff``) met setup at global route after repair
(+20.0 ps) and came out of detailed routing at -0.8 ps of setup and -9.9 / -12.2 ps of hold (SS / FF), with
no marker. Its ECO stage took the extracted result to +16.2 ps of setup and +16.9 / +8.5 ps of hold at global
route (36 cells added, 17 resized, 4 removed; the SRAM clock trim changed 10 of the 20 branches), and its
detailed route was then killed by the kernel (exit 137, out of memory): the base's sign-off run, whose
routing check takes about 34 GB at 4 jobs, had started beside it, and the router takes 38 GB. No ECO result,
GDS or sign-off run of the final revision came out of S9. Since then a sign-off run does not start beside a
detailed route.

The layout picture
------------------

``runs/s9_base.png`` is ``make picture`` of S9's final database of the base.
