P10: a buffer tree of its own for scan_en
=========================================

``scan_en`` drives the SE pins of 14,183 scan flops and 58 clock gates. On P9's placed database it reached
them through 1,121 buffers, with the deepest SE pin 86 buffers from the port, and
``scripts/scan_enable_tree.tcl`` fails on that database::

  deepest   86 buffers, u_rehome.u_stream_out.entry\[734\]_reg/SE
  FAIL 14139 SE pins more than 4 buffers from scan_en (deepest 86, u_rehome.u_stream_out.entry\[734\]_reg/SE)

The chain did not come from the flow's own ``repair_design``, which found only 18 nets to repair. It came from
the design repair inside timing-driven global placement, whose buffers the tool keeps
(``keep resizer changes at: 1``). Sign-off holds ``scan_en`` constant in both modes and the flow times no path
from it, so nothing later in the flow restructures the chain. With the timing exception lifted, the latest SE
pin settles 3,913 ps after the port at SS with placement parasitics.

Fix
---

``flow/place.tcl`` now holds ``scan_en`` out of global placement with ``set_dont_touch`` and builds a tree after
the port buffers. The SE pins are halved across the longer side of their box until each group holds at most 64
pins (256 leaves of 55 or 56 pins), the leaves are halved in the same way into 8 branches of 32, and one root
takes the branches. Each buffer starts at the mean place of its loads, and detailed placement legalizes it. The
port buffer is sized up to ``BUFx12f`` for its 160 um wire to the root. ``repair_design`` left the tree alone
in both runs, so the nets are not marked dont_touch. The placement log reports::

  scan_en tree: 256 leaf buffers (BUFx8_ASAP7_75t_R), 55 to 56 loads each
  scan_en tree: 8 branch buffers (BUFx16f_ASAP7_75t_R), 32 to 32 loads each
  scan_en tree: 1 root buffers (BUFx24_ASAP7_75t_R), 8 to 8 loads each
  scan_en tree: 265 buffers below the port buffer, 4 levels from the port to every SE pin

Run P10 is ``make place THREADS=4`` in a worktree of commit ``acd1d0d`` with this change, on P9's synthesis,
floorplan and grid copied in with their content stamps, so only placement ran (941 s). The committed flow on the
same inputs (also ``make place THREADS=4``) gave P9's summary again, -0.9 ps and 72,344 cells. The first try used leaves of 28
pins on ``BUFx4`` and 64 leaves to a branch. Legalization moved the branch buffer of the east group 11 um off
an SRAM, and 28 leaf inputs on two branch nets ended over the limit (359.6 ps against 320 ps at
``scan_en_leaf_511/A``). Before that, on P9's database, a tree with 16 branches of 32 leaves gave the root's
net 468 ps.

Results
-------

Slack, slew and delay are at SS with placement parasitics and ideal clocks. The delay to the latest SE pin was
timed with the exceptions on ``scan_en`` lifted, in a separate session.

================================== ================== ================== ==================
Figure                             committed flow     first try          P10
================================== ================== ================== ==================
buffers below the port             1,121              522                266
deepest SE pin (buffers)           86                 4                  4
worst slew on the tree             139.9 ps           359.6 ps           285.0 ps (root net)
slew and cap violators             0                  28 (all scan_en)   0
latest SE pin after the port       3,913 ps           705 ps             643 ps
setup WNS / TNS                    -0.9 / -1.2 ps     -2.2 / -2.2 ps     -1.9 / -1.9 ps
hold WNS                           +9.5 ps            +9.7 ps            +9.7 ps
cells placed                       72,344             72,013             71,757
standard-cell area                 10,896.9 um2       10,657.2 um2       10,649.7 um2
================================== ================== ================== ==================

The worst load slew of each level of P10's tree: 232.8 ps on the port buffer's net, 285.0 ps on the root's,
222.1 ps on the branch nets and 220.1 ps at the SE pins. The worst setup path moved from an SRAM input
(``u_gather.gen_bank[4].u_bank.u_sram.u_macro``) to the midpoint filter
(``u_gather.u_midpoint.centre_offset[0][22]_reg``), since global placement no longer sees the chain's buffers.

The check passes on P10's database and fails on a copy of it with one SE pin moved behind five buffers and
another cut off, which ``make selftest`` runs. The tree stage, routing and sign-off were not run on P10, so it
is not known whether the repair after global routing leaves the tree alone and the final database keeps every
SE pin within four buffers. The root's net has the least margin, 35 ps at placement.
