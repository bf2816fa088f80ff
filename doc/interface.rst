Home buffer interface
=====================

The home buffer has four valid/ready streams on ``clk_core`` and two credit-based links on ``clk_net``.
This page gives every port, packet, register and ordering rule that a user or a testbench can observe.
Field widths and codes are also in ``rtl/hb_pkg.sv``.

Clocks and resets
-----------------

========== ======== ========================================================================
Port       Edge     Use
========== ======== ========================================================================
clk_core   west     Core clock, 0.9375 ns (1.067 GHz). Everything but the link side.
rst_core_n west     Core reset, active low. Asserted asynchronously, released in step with
                    ``clk_core`` by the block's own synchronizer.
clk_net    south    Network clock, 0.8 ns (1.25 GHz), asynchronous to ``clk_core``.
                    The ``clk_core`` period must stay below 1.5 times the ``clk_net`` period,
                    which the network reset of the link side relies on.
rst_net_n  south    Network reset, active low, handled like ``rst_core_n`` on ``clk_net``.
========== ======== ========================================================================

A transfer is a cycle in which valid and ready are both high at the rising clock edge.
Valid must stay high and the data stable until the transfer, and valid must not wait for ready.
Data is undefined while its valid is low.
Every output of the streams and links comes straight from a register, ``exp_valid``, ``exp_data`` and
``imp_credit`` included, except two spare bits of ``intg_out_data`` that are tied low.

Term input
----------

=========== ===== ========= ===========================================================
Port        Dir   Width     Meaning
=========== ===== ========= ===========================================================
term_valid  in    1         A term is offered
term_ready  out   1         The block accepts the term
term_data   in    128       The term descriptor below
=========== ===== ========= ===========================================================

============= ========= ===================================================================
Bits          Field     Meaning
============= ========= ===================================================================
21:0          id0       ID of atom 0 (the reference atom of the midpoint)
43:22         id1       ID of atom 1
65:44         id2       ID of atom 2
87:66         id3       ID of atom 3
117:88        term_id   Term ID, returned with the tuple
125:118       type      Term type, returned with the tuple
127:126       count     Number of atoms minus one (1 to 3 for two to four atoms),
                        or 0 for the end-of-list marker
============= ========= ===================================================================

IDs beyond the count are ignored.
A count of 0 marks the end of the step's term list.
The marker is transferred with the usual handshake and its other fields are ignored.
It gives no tuple and is not counted in ``terms_accepted``.
``term_ready`` is low in a core reset after its void edge (see Resets) and during the reset
sweep that follows, from the acceptance of the marker to the end of the step that follows it, and whenever
the front end is full.

Tuple output
------------

=========== ===== ========= ===========================================================
Port        Dir   Width     Meaning
=========== ===== ========= ===========================================================
tuple_valid out   1         A tuple is offered
tuple_ready in    1         The bonded-force pipeline accepts it
tuple_data  out   456       The tuple below
=========== ===== ========= ===========================================================

================ ============ =============================================================
Bits             Field        Meaning
================ ============ =============================================================
104k+95:104k     position k   x in bits 31:0, y in 63:32, z in 95:64 of the atom's 96 bits
104k+103:104k+96 type k       Atom type of atom k
445:416          term_id      As accepted
453:446          type         As accepted
455:454          count        As accepted
================ ============ =============================================================

Atom fields beyond the count are zero.
Every accepted term gives exactly one tuple or none.
It gives none when an ID is unknown to the directory or fails the ID check at its bank
(counted in ``terms_failed``), or when the midpoint lies outside the home box (counted in ``terms_filtered``).
Tuples may leave in another order than their terms arrived, because the assembly buffer lets terms finish
out of order, so a user must match tuples to terms by ``term_id``.

Positions are 32-bit periodic fixed point on each axis, so every coordinate wraps modulo 2^32.

Midpoint rule
~~~~~~~~~~~~~

