Design review
=============

Before any design work began, the plan was read against the requirements by reviewers who had no part in
it and were given only the requirements and the plan.
They worked concrete cases through it step by step: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
They recomputed its budgets and reported only faults that they could show with a failing case.
The plan was then fixed, and "Home buffer specification" describes the fixed design.
A later change to the architecture gets the same review and a new row here.

The last column names the checks that cover each fault as they stand, or says that none exists yet.
The Murphi models and the cycle model are described in "Protocol and throughput models", and
``make model`` runs the Murphi models and their altered copies that must fail.
A testbench run is named by its ``+test`` argument and is run by the project's bench.
A record is named by its title in the table of runs (records P1, W1 and B1).
Every testbench run named here runs on both revisions: ``make bench`` on the base and ``make final-bench`` on the
final revision. Inside the block the final revision's forward never fires, so only the gather unit's own
forward testbench, which ``make final-bench`` also runs, reaches it.
Results are kept with the runs, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Atoms a0 to a3 of a term sit in one bank and are granted on successive cycles.
       The writeback of a3 for the next step is written in between, so the term reads old a0 and new a3.
       For a term on a box face, one node places the centre at hi - 1 and its neighbour at hi + 1,
       and both keep it, or neither does.
     - serious
     - A STEP packet stops term acceptance.
       Stream-out starts only when every accepted term has had all its reads granted,
       and ``term_ready`` rises again only after END, all writebacks, their queued writes and the step's
       directory updates.
     - Message model, which asserts that a term's positions come from one step, and its altered copy
       that signals the drain before every read is granted, which must fail.
       Testbench run ``fence``: STEP during term traffic, with writebacks and halo updates that move the
       atoms of terms in flight.
   * - R2
     - Atom A is deleted from slot s, arrival X takes s and its write is still queued.
       A gather of A that resolved to s before the delete is forwarded.
       The bank checks the old word (ID A) and passes, and the select puts X's position in A's place.
       The base revision waits, reads X and drops the term, so the revisions differ.
     - serious
     - At the grant the queue entry's ID and valid bit are compared with the requested ID,
       and a mismatch is a failed ID check.
     - Bank pipeline model, forward revision, which compares the ID check and the data with the newest
       accepted write, and its altered copy without the ID compare at the grant, which must fail.
       Gather unit testbench of the final revision, with a four-entry write queue that the testbench
       fills, in which forwarded words of deleted and refilled slots fail the ID check, and its broken
       copy without the ID compare, which must fail.
       Testbench run ``forward``: a deleted atom's slot refilled by an arrival while gathers of the old
       atom wait at the bank, which covers the wait and the ID check in both revisions.
   * - R3
     - A gather matches queue entry e at its grant.
       The write in e completes the next cycle, e is refilled with another write,
       and the gather's select two cycles later reads the new contents.
     - serious
     - The forwarded word is captured into the gather's pipeline at the grant.
     - Bank pipeline model, forward revision, and its altered copy that reads the forwarded word at the
       select, which must fail.
       Gather unit testbench of the final revision, in which queue entries are retired and refilled
       behind forwarded gathers, and its broken copy that reads the forwarded word a cycle after the
       grant, which must fail.
       Testbench run ``forward``: back-to-back halo updates to one bank under gathers of that bank.
       The block's write queue has one entry, so no top-level testbench run reaches a refilled entry.
   * - R4
     - An insert writes arrival N over resident atom V and holds V in a register until its other bucket
       is written a cycle or two later.
       A lookup of V in between finds it in neither bucket nor the stash.
     - serious
     - The insert finds the whole path with reads first and makes the moves from the free end backwards.
       With no path it changes nothing.
     - Bank pipeline model, invariant that every resident atom is in one of its buckets,
       with inserts of up to two moves and lookups in between.
       Testbench run ``directory``: fill to 1,536 atoms in chunks, with terms running on the atoms
       already in place.
       Fill study of the cycle model ("Protocol and throughput models", section Directory fill):
       no drop at 1,536 atoms in 20,000 fills.
       Testbench run ``review`` (part ``directory_fill``): 1,536 arrivals of random IDs with terms between them, an ID set on
       which an insert of a single walk drops an arrival, and no drop.
       Record B1: the bench on the design as Yosys reads it, whose workload run caught a directory write
       that lost every way-1 entry.
       Review part ``move_lookup``: 64 inserts of one move each, while terms look up the two IDs whose
       second bucket is the head of the path, and each of those terms must give its tuple. An entry copied
       into the head by a move step made past the head of the path hits one of them with the wrong slot.
   * - R5
     - At about 1,800 atoms an insert fails after four walks of 16 moves with the stash full.
       Holding the import link blocks the deletes that would free entries, the END packet and
       the status read that would report the error, and the back-pressure reaches the neighbours.
     - serious
     - The arrival is dropped, counted in ``arrivals_dropped`` and flagged in ``status``,
       and the link keeps moving.
     - Message model, drop rule and end-of-step liveness, for a full free map, and its altered copy in
       which an arrival ignores the free map, which must fail.
       Testbench run ``directory``: 576 arrivals past the rating, then ``status``, ``arrivals_dropped``
       and deletes on the same link.
       Review part ``free_reuse``: once 2,048 arrivals have come, with deletes behind them and 576 atoms
       resident, 16 more must wait for the free-slot search and take the freed slots, and none may be
       dropped. A count of used slots that missed the deletes would read the map as full and drop them.
   * - R6
     - The export credit count is 0 with four flits held in the network interface.
       A core reset alone restores the count to 4, so the interface overflows,
       and a flush cuts an atom between its two flits.
     - serious
     - The credit counters and the FIFO pointers reset only with ``rst_net_n``.
       A core reset alone discards import flits in whole packets and returns their credits,
       and the export side finishes a packet that it has started.
     - Testbench runs ``core_reset`` and ``net_reset``: each reset alone in mid-traffic (the core reset
       with a half-received atom), and an access in the first cycle after release.
       The ``core_reset`` run also resets the core in test mode with the reset pins acting directly,
       and the ``link_config`` run fills the export FIFO at every read-pointer value under irregular
       credits (record B1, surviving mutants 18 and 27).
   * - R7
     - A position column of two 84 um banks and a 17 um gap is 185 um, the whole die height,
       and the 168 um directory and velocity columns do not fit in the corners as drawn.
     - serious
     - Full-height columns with a 12 um gap at mid-height and 2.5 um margins,
       channels of at least 14 um where cells sit, and the column table in "Home buffer specification",
       section Floorplan.
     - Floorplan check, run after placement by ``make place``:
       every macro fixed inside the core, unrotated, on the grid and overlapping no other macro or the
       keep-out.
       Record P1, the first placement in this floorplan at full size.
   * - R8
     - The reuse window learned an ID only when its lookup returned, two cycles after it was sent,
       so a chain of dihedrals looked every ID up three times.
       A lookup needs two directory banks at once, and in-order lookups reached about 1.17 lookups
       a cycle, or 0.39 four-atom terms a cycle.
       Directory conflicts also had no stall path.
     - serious
     - An ID enters the window, pending, when its term is accepted, before its lookup is sent.
       Each directory bank has an arbiter with retry, and the candidate banks are ``b`` and ``b xor 2``.
       The cycle model books the directory at the rate that it reaches.
     - Cycle model: 0.42 lookups per four-atom term.
       Testbench run ``workload`` (``terms_per_cycle``).
       Record W1: 46 of the 706 cycles without an acceptance waited only for a lookup result.
   * - R9
     - With one in-order request per port and atoms in random banks, an estimate gave 0.79 four-atom terms
       a cycle at ``ASM_DEPTH`` 8, and 0.74 with the rehome unit taking 5% of bank cycles.
     - serious
     - Rehome traffic falls mostly between gather phases, and atoms are loaded in ID order so that a term
       along a chain reads four banks.
       The cycle model then still showed too little (0.724 at ``ASM_DEPTH`` 8 with 5% rehome under a
       round-robin grant), so each bank grants the oldest request first, and each port still offers
       one request.
     - Cycle model: 0.818 at ``ASM_DEPTH`` 8 with 5% rehome and the oldest-first grant,
       and 0.724 with round-robin.
       Testbench run ``workload`` (``terms_per_cycle``).
       Record W1: 0.779 at ``ASM_DEPTH`` 8 and 0.753 at 6, before the lookup request register.
   * - R10
     - A lookup of A is in flight when A is deleted.
       The delete finds no window entry, and the lookup then fills the window with the old slot,
       which later terms use.
     - moderate
     - A delete or move cancels the window entry, pending or resolved, and a cancelled lookup is sent
       again.
       A delete clears the word's valid bit, and the bank checks valid and ID.
     - Message model, window cancel on delete.
       Bank pipeline model, invariant that a resolved window entry matches the directory,
       and its altered copy in which a delete does not cancel the window entry, which must fail.
       Testbench run ``inflight_delete``: deletes of atoms named by queued terms, then terms on the
       deleted and returned atoms.
   * - R11
     - The stage table ran to eleven stages, and the slot result travels about 170 um to the farthest bank,
       so the wire stages it needs break the 12-cycle latency.
     - moderate
     - The tag compare moves into the directory read cycle, and latency is counted in edges,
       ten, which leaves two wire stages.
       After record P1 the lookup request register took one of them, so a term with a miss now takes
       eleven and one wire stage is left.
     - Testbench run ``latency_box``: conflict-free terms whose IDs all hit the window, each checked
       against 12 cycles.
       No run checks the latency of a conflict-free term with a miss.
   * - R12
     - The 1,992 SRAM inputs need 65 ps of hold, about five buffers each,
       which is about 10,000 cells and 150 ps in the bank grant path.
     - moderate
     - The SRAM clock pins get their own branch about 50 ps ahead of the flops that drive them,
       and the remaining buffers are budgeted.
     - Not yet covered.
       Record P1 checked hold with ideal clocks only, and no clock-tree run is recorded.
   * - R13
     - A home box equal to the whole period gives hi - lo = 0, and every term is dropped.
     - minor
     - The box is held as a lower bound and a size minus one, and compared with less-or-equal.
     - Testbench run ``latency_box``: the reset box, which spans every axis, and a whole-axis box with
       another lower bound, checked against the testbench's reference model.
   * - R14
     - The specification's 54% after the drop matches a standard-cell count,
       while the die was sized with macros counted.
     - minor
     - Utilization is counted as the sign-off command counts it (cells, taps and macros over the core),
       with the standard-cell figure reported beside it.
     - Floorplan check: utilization with macros counted must be 50% within one point,
       and the standard-cell figure is reported beside it.
       Record P1: 49.77% with macros counted and 25.54% for standard cells over the core less the
       macros.

