C1: first clock tree and global route
=====================================

The clock-tree and routing stages (commit of ``flow/cts.tcl`` and ``flow/route.tcl``) ran on the placement of
the RTL at commit ``e6516b1``, before the lookup request register, so their slack describes the flow more than
the current RTL. Both corners were loaded: SS and FF for LVT, RVT and SLVT with the fakeram view.

The SRAM clock pins were taken off the tree builder's macro tree and each got its own buffer on the register
tree, aimed 50 ps ahead of the registers that drive it (finding R12). The tree used M5 wire estimates and LVT
buffers, and hold was repaired with a 15 ps margin.

======================================= =========== =========== =========== =========== ============
Point                                   setup SS    setup FF    hold SS     hold FF     TNS
======================================= =========== =========== =========== =========== ============
after the tree                          -267.0 ps   +4.3 ps     -128.5 ps   -82.6 ps    -62.1 ns
after hold repair                       -267.0 ps   +4.3 ps     -38.6 ps    -39.1 ps    -60.2 ns
after detailed placement                -274.8 ps   +0.4 ps     -23.8 ps    -32.9 ps    -66.9 ns
after global route                      -276.0 ps   +27.8 ps    -23.5 ps    -35.4 ps    -118.5 ns
======================================= =========== =========== =========== =========== ============

Hold repair added 10,412 buffers (3.4% of the area), most of them on scan inputs between gated and free
branches. Only 6 went to SRAM inputs, on 6 of the 1,992, so the SRAM clock branch did what R12 asked of it.
The SRAMs came 31 to 70 ps ahead of their registers in the directory column, 36 to 85 ps in the position
columns, and 68 to 123 ps in the velocity columns, where the only tree nets within reach are early ones.
Gated branches sat from -79 to +34 ps around the free registers' mean arrival of 499 ps.

The worst setup path was the reset port into the synchronizers, -275 ps: after the tree, the reset's input
delay counted from the registers' mean arrival, about 490 ps, and ``set_max_delay -ignore_clock_latency`` still
counts that latency on the data side. The reset input delays now count from the clock edge. The next paths
were directory SRAM addresses, -239 ps, because the SRAM clock advance takes from the address paths what it
gives the read paths.

Global route overflowed on 81 tiles with the platform's uniform adjustment of 0.25, 73 of them in one row at
y 89.5 um from x 45 to 145 um, the mid-height gap where it crosses the keep-out, on M4 and M6. Adjustments of
0.45, 0.35, 0.15, 0.15, 0.1 and 0.1 on M2 to M7 gave no overflow after three extra iterations, with layer use
M2 32.8%, M3 36.4%, M4 22.8%, M5 16.3%, M6 17.7%, M7 1.8%.

Detailed routing was not started, because setup was far from the -46.9 ps that the routing stage requires.
Not run: setup repair after the tree (with both corners loaded it stayed on the reset endpoint for over six
minutes, twice), repair after global route, detailed routing, antennas, extraction, DRC, GDS.