For each axis, with ``x_i`` the coordinate of atom ``i`` and ``n`` atoms:

- ``d_i = (x_i - x_0) mod 2^32``, read as a signed 32-bit number, is the minimum image of atom ``i`` from atom 0;
- ``low = min(d_0 .. d_n-1)`` and ``high = max(d_0 .. d_n-1)``, where ``d_0 = 0``;
- the centre is ``c = (x_0 + floor((low + high) / 2)) mod 2^32``, with the sum taken in 33 bits;
- the axis passes when ``(c - box_lo) mod 2^32 <= box_size_m1``, compared unsigned.

The term is kept when all three axes pass.
The lower bound is inclusive and the upper bound ``box_lo + box_size_m1 + 1`` exclusive.
A box that wraps around zero needs nothing special, and ``box_size_m1 = 2^32 - 1`` spans the whole axis.

Example: ``x_0 = 0xFFFF_FFF0``, ``x_1 = 0x0000_0010``.
Then ``d_1 = 0x20``, ``low = 0``, ``high = 0x20`` and ``c = 0x0000_0000``.
With ``box_lo = 0`` and ``box_size_m1 = 0xFF`` the term is kept, and with ``box_lo = 0x100`` it is not.

Integrator ports
----------------

============== ===== ====== ===============================================================
Port           Dir   Width  Meaning
============== ===== ====== ===============================================================
intg_out_valid out   1      Stream-out record offered
intg_out_ready in    1      The integrator accepts it
intg_out_data  out   192    Record, below
intg_wb_valid  in    1      Writeback record offered
intg_wb_ready  out   1      The block accepts it
intg_wb_data   in    192    Record, below
============== ===== ====== ===============================================================

============= ========== ================================================================
Bits          Field      Meaning
============= ========== ================================================================
95:0          position   x, y, z, 32 bits each
159:96        velocity   x in 20:0, y in 41:21, z in 62:42 of the 64 bits, bit 63 spare
181:160       id         Atom ID
189:182       type       Atom type
191:190       flags      Stream-out: bit 0 marks the last record of the step. Writeback: ignored
============= ========== ================================================================

During a step, stream-out sends one record for every resident atom whose position lies in the home box,
in an order that is free. A node with no home atom sends no record in that step.
The integrator must write back every streamed atom exactly once in the same step, in any order,
and may start before stream-out ends.
It must take every record of a step even while its writebacks wait, so ``intg_out_ready`` must not wait for
``intg_wb_ready``. A writeback that exports an atom can wait for an export credit, which can wait for a
neighbour that is itself still streaming out, so an integrator that holds its records back could deadlock
two nodes.
A writeback whose new position lies in the home box updates the atom's position, velocity and type.
A writeback whose new position lies outside it exports the atom on the export link and also writes the new
position, velocity and type into the atom's slot.
The slot and the directory entry stay, so the atom remains resident as a halo copy and a term that names it
still finds it. The next step's stream-out skips the copy, because its position lies outside the box.
Only an imported DELETE frees a slot.
A writeback of an ID that is not resident is dropped, but it still counts towards the end of the step.
The integrator must not write back an atom that was not streamed in the step, because every writeback
counts towards its end.
``intg_wb_ready`` is low in a core reset after its void edge (see Resets) and during the reset sweep,
and may be low at any other time for back-pressure.

Links
-----

============ ===== ====== =================================================================
Port         Dir   Width  Meaning
============ ===== ====== =================================================================
imp_valid    in    1      An import flit is present in this ``clk_net`` cycle
imp_data     in    128    Import flit
imp_credit   out   1      One import buffer freed, one pulse per flit
exp_valid    out   1      An export flit is present in this ``clk_net`` cycle
exp_data     out   128    Export flit
exp_credit   in    1      One export buffer freed at the network interface, one pulse per flit
============ ===== ====== =================================================================

