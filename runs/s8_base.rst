S8: the base revision with the scan enable tree restored and the SRAM clock branches trimmed in the ECO stage
=============================================================================================================

Run S7 gave SIGNOFF PASS for the base, and two own checks failed on its final database: the scan enable tree
(147 SE pins five and six buffers from ``scan_en``) and clock arrival (SRAM clocks 37.7 to 89.4 ps ahead of
their registers at SS and 22.8 to 53.6 ps at FF, against 25 to 75 ps). Commit ``272ec3e`` mends both in the
ECO stage, on the extracted routed database, and takes the route stage back to S7's script (see the commit
message and "The change" below). S8 is the base's pass with that flow.

S7's build folder was gone when S8 began, on a machine that ran the same stages about 2.3 times as fast as
S7's. S8 ran in a clean clone of ``272ec3e`` beside the project's checkout, as ``make cts THREADS=8`` for the
base and ``make final-design`` and ``make cts REVISION=final THREADS=8`` for the final revision, then ``make
signoff-revision THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` for the base. The final revision was built
to its tree stage only.

The change
----------

- ``restore_scan_enable_tree`` (``flow/scan_enable_hold.tcl``) takes out, in odb, every buffer of the scan
  enable tree that is neither the port buffer nor one that ``place.tcl`` put in, after the ECO stage's
  incremental global route has begun (``remove_buffers`` stopped there with GRT-0703 on S7's database).
- ``choose_sram_clocks`` (``flow/sram_clock_trim.tcl``) gives new masters to the tap buffer and the macro
  buffer of each SRAM branch that has less than 8 ps to either edge of the 25 to 75 ps window at either
  corner, tried one buffer at a time on the extracted wires of the ECO stage's input: tap masters BUFx2 to
  BUFx12f, macro masters BUFx4 to BUFx16f, each in R, L and SL. A trial is refused when the clock pin's slew
  passes 60 ps at SS, the macro buffer's input slew passes 60 ps or what it had, or the SRAM's read paths'
  setup slack, taken as the input's less the clock's change at SS, falls below 10 ps or what it had.
  The masters are put in after the useful skew.
- The route stage's hold of the tree out of design repair (commit ``01c90e4``) is taken back, so that the
  route stage's script is S7's.

Stage times
-----------

::

  stage              base                                   final revision (to the tree stage)
  synth              106 s (S7: 245 s)                      not read
  floorplan, pdn     11 s, 87 s                             -
  place              816 s (S7: 1,659 s)                    about 10 min
  cts_tree           418 s                                  -
  cts_setup          362 s                                  -
  cts_hold           286 s                                  -
  route              4,333 s: repair with the global        not run
                     routes 1,396 s, detailed route
                     46 min 53 s (37.2 GB peak)
  eco_extract        27 s
  eco                4,469 s: repair and incremental
                     global route 1,772 s, detailed
                     route 43 min 4 s (38.5 GB peak)
  finish             56 s

Placement, the tree stage and the route stage repeated S7's figures to the digit: -15.8 ps with 72,203 cells
after placement, -28.9 ps with hold +19.1 / +5.1 ps after the tree stage, and after the route stage's
detailed route, extracted::

  after detailed route       setup slow   -25.3 fast   212.8  hold slow    15.0 fast     1.4  tns     -34.3  4325 s

The ECO stage
-------------

Its summary (``eco_summary.rpt``), time from the session's start::

  input, extracted           setup slow   -25.3 fast   212.8  hold slow    15.0 fast     1.4  tns     -34.3    70 s
  input routing              0 markers, 0 antenna violations
  input electrical           0 slew and 0 capacitance violations
  input clocks and scan      6 buffers in the scan enable tree that are not its own, 15 SRAM clock branches within 8.0 ps of the 25 to 75 ps window
  SRAM clock masters         25 buffers to change, see eco_sram_clock.rpt
  scan enable tree           6 buffers removed: wire21799 load_slew21797 load_slew21796 load_slew21801 load_slew21800 load_slew21798
  after useful skew          10 registers clocked later by 13 buffers, see eco_skew.rpt
  after useful skew          setup slow    -5.6 fast   212.8  hold slow   -21.5 fast   -17.9  tns      -5.6   944 s
  SRAM clock branches        15 of 20 with new buffer masters, see eco_sram_clock.rpt; advance 51.8 to 67.4 ps at SS, 30.4 to 44.6 ps at FF
  after SRAM clock trim      setup slow    -5.2 fast   212.8  hold slow   -21.5 fast   -17.9  tns      -5.2  1706 s
  after electrical repair    setup slow    -5.2 fast   212.8  hold slow   -21.5 fast   -17.9  tns      -5.2  1726 s
  after setup repair         setup slow    14.3 fast   212.8  hold slow   -21.5 fast   -17.9  tns       0.0  1748 s
  after hold repair          setup slow    14.3 fast   212.8  hold slow    14.9 fast     8.0  tns       0.0  1767 s
  changes                    42 cells added, 26 resized, 6 removed, 0 moved by placement, 125 nets to route
  after global route         setup slow    14.3 fast   212.8  hold slow    14.9 fast     8.0  tns       0.0  1772 s
  after detailed route       0 markers, 0 antenna violations
  after ECO, extracted       setup slow    14.4 fast   215.5  hold slow    16.3 fast     7.2  tns       0.0  4461 s

The useful skew repeated S7's (the same ten registers and 13 buffers). Choosing the masters took about 14
minutes of the stage and putting them in, with the range line, about 13 (944 to 1,706 s): each trial costs a timing update of the whole die (``sta::worst_slack_cmd`` in
``arrival_pair``). A probe on S8's tree database with placement estimates timed one trial at 0.14 to 0.2 s for
the first SRAM and 3.9 to 4.9 s for the next ones; ``sta::vertex_worst_arrival_path`` in its place cost 1 to
3 ms but returned the arrivals of the trial before, so it does not update them and was not taken. Why the first SRAM's trials are
fast and the later ones slow was not found.

The SRAM clock branches
-----------------------

The choice (``eco_sram_clock.rpt``, advance in ps ahead of the registers at SS / FF, estimated on the input's
wires) against the own check on the final database (extracted, ``check_clock_arrival.tcl``)::

  SRAM                 input         masters (tap, macro)     chosen        final, extracted
  directory 0          72.8 / 48.9   BUFx4_R,  BUFx6f_L       51.3 / 42.3   50.6 / 41.6
  directory 1          70.5 / 46.1   BUFx2_R,  BUFx12f_L      57.7 / 43.5   57.4 / 43.3
  directory 2          61.7 / 41.7   unchanged                              61.1 / 41.4
  directory 3          56.2 / 36.0   unchanged                              55.5 / 35.6
  position 0           54.6 / 23.1   BUFx3_SL, BUFx6f_SL      67.2 / 30.2   69.0 / 30.9
  position 1           69.7 / 43.5   BUFx5_R,  BUFx6f_L       58.2 / 42.0   57.1 / 41.3
  position 2           48.8 / 24.8   BUFx6f_L, BUFx6f_SL      64.9 / 33.6   64.3 / 33.1
  position 3           47.6 / 26.7   BUFx6f_R, BUFx6f_SL      60.2 / 34.9   56.1 / 30.0
  position 4           72.4 / 39.0   BUFx4_R,  BUFx12f_L      63.1 / 36.0   62.3 / 35.4
  position 5           42.4 / 24.2   BUFx6f_L, BUFx12f_L      64.7 / 34.1   65.6 / 34.7
  position 6           68.8 / 40.2   BUFx5_R,  BUFx6f_L       58.3 / 39.4   52.3 / 35.9
  position 7           34.3 / 21.6   BUFx12f_SL, BUFx12f_L    63.1 / 33.1   62.9 / 33.3
  velocity 0           67.6 / 35.9   BUFx5_R,  BUFx6f_L       57.4 / 35.6   24.2 / 8.7   FAIL
  velocity 1           60.1 / 33.8   unchanged                              59.7 / 33.4
  velocity 2           60.4 / 35.6   unchanged                              60.3 / 35.4
  velocity 3           89.0 / 53.5   BUFx2_R,  BUFx6f_R       52.9 / 43.8   53.1 / 43.7
  velocity 4           73.0 / 39.3   BUFx5_R,  BUFx6f_L       62.6 / 38.9   62.6 / 38.9
  velocity 5           86.0 / 50.5   BUFx3_R,  BUFx6f_R       57.6 / 44.4   57.2 / 44.1
  velocity 6           58.6 / 31.7   BUFx4_SL, BUFx12f_L      66.4 / 34.0   65.9 / 33.5
  velocity 7           63.4 / 34.6   unchanged                              62.5 / 33.9

(The input column is the ECO stage's reading on S8's route database; the own check on S7's final database,
after S7's ECO stage, read some banks a few tenths of a picosecond apart.) Nineteen of the twenty branches
come within the window at both corners, where S7 had six outside. Velocity bank 0 came out 33.2 ps later at SS
and 26.9 ps later at FF than chosen, 24.2 / 8.7 ps ahead, and fails. Its branch on the final database is the
chosen one (tap ``sram_clock_tap_12``, a ``BUFx5_ASAP7_75t_R`` at (204.8, 62.4) um on the tree net
``delaynet_0_clk_core``, and the macro buffer ``sram_clock_buffer_12``, a ``BUFx6f_ASAP7_75t_L`` at (256.1,
145.3) um); the tap net spans about 134 um of Manhattan distance. What moved its arrival after the choice was not
traced in this session: the registers' mean arrival, the tap net's route and the tree net's load on the final
database are the things to read. The other fourteen changed branches came out within 6.0 ps of their choice (position 6 at SS).

The own checks
--------------

Read from the make's output (``build/owncheck``), on S8's final database:

- cells (synthesis and final netlists), X propagation (with its self-test), scan flush (with its
  self-test), floorplan: pass;
- scan enable tree: **passes**, every one of the 14,475 SE pins four buffers from ``scan_en`` (256 last
  buffers, 266 buffers below the port), where S7 had 147 at five and six; the tree check's self-test caught
  the deep and the cut-off SE pin;
- clock arrival: **fails** on velocity bank 0 alone (above); the port registers are within 21.9 ps of their
  clock's mean arrival at SS and 13.7 ps at FF (limit 30).

Sign-off
--------

``signoff run signoff/home_buffer.toml -j 12 --record``, beside the own checks, read commit ``272ec3e``:
**SIGNOFF PASS for home_buffer**, 28 passed, none failed (not applicable: frozen, antenna, rebuilt, levels,
faults, record). Its figures (runs/signoff.csv, base rows): setup +14.4 ps and hold +7.9 ps, 63,409 timed
endpoints, cell area 11,292 um2, 811,506 um of wire, 132.29 mW; bench 0.755 terms a cycle at a latency of 9
cycles. The make ended with status 1 because of the clock arrival check alone.

Not done in S8: the layout picture (the README's is S7's), the timing views, the final revision past its
tree stage.