Changes after the first review
------------------------------

The changes made while the RTL was written (oldest-first bank grant, the free map in the velocity words,
one stash compare for both bank pairs, the four-column reuse window, the step order of the import packets,
the reset gating of the core handshakes and the link's release rule) were reviewed in the same way by a
reviewer who had no part in them, with the requirements, the plan, these documents and the RTL.
The cases that held included starvation under oldest-first grant, assembly and queue deadlock, stash
occupancy in front of the workload, repeated IDs in one term, 10-bit cancel matches, the free-map search
mixed with stream-out, and resets in every phase of a step.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - Nodes A and B export atoms to each other. B processes no import packet until its stream-out has read
       every slot, so its import FIFO fills and its credits stop. A's writebacks that export then wait for
       export space, ``intg_wb_ready`` falls, and an integrator whose ``intg_out_ready`` follows it stops
       taking records, so A's stream-out never ends. The same holds from B to A.
     - serious, with such an integrator
     - The interface requires the integrator to take every record of a step while its writebacks wait.
     - The interface rule ("Home buffer interface", section Integrator ports).
       Not yet covered by a run: no bench run has an integrator that breaks the rule.
   * - R16
     - The throughput model behind the oldest-first grant replaces its 16 window entries in order and runs
       two free lanes, while the RTL uses four columns and issues pending entries one at a time, so the
       model's margin of 0.07 over 0.75 is not the RTL's.
     - moderate
     - The sustained figure is taken from the bench's workload run on the RTL, and the model is brought
       to the RTL's window rules before it sets ``ASM_DEPTH``.
     - Testbench run ``workload``, record W1.
       The cycle model has not yet been brought to the RTL's window rules.
   * - R17
     - A box write inside a step changes ``box_lo`` at once while the rehome unit's upper bound settles over
       two cycles, so one writeback can be judged against neither box and be exported wrongly.
     - minor
     - The interface requires box writes between steps.
     - The interface rule ("Home buffer interface", section Registers). No run writes the box inside a
       step.

Later changes
-------------

These changes came after the review above and were reviewed in the same way:
the lookup request register between the window and the directory, with the four-entry term queue and the
window's room rule that go with it, the port queue's space flag that counts the pop of the same cycle,
and ``ASM_DEPTH`` 6. The cases that held included a cancel at every point of a lookup's life, a delete and
re-arrival of one ID while a term waits on it, repeated IDs, cancels against a full queue, the room rule's
prediction, resets in the middle of a request, and every occupancy of the space flag with a push and a pop
in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - A term with one ID that misses the window is accepted while the directory engine relocates an entry
       in the same bank pair (the case was worked with a one-atom term, which the interface has dropped since). The engine's move write and the following read hold the pair for two
       cycles, the lookup is granted two cycles late, and the tuple comes 13 cycles after acceptance, with the
       stash empty and no queued write.
     - moderate
     - The interface counts a directory update that holds the pair as a conflict, as it does a stash entry,
       and the specification no longer claims a spare edge for a wire stage.
     - Not yet covered by a committed run: the ``latency_box`` run probes only terms whose IDs all hit.
   * - R19
     - ``ASM_DEPTH`` 6 saves about 1,800 of some 74,000 cells placed (record P1), which leaves the block far
       over the 49,000 planned, while the workload figure falls from 0.779 to 0.755, 0.753 to 0.783 over
       twelve seeds. The final revision's select has to fit in that margin.
     - minor
     - None now. The depth follows the rule of coming nearest the planned count, and the record of the sustained
       rate gives the margin. The cell count by unit is to be recorded.
     - Testbench run ``workload``.

The changes are described in "Home buffer specification", sections Gather pipeline, Reuse window,
Bank grant and write queue, and Throughput and the sustained workload.

Second review of the plan
-------------------------

The plan was read once more against the requirements in the same way, with cases worked across two
neighbouring nodes and across both clock domains, and six cases held for the plan as written.
This design already closed R21, R22 and R25, so for those the fix column gives the rule that does it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - This node's box is [0, 100) and the neighbour's [100, 200). Atoms A and B share a bond, with B at 95,
       and A moves from 99 to 101. The writeback exports A, frees its slot and removes its directory entry.
       The bond's centre is now 98, so this node must compute it, but the lookup of A fails, and the
       neighbour drops the term as outside its box. No node computes the bond.
     - serious
     - A writeback that leaves the box exports the atom and also writes its new position and velocity into
       its slot. The slot, the directory entry and the in-use bit stay, so the atom remains as a halo copy,
       and only an imported DELETE frees a slot. Stream-out skips the copy, whose position lies outside
       the box.
     - Message model, and its altered copy with ``EXPORT_FREES_SLOT``, which must fail.
       Testbench run ``review`` (part ``halo_export``).
   * - R21
     - An ATOM arrives for an ID that is already resident as a halo atom. The arrival takes a second slot and
       a second directory entry, so a lookup can hit two entries with different slots.
     - serious
     - None needed here. Every imported ATOM starts with a directory lookup, and a resident ID is
       overwritten in its own slot (a halo update), whatever its position.
     - Testbench run ``review`` (part ``halo_arrival``).
   * - R22
     - An atom that a neighbour has integrated and exported arrives while stream-out runs, takes a slot that
       stream-out has not reached yet and is streamed, so it is integrated twice in one step.
     - serious
     - None needed here. The import packets behind STEP are processed only once stream-out has read every
       slot, so nothing received after STEP is streamed in that step.
     - Message model, and its altered copy with ``IMPORT_AT_STEP``, which must fail.
       Testbench run ``review`` (part ``step_arrival``).
   * - R23
     - STEP comes on the import link and the terms from a separate streamer with no end-of-list mark, so
       STEP can cut a term list in two. A streamer that stalls on one node has its later terms judged there
       on the next step's positions, while a neighbour judges them on the old ones, and a term near a face
       is computed twice or never.
     - serious
     - A count of 0 at the term input is the end-of-list marker, since the requirements ask for two to four
       atoms a term. The step starts once both STEP and the marker are in, in either order, and
       ``term_ready`` stays low from the marker to the end of that step.
     - Message model, and its altered copy with ``STEP_WITHOUT_MARKER``, which must fail.
       Testbench run ``review`` (part ``term_marker``).
   * - R24
     - Nothing reports the end of a node's exports. A neighbour's slow last writeback exports atom X to node
       B after B's network interface has sent END, so X arrives after B's step has ended, while terms of the
       next step may already run.
     - serious
     - Each node sends one DONE packet (code 8) a step, after the ATOM exports of all its writebacks.
       The network interface sends END to a node only once it has DONE from every neighbour and has
       forwarded every atom that came ahead of them.
     - Message model, and its altered copy with ``END_WITHOUT_DONE``, which must fail.
       Testbench run ``review`` (part ``export_done``).
   * - R25
     - A network reset that clears only the network side of an asynchronous FIFO leaves the core side's
       pointer at 5 while the network side restarts at 0, so old flits are read again as new ones.
     - serious
     - None needed here. A network reset alone clears both pointers of both link FIFOs, each from the copy of
       ``rst_net_n`` in its own clock domain, and the core side's flit registers, so a partly received
       packet is dropped. A core reset alone keeps the links framed.
     - Testbench run ``net_reset``, a network reset alone in mid-traffic and in a burst of export flits that
       runs up to the void edge, after which ``exp_valid`` must be low. ``make bench-selftest`` shows it failing
       on a copy whose network side acts on the reset an edge later.
       Testbench run ``review`` (part ``net_reset_pointers``).

The changes are described in "Home buffer interface", sections Term input, Integrator ports, Packets and
Steps, and in "Home buffer specification", section Step protocol.

Changes for timing closure
--------------------------

Run S2's sign-off report led to a change of the RTL, which a reviewer who had no part in it read with only
the specification, the interface and the change: every output port now comes straight from a register
(head registers in the tuple output and stream-out, and ``intg_wb_ready`` worked out a cycle ahead from the
rehome unit's next state). The reviewer rebuilt the two head registers from the change and compared them
with the old outputs over 200,000 and 20,000 random cycles without a mismatch. The cases that held included
back-to-back transfers, a ready held low, the full-queue issue into the leaving head, reset and the last
flag. The review asked for these fixes before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - ``intg_wb_ready`` is registered from predicted terms. If the import link's packet offer were predicted
       low while a packet comes, a writeback and an import would both load a job in one cycle and one would
       be lost; if the DONE packet's turn were missed, a writeback would be taken as the job machine leaves
       for DONE.
     - moderate
     - None needed in the RTL. Each predicted term is exact for a cycle that loads no job, and the packet
       offer may be high without a packet but never the reverse, so the register is high only where the old
       rule holds.
     - ``make formal``: a k-induction proof over the rehome unit and the import framing that the register
       never allows what the old rule forbids, and its altered copy without the import-turn term, which
       must fail. A bounded search of 30 steps from a reset of both domains, with the reset sweep cut to
       four rows, must find a trace on that copy in which a writeback and an import packet load together
       at step 25, and none on the RTL. The bench's port rule watch holds the same rule in every run of
       ``tb/run.sh``.
   * - R27
     - The stream-out head register is right only if an entry is written one edge before it is counted, and
       the registered valid only if ``done_next`` equals the next cycle's ``done``. A step with one home atom
       would otherwise offer a stale record marked last.
     - moderate
     - None needed in the RTL: both hold, as the specification now says.
     - The port rule watch ties ``intg_out_valid``, the head and the last flag to the old rules in every run,
       and review part ``last_slot`` streams a step whose one home atom sits in slot 2047.
   * - R28
     - The specification still said that the core reset gates the handshakes directly, and the interface did
       not say at which edge a transfer is void when the reset asserts between edges.
     - moderate
     - The void edge is the first ``clk_core`` edge at which the block samples the asserted reset; users
       share ``rst_core_n`` and sample it with the same timing, and a marker taken at that edge is lost like
       any term accepted before the reset.
     - Testbench run ``core_reset``, which asserts the reset before an edge with a term, a tuple, a record and
       a writeback, requires each to be void, and checks the counters and the absence of any write after it.
       It also asserts the reset before an edge that takes a writeback while the integrator holds back a
       record, and requires the writeback to be taken as a job and the record to be offered still at the void
       edge. ``make bench-selftest`` shows it failing on a copy whose core acts on the reset at the first edge.
   * - R29
     - The bench had moved its reset check to the second edge but never verified a void transfer, and it
       would have offered a void writeback again after the reset.
     - moderate
     - The bench drops its term and writeback at every reset edge and checks the void transfers as above.
     - Testbench run ``core_reset``.

Record B1 had argued that the position write queue never holds more than one entry. The bench now watches
its occupancy in every run of ``tb/run.sh``, and a search for a legal sequence that fills a second entry
found none: writebacks, halo updates, arrivals and deletes back to back, during stream-out reads, against
gathers on one bank, and with the links and the integrator at full rate. So the queue was cut to the one entry
that the rate needs ("Home buffer specification", section Bank grant and write queue), which takes 12 of the
16 slot compares off the bank grant's one-cycle path. A second reviewer read that change with only the
specification, the interface and the change, and found no write lost or reordered and no gather left
ungranted that must wait. The review asked for these fixes before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30
     - With one entry the final revision's forward can never fire: a head whose slot matches the queued write
       wants the same bank, which serves the write first. It never fired with four entries either, since the
       queue never held a second one. The documents still said that the final revision forwards.
     - moderate
     - Every document says that the forwarding logic is in the final revision because the drop asks for it,
       that it returns the same data as the base, and that inside the block it never fires.
     - ``make final-bench``: the twelve runs on the final revision, and the gather unit's forward testbench
       with a queue of four entries that the testbench fills.
   * - R31
     - The proof covered the four-entry queue, which allows a push in the cycle of the previous pop. With one
       entry and a space flag that ignores that pop, the same case makes a job wait.
     - moderate
     - A new proof on the one-entry RTL, with every input of the rehome unit free and the real position banks.
     - ``make formal``: k-induction proofs that a push always finds the queue empty, that no job waits for
       space, and that a queued write leaves within two cycles; a cover run that reaches each case; and
       ``make formal-selftest``, where a copy whose gathers outrank the queued write must fail.
   * - R32
     - At one entry the watch's occupancy could no longer exceed one, so it failed only through the design's
       own space flag, and a push that ignored the flag would have passed.
     - moderate
     - The watch fails a push into a full queue, counts a job in its write state that does not push, and
       fails a push gap under seven cycles or a write at the head for more than two.
     - ``make bench-selftest``: each of the three broken copies in ``tests/cases/queue_*.patch`` fails the
       review run with its own message.

Run C6 took the registered outputs through the tree stage, and its worst setup path ran from the input
``intg_out_ready`` through the pop, the count update and the offer rule into the enable of the stream-out head
register's clock gate (-73.1 ps at SS after repair; -52.7 ps in run C7 with the balanced gates). The gate's
enable now takes the pop and, while nothing is offered, the offer rule on the count without a pop, so the
port reaches it through one AND-OR; the head also loads at a pop that leaves nothing offered. A reviewer who
had no part in the change read it with only the specification, the interface and the change, and compared
the old and the new enable in a formal proof at reduced widths (the offered data and valid equal in every
cycle, the enables differing only at a pop that leaves nothing offered) and in 200,000 random cycles for each
of eight seeds, and found no failing case. The review's points and what was done about them:

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R33
     - The term of the enable that loads a step's only record after the walk matters only in a step with
       exactly one record, and a copy without it passed the reviewer's dense traffic.
     - moderate
     - None needed in the RTL. The bench has such steps.
     - The copy without the term fails review part ``halo_export`` on the port rule watch (the head register
       differs from the offered entry).
   * - R34
     - The offer rule was written twice, in the registered valid and in the enable, and the count without a
       pop had a name that read as held back.
     - minor
     - One function ``offered`` for both, and the name ``count_no_pop``.
     - ``make bench``.
   * - R35
     - The head now loads at a pop that leaves nothing offered: 68% more head loads in the reviewer's
       traffic, and ``intg_out_data`` can show an unwritten entry (X in four-state simulation) while
       ``intg_out_valid`` is low, where before it kept the last record. The interface sets no rule for the
       data while valid is low.
     - minor
     - Accepted; X checks on the port apply only while valid is high, as they had to before the first record.
     - The four-state reset check (scripts/xcheck.sh) reads the data ports only while their valid is high.

Run C7 showed the same pattern in the tuple output: ``tuple_ready`` through the release, the next-state
update and ``head_done_next`` into the enable of the ``tuple_data`` register's clock gate (-18.0 ps at SS).
The enable is now the release, or while the head is not done its done state in the next cycle worked out
without a release. A second reviewer who had no part in the change read it with only the specification, the
interface and the change, and found no failing case: an unbounded proof at reduced widths with the gates as
load enables, a bounded check with a latch model of the gate through 22 clock cycles, and 2 million random
cycles with 339,215 transfers, in which three broken copies of the enable failed. The review's points:

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R36
     - The specification said that the head register loads at the edge at which the tuple is resolved and
       kept; it now also loads at every release, and the documents did not say what ``tuple_data`` and
       ``intg_out_data`` hold while their valid is low.
     - minor
     - The specification (sections Gather pipeline and Port budgets) says both, and the interface says that
       data is undefined while its valid is low.
     - The port rule watch in every bench run holds the head register to the offered entry while valid is
       high.
   * - R37
     - A release onto an entry never written since reset loads X in four-state simulation while
       ``tuple_valid`` is low, and the 456 output pins toggle at the extra loads (29% more loads in the
       reviewer's random traffic).
     - minor
     - Accepted, as for R35.
     - The four-state reset check reads the data ports only while their valid is high.
   * - R38
     - The clock gate of the entry at the tail, whose enable comes from ``tuple_ready`` through the release
       and the issue, may be the next ``tuple_ready`` path at the tree stage.
     - minor
     - None before a run shows it.
     - The next full pass's slack report.

A change that registered the midpoint filter's inputs in a stage of their own, with a fourth tuple output
entry to keep full rate, was written against run S4's worst path at global route (-38.7 ps at SS, from the
assembly buffer's ``atom_word`` registers into the filter's first-stage subtractions) and read by a reviewer
with only the specification, the interface and the change. The reviewer found the filter's results paired with
the right tuples and the tuple output's rules kept (12 million random cycles with resets at every depth, and a
bounded proof at reduced widths), and advised against making it. The change was not made.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R39
     - The new stage spends the last edge of the 12-cycle latency: a conflict-free term with a directory miss
       would present at edge 12, and a term behind an older one that waits for a bank at 13, where the bench
       probes only terms that hit the reuse window.
     - moderate
     - Not made. A later stage move needs a bench probe of a term with a miss held to 12 cycles, seen to fail
       with a stage added.
     - Not covered; the bench's ``latency_box`` measures all-hit terms (9 cycles).
   * - R40
     - The path left after setup repair at global route (run C10, -10.4 ps) ends at ``centre_offset``, which the
       change does not touch, and the gain was neither placed nor timed.
     - serious
     - The next pass repairs setup with the global routes (commit ``83a658a``), and the filter keeps its stages.
     - The next full pass's slack report.
   * - R41
     - The 392 new input flops would be clocked every cycle.
     - minor
     - Not made.
     - None.