Both links are credit-based with one flit per valid cycle.
After ``rst_net_n`` the network interface holds 8 import credits, and the block holds 4 export credits.
The block's own synchronizer releases the link some edges after the pin, so the network interface must send
no flit before the eighth ``clk_net`` edge after ``rst_net_n`` rises. A flit sent earlier is lost.
A flit uses one credit, and each pulse of ``imp_credit`` or ``exp_credit`` returns one.
A flit sent on ``imp_valid`` without a credit is lost.

Packets
~~~~~~~

The opcode is in bits 127:124 of the first flit.
An ATOM packet takes two flits, and every other packet takes one.

=========== ====== ===========================================================================
Packet      Code   First flit fields
=========== ====== ===========================================================================
STEP        1      none
END         2      none
ATOM        3      type 123:116, id 115:94, velocity 63:0. Second flit: position 95:0
DELETE      4      id 21:0
CFG_WRITE   5      address 39:32, data 31:0
CFG_READ    6      address 39:32
CFG_DATA    7      address 39:32, data 31:0 (export only, the answer to a CFG_READ)
DONE        8      none (export only, one in each step)
=========== ====== ===========================================================================

Unused bits are zero on export and ignored on import.
A packet with another code on the import link, DONE included, takes one flit and is ignored.

Import packets:

- ATOM writes an atom. If its ID is resident, the position and velocity are overwritten (a halo update),
  whatever the position, and no second slot or directory entry is taken.
  Otherwise it takes a free slot and a directory entry (an arrival). If four walks of the directory's insert
  find no free entry and the stash is full, or no slot is free, the arrival is dropped, counted in ``arrivals_dropped``
  and flagged in bit 0 of ``status``, and the link keeps moving.
- DELETE removes a resident atom and frees its slot, and it is the only packet that does.
  A DELETE of an ID that is not resident does nothing.
- STEP starts a step together with the term list's marker, and END ends the step's import packets.
- CFG_WRITE writes a register, and CFG_READ is answered by one CFG_DATA packet on the export link.

Export packets are ATOM (the format of the import packet, for an atom that left the home box), DONE and
CFG_DATA. They leave in the order in which the block produces them.
The block sends exactly one DONE in each step, once stream-out has ended and every streamed atom has been
written back, and after the ATOM exports of those writebacks, so DONE follows the step's last ATOM export.
A step with no home atom also sends one DONE.

Steps
-----

A step runs as follows:

1. The step starts once a STEP packet has been received and the term list's marker has been accepted,
   in either order. Until the marker comes, terms are accepted as usual, also after STEP.
   From the marker on, ``term_ready`` stays low until the step ends.
2. Once every accepted term has had all its position reads granted, stream-out sends the home atoms.
3. Once stream-out has read every slot, the import packets that follow STEP are processed,
   while writebacks go on. Until then they wait, from the moment STEP is received.
4. Once every streamed atom has been written back and the ATOM exports of those writebacks have been
   queued, the block sends DONE.
5. The step ends when END has been processed, every streamed atom has been written back,
   every directory update of the step has completed, all the resulting position writes are queued
   and DONE has been queued.
   ``term_ready`` can then rise, and a term accepted in its first cycle finds every atom of the new step.

Every node therefore judges its whole term list on one step's positions, and a term never mixes positions
of two steps.
Between steps, ATOM, DELETE and configuration packets are processed at once, also while gathers run,
unless a received STEP still waits for the marker.
The time from a packet's last flit to its effect is free: it grows with the packets ahead of it and with the
moves of a directory insert, and a CFG_DATA answer also waits for an export credit.

The term-list streamer must end every step's list with one marker.
The network interface must send nothing of a step's updates ahead of its STEP packet.
It must send END to a node only after it has received DONE from every neighbour and has forwarded to that
node every atom that came ahead of those DONE packets, so that END never overtakes the step's last arrivals.
A STEP received after the step's END belongs to the next step and waits, with the packets behind it, until the
step ends. A STEP received earlier in a step, or an END received outside one, has no effect.

