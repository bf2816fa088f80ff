C2: clock tree on the lookup-register placement
===============================================

``flow/cts.tcl`` ran on the placement of record P2 (RTL of commit ``42f52a3``) with the reset input delays
counted from the clock edge. Both corners were loaded, and hold was repaired with a 15 ps margin.
Setup repair after the tree is not part of the stage yet, so the setup figures are those of the tree alone.

========================= =========== =========== =========== =========== ============
Point                     setup SS    setup FF    hold SS     hold FF     TNS
========================= =========== =========== =========== =========== ============
after the tree            -210.8 ps   +170.9 ps   -109.5 ps   -83.6 ps    -50.7 ns
after hold repair         -210.8 ps   +170.9 ps   +15.3 ps    -17.7 ps    -51.2 ns
after detailed placement  -195.0 ps   +167.0 ps   +14.6 ps    -19.3 ps    -61.8 ns
========================= =========== =========== =========== =========== ============

The reset ports no longer lead: their paths into the synchronizers now have +296.7 ps. Hold repair added
10,019 buffers and none at an SRAM input, against 6 in record C1: the SRAM clock branches came 62 to 85 ps
ahead of their registers in the directory column. The clock-gated branches of the assembly buffer sat about
50 ps before the free ``clk_core`` registers (mean 508 ps).

The worst setup paths after the tree::

  -195.0  u_gather.gen_port[3].u_queue.head_valid_reg -> u_rehome.u_write_queue.gen_entry[2].u_clock_gate.u_icg
  -172.0  so_read_slot[3]_reg -> u_rehome.gen_velocity[3].u_sram.u_macro
  -140.7  u_gather.gen_bank[0].u_bank.request_row[14]_reg -> u_gather.gen_bank[0].u_bank.u_sram.u_macro

The first is the write-queue pop into a clock gate's enable, which must settle half a cycle early. The SRAM
address paths lose what the early SRAM clock gives the read paths. Both want setup repair after the tree and
a smaller advance where the address path is the tighter one, which is the next work on this stage.

Not run: setup repair after the tree, routing, extraction, GDS.
