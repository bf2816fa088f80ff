R0: first detailed route, on the C2 tree
========================================

Run R0 took the clock tree of record C2 (placement P2, RTL of commit ``42f52a3``, no setup repair after the
tree) through ``flow/route.tcl`` with the setup gate lifted, only to learn what detailed routing and the
finish stage would meet. Its timing was never meant to close.

Global routing passed with the layer adjustments of record C1 and no overflow. Hold repair at global route
then left +29.2 ps at SS and +13.8 ps at FF. ::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              724979        231584           31.94%             0 /  0 /  0
  M3             1162586        422567           36.35%             0 /  0 /  0
  M4             1184918        265648           22.42%             0 /  0 /  0
  M5             1478595        230244           15.57%             0 /  0 /  0
  M6             1438752        236589           16.44%             0 /  0 /  0
  M7             1419479         18609            1.31%             0 /  0 /  0

Detailed routing stopped in pin access, on all 411 east and west pins::

  [ERROR DRT-0074] No access point for PIN/scan_out\[8\].
  [ERROR DRT-0074] No access point for PIN/test_mode.

The floorplan drew every pin 0.024 um wide and 0.192 um high. That suits the north and south pins on M5,
which runs vertically, but on M4, which runs horizontally, each east or west pin stood across four tracks and
overlapped its neighbours. Commit ``e11dcc7`` draws the east and west pins 0.192 by 0.024 um.

We reshaped the pins of the routed database in a scratch script and started detailed routing again from the
global routes, with 8 threads. Its first pass took 49.5 minutes and 30.7 GB and left 20,832 violations,
most of them on M2 (5,493 end-of-line keep-out, 3,744 recheck and 1,340 shorts). The first repair pass had
brought them to 15,027 halfway through when the run was stopped to give its memory to the full pass (run S1).

============================ ==================
Point                        R0
============================ ==================
setup SS at global route     -229.1 ps
hold SS / FF after repair    +29.2 / +13.8 ps
overflow                     0
violations after pass 0      20,832
violations, pass 1, halfway  15,027
============================ ==================

The finish stage ran on the global-route database of this run as well (fill, DEF, netlist, abstract, GDS and
picture in about two minutes), and sign-off's placement, grid and macro checks passed on it. Not run: the rest
of detailed routing, extraction and timing from the routes.