Registers
---------

All registers are 32 bits wide and are reached through CFG_WRITE and CFG_READ.
A read of an address that is not listed returns 0, and a write to it, or to a read-only register, has no effect.
A CFG_READ sees the effect of every import packet ahead of it on the link.
Counters wrap at 2^32. A core reset sets every register to its reset value.

======= ================= ====== ============ ============================================================
Address Name              Access Reset        Meaning
======= ================= ====== ============ ============================================================
0x00    box_lo_x          RW     0            Lower bound of the home box, x
0x01    box_lo_y          RW     0            Lower bound, y
0x02    box_lo_z          RW     0            Lower bound, z
0x03    box_size_m1_x     RW     0xFFFFFFFF   Box size minus one, x
0x04    box_size_m1_y     RW     0xFFFFFFFF   Box size minus one, y
0x05    box_size_m1_z     RW     0xFFFFFFFF   Box size minus one, z
0x08    status            RW1C   0            Bit 0: an arrival was dropped (sticky, write 1 to clear).
                                              Bit 1: a step is active, from its start to its end
                                              (read only)
0x10    terms_accepted    RO     0            Terms accepted at the term input
0x11    tuples_sent       RO     0            Tuples sent
0x12    terms_filtered    RO     0            Terms whose midpoint lies outside the home box
0x13    terms_failed      RO     0            Terms with an unknown ID or a failed ID check
0x14    arrivals_dropped  RO     0            ATOM packets dropped for want of a directory entry or slot
0x15    atoms_exported    RO     0            ATOM packets queued for the export link, including any that a
                                              network reset then drops
0x16    atoms_resident    RO     0            Atoms now resident, halo copies included
0x17    steps             RO     0            Steps started (STEP and marker both in)
======= ================= ====== ============ ============================================================

A box write takes effect within four cycles of the CFG_WRITE being processed.
Terms that are in the filter at that time may be judged against either box.
The network interface must write the box between steps, because the home decisions of stream-out
and writeback are undefined for a step in which the box changes.

Resets
------

A core reset alone (``rst_core_n`` low, ``rst_net_n`` high):

- clears the directory, the reuse window, the write queue, the assembly buffer, the registers and the step state
  (a received STEP and a received marker included), and frees every slot.
  After release, a 256-cycle sweep clears every position and directory word,
  and ``term_ready`` and ``intg_wb_ready`` stay low until it ends.
- lowers ``term_ready``, ``tuple_valid``, ``intg_out_valid`` and ``intg_wb_ready`` at the void edge, the second
  ``clk_core`` edge after ``rst_core_n`` falls: the block samples the asserted pin at the first edge after it
  falls and its registers act on it at the next. At that edge they still show their values
  from before the reset, so a transfer can happen there, and such a transfer is void. The block drops a term or
  writeback that it takes at that edge, and the user must drop a tuple or record that it takes there.
  An end-of-list marker taken at that edge is lost like any term or marker accepted before the reset.
  The four outputs are low after that edge.
- keeps the links framed. The import side keeps accepting flits, discards them in whole packets and
  returns a credit for each. It discards a packet whose first flit it takes from the import FIFO while it sees
  the reset, through a synchronizer of its own, even if the last flit comes after the reset ends. It takes
  one flit a cycle, so a packet queued behind others can reach it after the reset.
  With ``rst_core_n`` held low for at least 7 ``clk_core`` cycles, a packet whose first flit arrives while the
  pin is low and at least 9 cycles before it rises is discarded. A packet whose first flit arrives 4 cycles or
  more after the pin rises is processed once the sweep has ended. A packet in between can be either.
- lets the export side finish a packet that it has started, and then send nothing until the core leaves reset.

