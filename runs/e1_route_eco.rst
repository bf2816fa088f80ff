E1: timing ECO on S3's routed database
======================================

Run S3 missed setup at SS by 36.7 ps in the route stage's extracted timing (sign-off read -44.3 ps) on the
paths from the input port ``intg_wb_valid`` into the rehome unit's job register, which the netlist names
``exp_pkt_flit1``. Those paths spend 170 ps in two placement buffers that fan the writeback handshake out to
the register's select logic (``place12548`` with 61 loads, then ``place12547`` with 70 loads and 90 ps of
wire in front of it). Hold was met, +24.1 ps at SS and +4.9 ps at FF. The new ECO stage, ``flow/eco.tcl``
(``make eco``, meant to go between route and finish), repairs such misses on the routed database and routes only what it changed.
Run E1 is that stage on a copy of S3's ``5_route.odb`` in its own folder, at 4 threads.

The stage extracts its input in a session of its own and reads the SPEF at both corners, because extraction
rewrites every wire and drops the router's patches: on the first 6,000 nets of S3's database the 12,849
patch shapes were all gone after ``extract_parasitics``. The repair session then starts the incremental
global route and takes the parasitics of every net that repair touches from it, while every other net keeps
its extracted values. It read the same figures as the route stage (setup -36.7 ps, TNS -733.3 ps), so the
SPEF was in use. Setup repair ran to a 10 ps margin at SS, hold repair to 5 ps at both corners with the
delay cells freed, and detailed placement moved only the new and resized cells, with the rest locked.

The first start crashed in setup repair after eight iterations, with a segmentation fault in the buffer
removal move (``UnbufferMove``, in ``Resizer::stitchTrees``). The stage now skips buffer removal, and the
second start (``openroad flow/eco.tcl`` with ``FLOW_DIR`` on the copy and ``THREADS=4``, reusing the first
start's SPEF) went through repair::

  [INFO RSZ-0094] Found 187 endpoints with setup violations.
  [INFO RSZ-0051] Resized 57 instances: 17 up, 0 up match, 0 down, 40 VT
  [INFO RSZ-0043] Swapped pins on 7 instances.
  [INFO RSZ-0049] Cloned 1 instances.
  [INFO RSZ-0046] Found 1 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1 hold buffers.

The 187 endpoints are those under the 10 ps margin. The one hold endpoint, at 4.9 ps under the 5 ps margin,
is ``u_link.u_export.u_fifo.g_entry[2].word[99]_reg/D``. Detailed placement moved the 50 new and resized
cells by 21.5 um in all (18.0 um at most), and the incremental global route left no overflow. The stage's
summary (``eco_summary.rpt``, time from the session's start)::

  input, extracted           setup slow   -36.7 fast   120.3  hold slow    24.1 fast     4.9  tns    -733.3   117 s
  input routing              0 markers, 0 antenna violations
  after setup repair         setup slow    11.0 fast   176.0  hold slow    24.1 fast     4.9  tns       0.0   250 s
  after hold repair          setup slow    11.0 fast   176.0  hold slow    25.4 fast     9.7  tns       0.0   262 s
  changes                    2 cells added, 48 resized, 0 removed, 0 moved by placement, 0 nets unrouted
  after global route         setup slow    11.0 fast   176.0  hold slow    25.4 fast     9.7  tns       0.0   269 s

"0 nets unrouted" is a miscount of that version: the incremental global route had already removed the wires
of the changed nets, as it does for each net whose routes it updates (a test on one resized cell lost the
wires of its four nets), so the stage found none left to remove. It now counts the nets left without wires.

============================== ================== ==================
Figure                         input (S3)         E1, before routing
============================== ================== ==================
setup SS                       -36.7 ps           +11.0 ps
setup TNS SS                   -733.3 ps          0
setup FF                       +120.3 ps          +176.0 ps
hold SS / FF                   +24.1 / +4.9 ps    +25.4 / +9.7 ps
cells resized / added          --                 48 / 2 (one clone, one hold buffer)
============================== ================== ==================

The figures after repair take the changed nets from global routes and are not extracted. The fast corner's
setup moved with the slow one, since its worst path is the same path from ``intg_wb_valid``.

Detailed routing
----------------

The router ran at 4 threads with every existing wire in place, yet its first pass covered the whole die like
that of a full route: 46 minutes 23 s (3 h of CPU) and a peak of 35.6 GB. S3's full route took 19 minutes
for its first pass at 12 threads and peaked at 38.0 GB. It left 811 markers, most of them spacing on M1 and M2::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6     V6
  CutSpcTbl            0      0      0      0      5      0      4      0      0      1
  EOL                  0      9      0      5      0      4      0      0      0      0
  Metal Spacing      172    304      0      7      0      4      0      0      1      0
  Recheck              0     13      0     10      0      4      0      4      0      0
  Short                0     49      2     63      0     26      1      5      5      0
  eolKeepOut           0     72      0     21      0     20      0      0      0      0

The second pass also walked the whole die, about 4 minutes for each tenth of it, and was at 699 markers
after 40% when it was stopped 74 minutes after its start, with the router at 35 GB and the machine's
available memory at 6 GB, to keep memory for the detailed routing of run S4. No database was written, and the
extracted timing after the ECO, the judgement against the input, the finish stage and sign-off were not
reached. Where the markers lie is not known, since the first start reported
markers only every tenth pass; the stage now writes a report after each pass. M1 spacing on a database where
only 50 cells changed suggests the wires of unchanged neighbours that a wider or moved cell now touches,
which the stage does not remove.

After the routing window, the stage as committed ran through ``make`` up to the incremental global route
(``ECO_STOP=global_route make eco FLOW_DIR=build/s3 THREADS=4``, with the copy's ``5_route.odb`` taken as
made): extraction 39 s, then the repair session 266 s to the stop, with the same figures as above and "160
nets to route". On a copy without the route stage's marker report the stage stopped as it must::

  ERROR: build/s3_nodrc/reports/route_drc.rpt is missing, so the input's routing violations are unknown

Not checked: the stage's result after routing and extraction, its pass through ``make`` to the end, the
rerun after a pin without access (DRT-1231), and the copy when nothing violates. The judgement that rejects
a worse database is shown failing by ``make selftest`` on a result with 0.1 ps less hold at FF and one
marker more than its input.
