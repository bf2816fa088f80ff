P1: first placement at full size
================================

The RTL as of commit ``e6516b1`` (oldest-first grant, ``ASM_DEPTH`` 8) went through ``make place THREADS=8``
with the flow of commit ``214df5c``, before setup repair was part of the placement stage.

Synthesis gave 59,993 cells: 59,973 standard cells, the 20 macros, 14,918 flops and 68 clock gates, with
LVT 26.5%, RVT 58.0% and SLVT 15.5%. The plan expected about 37,500 at synthesis and 49,000 as placed.
The floorplan made a die of 310.824 x 194.940 um (1.594:1) at 49.77% utilization, counting cells, taps and
macros over the core, or 25.54% for standard cells over the core less the macros. Placement and
``repair_design`` left 74,147 cells at 51.16%.

================================ ===========================
Figure                           P1
================================ ===========================
cells at synthesis               59,993
cells after placement            74,147
setup WNS, slow corner           -170.7 ps
setup TNS, slow corner           -24,125 ps
hold, ideal clocks               +8.9 ps
run time                         synth 194 s, place 1,044 s
================================ ===========================

The worst paths all start at ``u_front_end.atom_id`` and end at a directory SRAM address
(``u_directory.g_bank[*].u_bucket.u_macro/addr_in``): about 24 stages of window compare, choice of the
pending entry per bank pair, hash and pair arbitration, across the hub to the directory column.

::

  Startpoint: u_front_end.atom_id[15]_reg
  Endpoint: u_directory.g_bank[2].u_bucket.u_macro
  data arrival time 1025.2, data required time 854.5, slack -170.7 (VIOLATED)

Grouped by unit, the 848 failing endpoints were: bank to port queue 460 (worst -50.3 ps), bank to bank 158
(-59.9 ps), assembly to midpoint 66 (-57.5 ps), front end to directory 53 (-170.7 ps), front end to window
32 (-142.4 ps), and a few tens in the rehome unit (-53.7 ps) and on writeback inputs (-20.1 ps).

Decisions
---------

* The lookup request gets its own register between the window and the directory arbitration, which
  costs one edge of latency out of the two spare ones.
* Setup repair joins the placement stage, so that the figure judged at placement is the one that the
  clock-tree stage starts from.
* ``ASM_DEPTH`` goes to 6, recorded in the throughput record.

Not checked in this run: the fast corner, hold with a built clock tree, shift mode, IR drop.