A user knows the void edge only if it sees the reset at the same edge as the block.
Every block that exchanges transfers with the core ports must therefore share ``rst_core_n`` with the home
buffer and assert it from a ``clk_core`` register, within the 375 ps from the clock edge to the pin that the
block's constraints allow. The pin is then sampled at the next edge, and the void edge is the edge after that:
the second edge after the one that drove the pin.
That register must be clocked no earlier than the mean ``clk_core`` arrival at the block's registers, from which
the port budgets count ("Integration notes", section Port timing). A pin that falls earlier can be sampled at the
edge that drove it, and the block then acts an edge before the void edge.
Where one side sees the reset an edge later than the other, a transfer can be void on one side only.

A network reset alone (``rst_net_n`` low, ``rst_core_n`` high):

- clears the credit counters, both link FIFOs and any half-received or half-sent packet,
  so flits in the block's link buffers are lost. After release the network interface again holds 8 import credits
  and the block 4 export credits.
- holds ``exp_valid`` and ``imp_credit`` low until release.
- keeps the core running. Export packets that the core produces meanwhile wait in the core until the link leaves reset.

Where requests meet
-------------------

=========================================== ===================================================================
Case                                        Outcome
=========================================== ===================================================================
Two ports read one bank in one cycle        The oldest request (by term order) is granted, the other retries
                                            the next cycle. Data unchanged.
A gather and a queued write on one slot     The gather returns the newest write accepted before its grant,
                                            in both revisions.
A gather of a slot that was freed and       The ID and valid check at the bank fails, and the term is dropped and
refilled since its lookup                   counted in ``terms_failed``.
Two lookups on one directory bank           Granted one at a time, with retry. Results unchanged.
An insert moves an entry while a lookup     The lookup finds the atom with its slot, because moves are made
reads it                                    from the free end of the path backwards.
A DELETE while a term naming the atom is    Order is free. The term either returns the atom's last position or
in flight                                   is dropped and counted in ``terms_failed``, never another atom's data.
An ATOM arrival while gathers run           Gathers are unaffected.
A configuration read during traffic at the  Order is free. The value is one that the register held between the
other ports                                 arrival of the CFG_READ and its answer.
A box write while terms are in the filter   Those terms are judged against either box.
STEP received before the term list's marker Terms are still accepted, and the step starts when the marker
                                            is accepted. The import packets behind STEP wait.
The marker accepted before STEP             ``term_ready`` stays low, and the step starts when STEP is
                                            processed.
Two tuples ready in one cycle               Order is free.
The integrator and the import link name one Not allowed within one step. The block does not hang, but the
atom within a step                          outcome is undefined.
=========================================== ===================================================================

Latency and throughput
----------------------

A conflict-free term gives its tuple at most 12 cycles after its acceptance, counted in ``clk_core`` edges
from the edge that accepts the term to the edge that presents the tuple.
Conflict-free means that the term meets no older term still in the front end or waiting for a bank,
that all its IDs hit resolved entries of the reuse window, or at most two miss and their directory bank pairs
differ while the directory stash is empty and no directory update of the rehome unit holds those pairs,
that no queued write meets it at a bank, that its atoms lie in different position banks (an ID named twice
counts as two atoms in one bank), and that ``tuple_ready`` is high.

The sustained figure is the number of four-atom terms accepted per cycle over the measurement window of the
workload run, with ``term_valid`` and ``tuple_ready`` always high. It must be at least 0.75.

Test ports
----------

=========== ===== ===== ======================================================================
Port        Dir   Width Meaning
=========== ===== ===== ======================================================================
scan_en     in    1     Scan shift enable. Also enables every clock gate
test_mode   in    1     Selects the reset pins directly in place of the reset synchronizers
scan_in     in    9     Chain inputs: 0 to 7 on ``clk_core``, 8 on ``clk_net``
scan_out    out   9     Chain outputs
=========== ===== ===== ======================================================================

In functional mode ``scan_en`` and ``test_mode`` must be low.
