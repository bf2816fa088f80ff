E2: useful skew and repair on S5's routed databases
===================================================

Run S5 left setup at SS on both revisions, slew on one net of the base and hold at FF on the final revision
(record S5). E2 is the ECO stage, ``flow/eco.tcl``, run up to its incremental global route
(``ECO_STOP=global_route``) on copies of S5's ``5_route.odb`` of each revision, each in a folder of its own,
with the stage's own extraction read back at both corners. Nothing of E2 was routed in detail; the routed
result is run S6.

Cause
-----

The stage's timer read the same figure as sign-off on the extracted base (-29.5 ps at SS, TNS -85.4 ps).
Ten register endpoints miss, all but one in the midpoint filter. A probe of each (an OpenROAD session on the
copy, not committed) read its own slack, the worst slack of the paths that start at it, and its hold slack:

=============================================== ========= ================ ============
Endpoint (data pin)                             slack SS  outgoing slack   hold FF
=============================================== ========= ================ ============
``u_midpoint.centre_offset[0][62]_reg``         -29.5     +335.3           +30.9
``u_midpoint.gen_box[2].negative2_reg``         -21.9     +27.7            +13.9
``intg_wb_ready_reg`` (a port register)          -8.1     +321.5           +30.3
``u_midpoint.gen_box[2].doubled[30]_reg``        -7.4     +608.9           +17.9
``u_midpoint.centre_offset[0][95]_reg``          -7.2     +310.3           +29.5
``u_midpoint.difference[0][93]_reg``             -5.4     +414.0           +20.5
five more filter registers                       -3.0 to -0.1   +245 to +786   over +20
=============================================== ========= ================ ============

The second stage ends at ``centre_offset`` after about 900 ps of logic from ``atom_valid`` (30 cells, all
SLVT), and its capture clock comes 57 ps before the launch clock, of which reconvergence gives back 42 ps.
The stage after it, from ``centre_offset`` through the box compare to the tuple output, has 245 to 335 ps to
spare. The first stage's ends (``negative2``, ``doubled``, ``difference``) miss by up to 21.9 ps and feed the
second stage, so they can give little.

First start: repair alone
-------------------------

The stage as it stood (setup repair to a 10 ps margin, changed nets estimated from the incremental global
routes) took the final revision from -12.2 to +11.5 ps and its hold from -12.1 to +5.1 ps at FF, with 18
cells added and 3 resized. On the base it swapped pins for ten iterations and reached -21.3 ps, then stopped::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_gather.u_midpoint.atom_valid\[2\]_reg/QN'
  and net '_000093_' at grid (109725, 156465): found route to 1 pins, expected 3

With pin swaps left out it stopped in the same way in repair_design, on another net. After ``read_db`` the
global router holds no routes for the nets around a change, so the stage now estimates the changed nets from
their placement, while every other net keeps its extracted parasitics; the incremental global route still
gives the changed nets their guides.

Useful skew
-----------

The new step (``flow/useful_skew.tcl``) delays the clock of a register whose setup slack at SS is under 15 ps
by one BUFx2 (LVT) in front of its clock pin, when the paths that start at it keep 15 ps after a step of
20 ps; otherwise it delays the register at the end of its worst outgoing path, if that one can give. It
times the design again after each round, takes a register three buffers at most, and keeps the clock of
every register on a port path (sign-off's port skew), of clock gates and of macros.

Two ways of adding the buffer failed first. ``insert_buffer`` stopped OpenROAD with a floating-point
exception in the detailed placer (``Opendp::pointOffMacro``), which had not run in the session; the step now
runs ``detailed_placement`` once with every cell locked before it inserts. A buffer made in the database
instead left the leaf net's extracted parasitics on the clock pin that had left it, and ``repair_design``
then crashed (``free(): invalid pointer``).

On the base, 19 filter registers took 29 buffers in three rounds (``eco_skew.rpt``). On the final
revision only ``u_rehome.job_leaving_reg`` took one; its two misses end at SRAM data pins. The stage's
summary, time from the session's start::

  base
  input, extracted           setup slow   -29.5 fast   207.7  hold slow    15.9 fast     2.2  tns     -85.4   122 s
  input electrical           9 slew and 0 capacitance violations
  after useful skew          19 registers clocked later by 29 buffers, see eco_skew.rpt
  after useful skew          setup slow    -8.1 fast   207.7  hold slow    -2.6 fast    -7.4  tns      -8.1   235 s
  after electrical repair    setup slow    -8.1 fast   207.7  hold slow    -2.6 fast    -7.4  tns      -8.1   270 s
  after setup repair         setup slow     9.4 fast   207.7  hold slow    -2.6 fast    -7.4  tns       0.0   308 s
  after hold repair          setup slow     9.4 fast   207.7  hold slow    15.9 fast     8.0  tns       0.0   335 s
  changes                    64 cells added, 8 resized, 0 removed, 0 moved by placement, 146 nets to route

  final revision
  input, extracted           setup slow   -12.2 fast   213.0  hold slow    -9.8 fast   -12.1  tns     -17.0   100 s
  after useful skew          1 registers clocked later by 1 buffers, see eco_skew.rpt
  after setup repair         setup slow    15.6 fast   213.0  hold slow    -9.8 fast   -12.1  tns       0.0   175 s
  after hold repair          setup slow    15.6 fast   213.0  hold slow    16.7 fast     8.0  tns       0.0   186 s
  changes                    43 cells added, 3 resized, 0 removed, 0 moved by placement, 94 nets to route

On the base, the skew left only the port register ``intg_wb_ready_reg`` under 0 (-8.1 ps), which setup
repair then took (``RSZ-0094 Found 5 endpoints``; 9 resized, 4 buffers). ``repair_design`` with a 10%
margin found 3 slew violations and inserted 5 buffers in them (``RSZ-0034``, ``RSZ-0038``). Hold repair at an
8 ps margin added 6 buffers on the base, mostly on scan-in pins of the delayed registers, and the
incremental global route left no overflow in either revision.

The figures after repair take the changed nets from placement estimates and are not extracted. The stage
then routes the whole die again from the guides (run E1 showed that routing among the old wires is slower),
extracts, and is judged against its input: a met figure must stay met and a missed one may not get worse.
