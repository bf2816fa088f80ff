H1: hold repair in two rounds
=============================

Run S3's hold repair after the tree added 5,271 buffers. Before the repair, 5,157 endpoints had less than the
15 ps margin at some corner: 4,126 scan inputs, 874 data pins and the rest SRAM inputs. Of the 4,126 shift
connections, 3,294 join two flops under one leaf buffer, which ``flow/scan_restitch.tcl`` now makes the
common case (12,616 of 14,183 connections in S3). Such a connection has no skew and about 17 ps of hold slack
at FF with no buffer (record C4), so it needs a buffer only because of the margin, which covers the
difference between placement estimates and extracted wires on paths that the estimate can get wrong.

``flow/hold_repair.tcl`` now repairs hold in two rounds, at the tree stage and at global route: first every
path but the shift connections under one leaf, with the 15 ps margin, and then every path with a 5 ps margin.
Run H1 is the hold phase of ``flow/cts.tcl`` (4 threads) on S3's database after setup repair
(``4_2_cts_setup.odb``), against S3's own hold phase on the same database:

============================== ================== ==================
Figure                         S3                 H1
============================== ================== ==================
endpoints under the margin     5,157              1,863 (first round)
hold buffers                   5,271              1,991 (none in the second round)
hold after repair, SS / FF     +15.0 / +15.0 ps   +15.0 / +6.5 ps
setup after detailed placement -12.6 ps           -12.6 ps
============================== ================== ==================

The second round found no path under 5 ps. The worst hold at FF after the repair, +6.5 ps in the placement
estimate, is on a shift connection under one leaf. S3 lost 10 ps of hold at FF from the estimate at global
route to extraction (+15.0 to +4.9), mostly on paths with long wires; whether the short shift connections keep
their estimate has not been checked, and H1 has not been routed. The first try removed nothing, since the pin
names given to ``set_false_path`` had their brackets escaped twice and matched no pin, and a second stopped at
``reset_path``, which this OpenROAD does not have (its command is ``unset_path_exceptions``).
