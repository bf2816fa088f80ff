C3: setup repair after the tree
===============================

Run C3 built the clock tree on the placement of record P3 (RTL of commit ``5df4d2f``) with ``flow/cts.tcl``
as it stood at commit ``8512129``: the tree, then ``repair_timing -setup`` with both corners loaded, then hold
repair. The tree itself came out as in record C2::

  after tree   setup slow -213.9  fast 170.0  hold slow -87.9  fast -69.5  tns -68288.0   301 s
  [INFO RSZ-0094] Found 2023 endpoints with setup violations.
         0* | ... | -213.867 | -28827.4 | -68288.0 | 2023 | u_rehome.u_write_queue.gen_entry\[2\].u_clock_gate.u_icg/ENA

Setup repair then printed nothing more for 25 minutes, and the run was stopped. A stack sample showed it in
``RepairSetup::repairSetup_Legacy`` recomputing arrivals. We then ran the same repair with the slow corner
alone (``flow/cts_setup.tcl``, run CS) on the C2 tree. It printed every ten endpoints, at about 2.5 s an
endpoint::

         0* | ... | -195.049 | -24905.0 | -71117.0 | 1822 | u_rehome.u_write_queue.gen_entry\[2\].u_clock_gate.u_icg/ENA
        10* | ... | -141.056 | -23026.2 | -59716.4 | 1822 | u_rehome.record_pushed_reg/D
        60* | ... | -110.367 | -20964.6 | -48591.7 | 1822 | u_gather.gen_bank\[0\].u_bank.u_sram.u_macro/addr_in[4]

At that rate a pass over every violating endpoint takes over an hour, so run CS was stopped too. The stage now
runs in three sessions: the tree with both corners, setup repair at the slow corner alone on the worst 10% of
the violating endpoints, and hold repair with both corners. The slow corner is the only one at which setup
fails (the fast corner had +170 ps after the tree).

The worst endpoint in both runs was the enable of a write queue entry's clock gate. The tree clocks the 50
clock gates of ``clk_core`` as macros, about 300 ps ahead of the registers they feed, so a path into a gate's
enable has that much less time. The write queue's gate enable came from ``wq_pop``, which is decided late
by the bank grant. Commit ``a33170c`` opens the gate whenever an entry may load and leaves ``wq_pop`` to
select the data at the registers.

======================== ============= ============= =============
Point                    C2 tree       C3 tree       CS (C2 tree)
======================== ============= ============= =============
setup SS after the tree  -195.0 ps     -213.9 ps     -195.0 ps
violating endpoints      1,822         2,023         1,822
after 60 endpoints       not run       no line       -110.4 ps
======================== ============= ============= =============

Not run: hold repair and everything after it on C3 and CS.
