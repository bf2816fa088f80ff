F5: the final revision's route stage with the scan enable tree held out
=======================================================================

F5 routes the final revision once with the route stage of commit ``01c90e4``: the repair with the global routes
of run S7 (a 20% slew margin, a 20 ps setup margin, useful skew, a second setup repair, hold repair), with the
scan enable tree now held out of the slew repair (``flow/scan_enable_hold.tcl``). It is the first detailed
route of that script, and the first of the final revision since S5.

How it ran
----------

S7's build folder, with the final revision's databases to its tree stage (S7 built them from an empty folder
at ``edd28bd``), was copied to a folder of its own, and a clean clone of ``01c90e4`` beside the project's
checkout ran ``make route REVISION=final ROUTE_GATE=0 THREADS=8`` in it. The stamps of every stage up to the tree
stage held, since ``01c90e4`` changes only the route and ECO stages, so the route stage started from S7's tree
database. ``ROUTE_GATE=0`` is what ``make signoff-revision`` sets, so that the stamp serves a later full pass.
It ran beside the base's sign-off run and own checks for its first half hour, and beside ``make views`` on the
base and the CI dry run C19, both at nice 19.

The route stage
---------------

The route stage's summary (``route_summary.rpt``), time from the session's start::

  after global route         setup slow   -53.7 fast   197.1  hold slow     2.1 fast    -7.3  tns   -1722.6   131 s
  electrical repair          0 slew and 0 capacitance violations left
  before setup repair        setup slow   -53.7 fast   197.1  hold slow     2.1 fast    -7.3  tns   -1721.6   206 s
  after setup repair         setup slow    20.0 fast   205.1  hold slow     2.1 fast    -7.3  tns       0.0   554 s
  useful skew                0 registers clocked later by 0 buffers, see route_skew.rpt
  after useful skew          setup slow    20.0 fast   205.1  hold slow     2.1 fast    -7.3  tns       0.0   557 s
  after second setup repair  setup slow    20.0 fast   205.1  hold slow     2.1 fast    -7.3  tns       0.0   566 s
  after repair               setup slow    20.0 fast   205.1  hold slow    22.8 fast     7.4  tns       0.0   837 s
  global route overflow      0 congested tiles
  after detailed route       setup slow     6.3 fast   208.7  hold slow    -8.2 fast   -10.7  tns       0.0  7244 s
  detailed route violations  0

Up to global route these are the figures of S7's probe of the same revision at ``edd28bd`` (record S7), to the
digit. The detailed route went through 20 passes to 0 markers (21,039 after the first, then 2,767, 1,749, 88,
59, 59, 21 for seven passes, 32, 21, 21, 9, 9, 1, 0), in 1 h 43 min 34 s at 12 threads with a peak of 39.2 GB
and 838,571 um of wire, with 0 antenna violations. The stage took 7,257 s.

Once extracted:

- setup meets at SS, by 6.3 ps, at ``u_rehome.job_leaving_reg`` from ``u_rehome.stream_word_position[32]_reg``;
  the midpoint filter's worst endpoint, ``gen_box[1].negative2_reg``, has 19.2 ps. The wires took 13.7 ps of the
  20 ps margin (S5: 22.7 ps worse than at global route);
- slew and capacitance have no violation (``route_electrical.rpt`` is empty);
- the scan enable tree is four buffers deep at every SE pin (``scripts/scan_enable_tree.tcl`` on
  ``5_route.odb``: 256 last buffers, 15,323 SE pins), where S7's route stage had split three of the base's
  tree nets. The fix of ``01c90e4`` holds through a detailed route;
- hold misses on three endpoints, as in S5: -10.7 ps at FF (-8.2 ps at SS) from the input ``intg_wb_data[6]`` to
  ``exp_pkt_flit1[6]_reg``, -8.1 ps from ``intg_wb_data[1]`` and -2.6 ps from ``intg_wb_data[2]``, to the same
  port register bits. At global route, after hold repair, hold had +7.4 ps at FF.

The hold path at FF (``route_hold_fast.rpt``): the input's budget starts at the clock of its reference
register, ``u_gather.u_assembly.gen_entry[3].meta[0]_reg``, at 280.2 ps, and the data reach the D pin 62.0 ps
later through the port buffer and one ``AO21x1``. The endpoint ``exp_pkt_flit1[6]_reg`` sits behind the rehome
job's clock gate (``u_rehome.u_job_gate``), whose branch clocks it at 337.8 ps, 57.6 ps after the reference, so
with 10 ps of uncertainty and 5.1 ps of hold time the path is 10.7 ps short. The route stage's hold repair, which
judged it with the global routes, left no hold buffer on it. S5 missed on the same path by 12.5 ps at FF in
sign-off.

What F5 shows
-------------

- The final revision meets setup after one detailed route with the route stage's margins; the 20 ps setup
  margin covered the 13.7 ps that the extracted wires took.
- The hold miss at the port registers behind the rehome job's gate is not a matter of the global routes'
  margin: with a 7.4 ps margin at global route it came out -10.7 ps. The ECO stage repairs hold on the
  extracted layout, which on S5's final revision reached +8.0 ps at FF as an estimate (record E2); that needs
  its detailed route of the whole die, about 1 h 55 min on this machine, and was not started, since it could
  not end within the session.
- F5's build folder holds the routed database. If it is still there, ``make signoff-revision REVISION=final
  THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` in a clone with the flow files of ``01c90e4`` goes on at
  the ECO stage and then runs the final revision's sign-off and own checks.
