F2: the final revision's flow through placement, on the base RTL
=================================================================

The final revision is placed in the base revision's floorplan. Its floorplan stage writes a start DEF from
the base's floorplan database, reads the final netlist into it with ``read_def -floorplan_initialize`` and
inserts the taps with the base's own ``tapcell`` command. The grid, placement and later stages are the base's
scripts in ``build/final``. The forwarding patch does not exist yet, so the final RTL is an unchanged copy of
``rtl/``, and the final revision must then come out exactly as the base.

Run F2 is ``make final-place THREADS=4`` in a worktree of commit ``60c1f8d``. The base stages up to placement
were those of CI's dry run P9 (the same RTL and flow), copied in with their content stamps, so only the final
revision's stages ran: synthesis 159 s, start DEF 2 s, floorplan 18 s, comparison 3 s, grid 135 s and placement
961 s.

The first attempt kept the NETS section in the start DEF. Every comparison of the floorplan passed, but
``read_def`` had connected the pins of the 16 nets that reach a port again in reverse order, and the initial
placement drifted from its first iteration (conjugate gradient residual 0.00056370 against 0.00090094). The
placement then ended 696 cells and 270 um2 away from P9's. With the nets left out of the DEF, the final
revision's placement is the base's to the last instance: a dump of every instance's master, status, place and
orientation, and of every net's name, type and pin count, is the same for both databases. The initial placement of the base's floorplan at
4 threads gives the same residual as P9 did at 8, so the thread count plays no part here.

================================ =============== ===================== ===============
Figure                           P9 (base)       F2, DEF with nets     F2
================================ =============== ===================== ===============
cells placed                     72,344          71,648                72,344
standard-cell area placed        10,896.9 um2    10,626.7 um2          10,896.9 um2
setup WNS / TNS at placement     -0.9 / -1.2 ps  0.0 / 0.0 ps          -0.9 / -1.2 ps
hold WNS at placement            +9.5 ps         +9.5 ps               +9.5 ps
utilization with macros          50.82%          50.37%                50.82%
================================ =============== ===================== ===============

``scripts/compare_floorplan.tcl`` found the two revisions equal after the floorplan stage, after the grid stage
and after placement::

  pass 3 outline values
  pass 1262 pins
  pass pin order of 1262 ports
  pass 20 macros
  pass 8819 taps
  pass 5 blockages
  pass 172211 supply shapes
  compare_floorplan: the floorplans match

``make compare-selftest`` moved ``u_directory.g_bank[0].u_bucket.u_macro`` by 2.16 um in a copy of the placed
database, and the comparison failed on that macro alone. Sign-off's frozen check failed on the same kind of
copy (``fail placement: 1 changes``) and passed on F2's placed database.

With ``-D database=3_place``, ``signoff run signoff/home_buffer_final.toml --only
lock,design,bench,frozen,placement,goals`` passed design, bench, frozen, placement and goals (utilization
50.822%, 26.292% for standard cells over the core less the macros), and the early run on the placed database
passed placement, constrained, exceptions and sdc. The lock check had no lock folder beside the worktree and
said N/A. In a copy of the repository with the locked files beside it, it passed.

The clock tree, routing and finish stages of the final revision were not run, and nothing here says anything
about the forwarding patch, whose utilization and timing are still to be measured.
