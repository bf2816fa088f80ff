S14: both revisions of the current sources, with the insert's four walks
=========================================================================

The directory insert makes up to four walks before it takes a stash entry (commit ``208fbe1``), so both
revisions are built again from synthesis. The build folder of S12 and S13 survived, on the same kind of
machine (15 cores, 47 GB), and every stage ran again by its stamps::

  make cts THREADS=10 && make finish THREADS=12 ROUTE_GATE=0   # the base
  make final-cts THREADS=4                                     # the final revision, beside it

Stage times, base: synth 190 s, floorplan 21 s, pdn 182 s, place 1,688 s, tree stage 835 + 585 + 439 s.
Final: synth 175 s, floorplan 18 s, pdn 156 s, place 1,383 s, tree stage 898 + 345 + 480 s.

The walks cost little logic: 60,409 cells at synthesis for the base (S12: 59,940) and 62,741 for the final
revision, 13.7% and 13.9% SLVT. A synthesis of the current RTL into a scratch folder gave the base's netlist
byte for byte, so yosys is repeatable here, and a change of ``design.json`` that leaves the RTL alone costs a
new synthesis and no new layout.

After the tree stage (``cts_summary.rpt``, parasitics estimated from placement)::

  base   after placement   setup slow   -16.6 fast   171.8  hold slow    18.7 fast     6.0  tns     -78.4
  final  after placement   setup slow     6.8 fast   177.5  hold slow    18.6 fast     6.0  tns       0.0

S12 gave -24.0 and -4.3 ps of setup at the same point.
