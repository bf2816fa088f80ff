Home buffer specification
=========================

The home buffer holds the atoms of one compute node and feeds bonded terms to the node's force pipeline.
Each node owns a home box, a region of the periodic simulation cell, and keeps its home atoms together with
the halo atoms near its faces that its terms name.
The atoms live in 2,048 slots spread over eight position banks and eight velocity banks,
and a hashed directory maps each 22-bit atom ID to its slot.

A term names two to four atoms by ID.
We look the IDs up, read up to four positions in one cycle through a four-port crossbar,
put them together in an assembly buffer and compute the centre of the atoms' bounding box.
The tuple goes to the force pipeline only when that centre lies in the home box.
Every node applies the same rule to the same positions, so exactly one node computes each term.
At peak the block takes one term a cycle, and on the sustained workload it must take at least
0.75 four-atom terms a cycle.

Between gather phases the rehome unit runs a step.
It streams the home atoms to the integrator, writes the integrated atoms back,
exports those that have left the box while keeping them as halo atoms,
and takes in the atoms that arrive from the neighbours.
Configuration packets on the import link set the home box and read the counters.

The ports, packets, registers, step rules, resets, ordering rules and the definitions of latency and
throughput are given in "Home buffer interface" and are not repeated here.
This page explains how the design meets them.
There are two revisions.
The base revision (``home_buffer``) makes a gather wait for a queued write to its slot.
The final revision (``home_buffer_final``) adds the logic that forwards the queued word to the gather
instead, because the requirements ask for it in the final drop.
It returns the same data as the base revision, and inside this block the forward never fires
(see Bank grant and write queue).
Everything else, including the outline, pins and macro placement, is common to both.

Units and data flow
-------------------

=============== ================ ===== ====================================================================
Unit            Module           Clock Contents
=============== ================ ===== ====================================================================
Front end       ``hb_front_end`` core  Term register and queue, reuse window and lookup lanes
                                       (``hb_fe_window``)
Directory       ``hb_directory`` core  Four directory banks, pair arbitration, tag compare
                                       (``hb_dir_probe``), hashes (``hb_dir_hash``), insert and delete
                                       engine with the stash (``hb_dir_engine``)
Gather          ``hb_gather``    core  Port queues (``hb_gather_queue``), position banks with their
                                       grant (``hb_bank``), crossbar (``hb_crossbar``), assembly buffer
                                       (``hb_assembly``), midpoint filter (``hb_midpoint``), tuple
                                       output (``hb_tuple_out``)
Rehome unit     ``hb_rehome``    core  Step sequence, reset sweep, job machine, velocity banks, free map
                                       (``hb_free_map``), write queue (``hb_write_queue``), stream-out
                                       (``hb_stream_out``), home box test (``hb_rehome_box``)
Link interface  ``hb_link``      both  Import and export sides (``hb_link_import``, ``hb_link_export``),
                                       asynchronous FIFOs (``hb_async_fifo``), link resets
Configuration   ``hb_config``    core  Home box registers, status and counters
=============== ================ ===== ====================================================================

Memories, clock gates and synchronizers sit behind their own wrappers
(``hb_sram_256x128``, ``hb_sram_256x64``, ``hb_clock_gate``, ``hb_sync`` and ``hb_reset_sync``),
so the RTL names no kit cell outside them.

A term passes through the units in this order.
The front end registers the term straight from the port and compares its IDs with the reuse window in the
next cycle.
A word with a count of 0 is the end-of-list marker, which never enters the term register (see Step protocol).
At the end of that cycle the term moves into a four-entry queue, and the first miss of each directory bank
pair goes into the request register of its lookup lane.
The directory arbitrates among the requests in the following cycle and drives the SRAM address.
Terms leave the queue in order.
The head term leaves once all its slots are known, the assembly buffer has a free entry, every port
queue has space and no push is held for the age order (see Bank grant and write queue).
It is then pushed, with that entry, to the gather unit.
A term with an ID that the directory does not know is dropped at this point and counted in ``terms_failed``.

Crossbar port ``k`` serves atom ``k`` of every term.
Each port has a four-entry queue of requests, served in order, and the oldest request of each port asks
the position bank that holds its slot.
Each bank grants one access a cycle.
The word that it reads is checked against the requested ID and valid bit and steered through the crossbar
into the term's assembly entry.
A complete entry is offered to the midpoint filter, which either hands the tuple to the tuple output or
drops it and counts it in ``terms_filtered``.
An entry with a failed ID check is retired without a tuple and counted in ``terms_failed``.

The rehome unit is the only writer of positions, velocities and directory entries.
It runs one job at a time, a writeback record or an import packet, taking turns between the two sources.
A job asks the directory, queues the position write, writes the velocity bank, updates the free map and,
for an atom that left the box, sends the export packet.
Once per step it also sends a DONE packet of its own.
Configuration reads and writes are decoded by the rehome unit in import order and carried out by the
configuration unit, which also holds every counter.

The link interface turns flits into whole packets on the core side and back.
The import FIFO has eight flit entries, one for each credit that the network interface holds after a network
reset, so a flit sent with a credit always finds room.
The export FIFO holds four whole packets of two flits, so the network side never sees half a packet.

Here is an example.
A dihedral names atoms 4,100 to 4,103, which were loaded in ID order into slots 40 to 43.
Slot ``s`` lies in bank ``s mod 8``, so the four reads go to banks 0, 1, 2 and 3 and are granted in one cycle.
If the previous term named 4,099 to 4,102, three of the four IDs hit the reuse window,
and only 4,103 needs a directory lookup.

Gather pipeline
---------------

The table gives the register loaded at each ``clk_core`` edge for a term with a directory lookup and no
conflict, counted from the edge that accepts it.
An SRAM macro registers its address at the edge, so a row that names an SRAM address means the macro's
own input register.

===== ========================================================================== ==========
Edge  Register loaded                                                            Unit
===== ========================================================================== ==========
0     Term register, straight from ``term_data``                                 front end
1     Window compare into the term queue entry and the window entries of the     front end
      misses, lookup request register (lane valid, ID, window entry) of the
      first miss of each bank pair
2     Hash and pair arbitration into the directory SRAM address                  directory
3     Directory read with tag and stash compare, lookup result register          directory
4     Push to the port queues, slot carried to the hub                           gather
5     Bank grant, position SRAM address                                          gather
6     Position read and ID check into the bank output register, one-hot          gather
      crossbar select
7     Crossbar select, port register                                             gather
8     Assembly entry write, candidate for the filter                             gather
9     Midpoint, differences from atom 0 and offset of atom 0 from the box        gather
10    Midpoint, bounding box and centre                                          gather
11    Home box compare into the tuple output                                     gather
===== ========================================================================== ==========

The interface allows 12 cycles from the accepting edge to the edge that presents the tuple.
The plan used ten, which left two spare edges for wire stages.
Record P1 found the path from the term register through the window compare, the hash and the pair
arbitration to the directory SRAM address 170.7 ps short, so the lookup request register took one of them.
The table now uses eleven. The last edge is not free for a wire stage, because a lookup that waits while
the directory engine holds its bank pair for a relocation move (a write and the next read, two cycles) would then
exceed 12. The interface counts such a wait as a conflict, and a stage added anywhere on the term's path breaks
its latency rule and needs a change of architecture.
The tag compare sits in the directory read cycle for the same reason.
As a separate stage it would have used the last spare edge.

A term whose IDs all hit resolved window entries needs no lookup.
It is pushed at edge 2 and presents its tuple at edge 9.

A term leaves the table's timing only through a conflict.
It waits in the front end when it has more than two misses, when two misses fall in the same directory
bank pair, when the stash holds an ID, or when older window entries still wait to be sent.
It waits at the bank grant for every cycle in which another access wins its bank.
The assembly buffer holds ``ASM_DEPTH`` tuples and lets them finish out of order,
so a term that waits does not hold up the terms behind it in the other ports.

The tuple output holds three tuples, enough for the three cycles from the filter taking a tuple to the
first possible transfer.
A tuple enters the filter only when the output has room for it, so the filter never stalls and
``tuple_ready`` drives only the output's control.
The tuple that becomes the head is copied into a head register at the edge at which it is resolved and kept,
so ``tuple_valid`` and ``tuple_data`` come from flops and the tuple is offered in the same cycle as from
its entry.
The head register also loads at every transfer, so after a transfer whose next tuple is not yet resolved it
holds data that is not offered, and ``tuple_data`` is undefined while ``tuple_valid`` is low.

Directory
---------

The directory has four banks of 256 words, and each word is a bucket of two 32-bit entries,
2,048 entries in all.
Each ID has two candidate buckets.
The first lies in directory bank ``b`` and the second in bank ``b xor 2``,
so the four banks form two disjoint pairs, {0, 2} and {1, 3}.
A lookup reads both candidates of an ID in one access to its pair and compares all four entries and the
stash in the same cycle.
Two lookups go together when they fall in different pairs and the stash is empty.
One stash compare serves both pairs, so while the stash holds any ID the directory grants one access a
cycle.

Hashes
~~~~~~

The bucket index has ten bits, two for the bank and eight for the row (``bank = index[1:0]``,
``row = index[9:2]``).
The tag is the upper twelve bits of the ID, ``t = id[21:10]``, and both buckets are XOR folds of it
(``hb_dir_hash``):

- ``fold = t[9:0] xor (t[11:10] << 8)``
- ``index0 = id[9:0] xor fold``
- ``offset = t[11:4] xor {t[3:0], t[3:0]}``
- ``index1 = index0 xor {offset, 2'b10}``

So the second bucket lies in the other bank of the same pair, at row ``row0 xor offset``.
The pair of an ID is ``id[0] xor id[10]``, which the front end computes without the full hash.
Both hashes can be inverted from a bucket index and a tag, so the insert engine can rebuild an entry's ID
and its other bucket from the entry alone.
That is what the ``which`` bit is for.

For example, ID 0x2A5C17 has the tag 0xA97, ``fold`` 0x097 and ``index0`` 0x080,
which is bank 0, row 32.
Its ``offset`` is 0xDE, so its second bucket is bank 2, row 254.

============ ======= ====================================================================
Bits         Field   Meaning
============ ======= ====================================================================
31           valid   The entry holds an atom
30           which   The entry sits in the second bucket of its ID
29:18        tag     ``id[21:10]``
17:11        spare   Zero
10:0         slot    Slot of the atom
============ ======= ====================================================================

Entry 0 of a bucket is in bits 31:0 of the word and entry 1 in bits 63:32.

Each pair grants one access a cycle, in this order: the reset sweep, the insert and delete engine,
lookup lane 0, lookup lane 1.
Lane ``i`` serves only IDs of pair ``i``, so the two lanes never meet.
A lookup that loses its pair to the engine stays in its request register and asks again in the next cycle.
The hash and the arbitration work from the request register, so the window compare and the directory
address each have a cycle of their own.
The engine holds a pair only for its read and write cycles, so lookups run between the steps of an insert.

Inserts
~~~~~~~

The engine runs one command of the rehome unit at a time: a lookup, an insert or a delete.
An imported ATOM always starts with a lookup, and only an ID that is not found is inserted,
so an atom that is already resident, for instance as a halo copy, is updated in its slot and never gets a
second slot or entry (R21).
An insert first reads the ID's two buckets and takes a free entry, the first bucket first.
If both are full, the engine searches for a path to a free entry with reads alone.
The walk starts in a random one of the two buckets and at each step moves to the other bucket of a randomly
chosen entry, avoiding buckets already on the path, for at most 16 moves.
The random bits come from a 7-bit LFSR.
A walk that reaches 16 moves, or finds every next bucket already on the path, has changed nothing, so the
engine reads the two buckets again and starts a new walk, which draws other bits from the LFSR.
An insert makes up to four walks.

Only when the walk has reached a free entry does the engine write, and it makes the moves from the free end
backwards.
The last entry on the path is copied into the free entry first, then the entry before it into the place
just vacated, and so on, until the new ID takes the place at the head of the path.
Between two of these writes an entry can sit in both of its buckets with the same slot, but never in none,
so a lookup that runs between them still finds it (see "Design review", R4).
The lookup ORs the hits of all entries, which is correct because both copies hold the same slot.

If the fourth walk ends without a free entry, the new entry goes to the eight-entry stash in flip-flops,
which every lookup also searches.
Stash entries stay there until their atoms are deleted.
If the stash is full too, the insert is refused and the arrival is dropped, counted in ``arrivals_dropped``
and flagged in ``status``, and the import link keeps moving, so deletes, END and status reads still get
through (R5).

Every directory write of an ID sends a cancel to the reuse window: the new entry of an insert, each move, a
delete, and a stash entry made or cleared.

Capacity
~~~~~~~~

No hashed table can promise to fill all its entries.
A two-choice table with two-entry buckets reaches about 90% of its entries in theory with an unbounded
number of moves, and less with a path limit of 16.
We rate the directory at 1,536 resident atoms, three quarters of its 2,048 entries.

The fill study of the cycle model inserts random distinct IDs with the RTL's hash and search, stepping the
engine's LFSR through the insert's cycles ("Protocol and throughput models", section Directory fill).
It gave these figures in 20,000 fills per size (``python3 model/cycle_model.py --trials 20000``).

=========== ================== =================== ============= ================
Atoms       Fills using stash  Most stashed        Fills with    Arrivals dropped
                                                   a drop
=========== ================== =================== ============= ================
1,536       71                 2                   0             0
1,792       19,939             8                   12,832        93,901
=========== ================== =================== ============= ================

So the rating holds with six stash entries to spare in the worst fill,
while at 1,792 atoms most fills drop arrivals, about 7 each.
A single walk, as in the same study with ``--walks 1``, dropped arrivals in 19 of the 20,000 fills at
1,536 atoms, and that is why the insert walks again before it takes a stash entry.
A shortest-path search within 16 moves dropped none at 1,536 and 18,285 in 20,000 fills at 1,792, but it
needs a queue of buckets and a read for each, so the RTL keeps the walk.
The free map serves all 2,048 slots, so the slot count never limits residency before the directory does.

Reuse window
------------

A lookup costs a read of a whole directory bank pair, so the directory can serve at most two lookups a
cycle.
A four-atom term a cycle would need four, so the front end keeps the last 16 IDs that it looked up in a
reuse window.
The sorted term lists of a molecule name each atom in several consecutive terms,
and on the cycle model's workload the window leaves 0.42 lookups per four-atom term
("Protocol and throughput models", section Throughput).

The 16 entries form four columns of four, one column for each atom position of a term.
A miss of atom ``k`` takes the entry at the pointer of column ``k``, which then moves on,
so each entry is written from one atom position only and the columns are replaced in order.
An ID enters the window in the cycle after its term is accepted, marked as needing a lookup,
so a later term that names it shares that lookup rather than making its own.
Entering early matters.
A window that learned an ID only when its lookup returned made a chain of dihedrals look every ID up three
times (R8).
An ID repeated within one term follows its first occurrence.

Each lane has a request register that holds the lane valid bit, the ID and the window entry.
The first miss of each bank pair goes from the term register into its lane's request register at once,
and the directory grants it from there in a later cycle.
A request register takes a new lookup when it is empty or granted in the same cycle.
Entries that still wait to be sent belong to older terms, so while any is left the lowest of them goes
first, alone, and the term register sends nothing.
While the stash holds an ID the directory grants one lane a cycle, and this order keeps the oldest term from
starving there.
When a result returns, every queued term that waits on that entry takes the slot in the same cycle.

The term register moves into the queue only when the queue had space at the start of the cycle and the
entry at the pointer of every column waits for no lookup.
A miss can only take the entry at its column's pointer, so an allocation never overwrites an entry that
terms are waiting on.
``term_ready`` is registered, so it promises that the term register is free at the next edge.
It is high when the register will be empty in the next cycle, or when the term in it will move on then,
which needs a free queue entry and, in every column, the entry at the pointer and the one after it free of
waiting lookups.
Two entries are checked because the pointer moves on by at most one in the current cycle.
An entry whose result returns in the current cycle counts as free.
When this blocks, ``term_ready`` falls.
With a miss, a term spends four cycles from acceptance to push, so the queue has four entries to take a
term a cycle.

A cancel from the directory drops a resolved entry of that ID and sends a pending one whose lookup has been
granted back for another lookup.
A lookup that is still in its request register is left alone, because the directory grants it at the
earliest at the edge that commits the change, so it reads the new state.
Without the cancel, a lookup in flight when its atom is deleted would put the old slot into the window,
and later terms would read a slot that may by then hold another atom (R10).
A cancel compares only the low ten bits of the ID, which is enough because a false match costs one more
lookup and nothing else.
A move does not change the slot, so cancelling on a move costs at most a repeated lookup,
and it keeps the rule to a single case.

Terms accepted before the cancel may still use the old result.
A resolved entry cancelled in the cycle of a compare still hits, and a result that returns in the cycle of
its cancel stays out of the window but still reaches the terms that wait on it.
The interface allows either outcome for a term that is in flight when its atom is deleted,
and the bank's ID check drops the term if the slot has been refilled.
A lookup that finds nothing leaves its entry empty and drops the term as unknown.

Bank grant and write queue
--------------------------

Each of the eight position banks serves one access a cycle, chosen in this order:
the reset sweep, a stream-out read, the head of the write queue, and then the gathers.
Among the port heads that ask for the bank, the oldest is granted, oldest by the order in which their
terms were pushed, and two atoms of one term go to the lower port first.
The whole decision, including the compare of each head's slot with the write queue, the arbitration and
the address select, is made in one cycle, and a loser asks again in the next.
A port asks with its oldest request only, so its requests are granted in order.

The age order is kept as one bit for each of the six pairs of ports, saying which head is older.
Every push takes the next sequence number, and for each pair the bit for the next cycle is prepared
for every case of which heads reload, so the grant itself is a single AND-OR over registered bits.
The sequence number has one bit more than an assembly entry number, and the modulo compare is exact only
within half its range.
A term of fewer atoms can pass a head that waits for its bank, so pushes wait while the oldest head is half
the range behind the newest push.

We grant the oldest request rather than round-robin because of the cycle model (see Throughput).
Round-robin let younger terms take the banks that older ones waited for and missed the sustained figure.

A term is pushed only when every port queue has space.
The space flag is registered to keep it off the grant path, and it counts the pop of the same cycle.
Without the pop, a queue that was emptying looked full, and record W1 found this behind 633 of the 706
cycles without an acceptance in the workload run's window.

The write queue holds one entry of {slot, ID, word}, and its depth is the package parameter ``WRITE_DEPTH``.
The rehome unit fills it with every position write (writebacks, halo updates, arrivals and deletes).
A delete writes a word with its valid bit clear.
Because the queued write comes before the gathers, a write never waits for gathers.

One entry is enough for the rate at which the rehome unit writes.
A job pushes only in its write state and leaves that state in the cycle of the push, so it pushes at most
once.
The table follows the job machine from a push to the earliest next one.
The directory answers a lookup three cycles after it takes the command at the earliest, later when the front
end's lookups hold its bank pair, and an insert or a delete takes longer.

======== ===========================================================
Cycle    Job machine
======== ===========================================================
t        write state, pushes the position write
t+1      idle, takes the next job
t+2      decodes the job
t+3      sends the directory command, which the directory takes
t+4, t+5 waits for the answer
t+6      receives the answer
t+7      write state, earliest next push
======== ===========================================================

Two pushes are therefore at least seven cycles apart.
The queued write is valid from cycle t+1, and its bank takes it in that cycle unless the reset sweep or a
stream-out read of the same bank has the bank.
The sweep runs only after a reset, and no job is taken during it.
Stream-out issues at most one read a cycle, in slot order, so a bank sees a stream-out read at most once in
eight cycles, and a write that loses cycle t+1 to one is taken in t+2.
The entry is free again by cycle t+3, four cycles before the next job can reach its write state.

This holds under back-pressure as well.
While ``intg_out_ready`` is low, stream-out's four-entry record buffer fills, and stream-out issues a read
only while the buffer has room for every read in flight.
Its read request ``so_read_valid`` is the issue itself and drops while stream-out waits, and the slot
counter moves only with a read.
A paused walk therefore never holds a bank, and when it resumes at the next slot each bank still sees a
stream-out read at most once in eight cycles.

A job can still spend cycles in its write state without pushing.
Stream-out reads a velocity bank when a position word comes back and cannot wait, so a job yields while a
read is in flight whose word is the next due back and lies in the job's velocity bank.
A read is in flight for three cycles, so the job waits at most three cycles.
The queue is empty meanwhile, and the wait only moves the push later.

The queue has space when the entry's valid register is clear.
The space flag ignores a pop in the same cycle, to keep ``wq_pop`` off the job's control path.
A job that found the previous write still queued would wait in its write state until the cycle after the
pop, and this full-queue stall is the only way the queue can hold up a job.
By the rate above it never happens.

The rate is checked in three ways.

- The write queue proof (``formal/rehome_queue.sv``, run by ``make formal``) uses SymbiYosys on the rehome
  unit and the eight position banks.
  It proves by k-induction, for any number of cycles, that a push never meets a full queue, that a job is
  never in its write state while the queue has no space, that a queued write leaves the queue within two
  cycles, that a job waits in its write state at most three cycles, and that a bank sees a stream-out read
  at most once in eight cycles.
  The inputs of the rehome unit are free, ``intg_out_ready`` and the directory's answers included, and so
  are the gathers' requests at the banks and the read data of both kinds of SRAM.
  The exceptions are ``scan_en``, which is held low, the pop, which comes from the banks, and the return of
  a stream-out read, which comes three cycles after the read as in the gather unit.
  The clock gates become load enables.
  With a free directory, which may answer in the cycle after the command, pushes are only five cycles
  apart, and the proof shows that this is still enough.
  ``make formal`` also reaches each of these cases on a copy whose reset sweep is cut to four rows, and
  ``make formal-selftest`` shows the proof failing on a copy in which gathers outrank the queued write.
- The RTL runs of ``tb/run.sh`` (``make bench`` and ``make final-bench``) watch the queue inside the rehome
  unit.
  A push into a full queue, two pushes less than seven cycles apart and a queued write still at the head
  after two cycles each fail the run.
  So does a job in its write state that does not push while the entry is valid, which counts as a second
  entry against a bound of one.
  Sign-off's builds leave the watch out, because a netlist no longer has the signals it reads.
  ``make bench-selftest`` shows each of these failing on a broken copy of the RTL in ``tests/cases``.
- The ``fence`` run fails unless some position write is pushed during stream-out in a cycle in which the
  integrator holds back a record, so the bench always covers the back-pressure case above.

When a gather's slot matches a queued write, the two revisions are designed to differ.

- The base revision does not grant the gather while the queue entry holds its slot.
  The gather then reads the SRAM, which by then holds that write.
- The final revision grants the gather at once and forwards the newest matching queue entry.
  At the grant the entry's ID and valid bit are compared with the requested ID,
  just as the bank compares a word that it reads, and a mismatch is a failed ID check (R2).
  The entry's word is captured into the gather's pipeline at the grant, so the queue entry can be retired
  and reused in the next cycle without changing what the gather returns (R3).
  At the port register the captured word takes the place of the SRAM word, as a ninth leg of the
  crossbar's AND-OR whose bank selects are then clear.

Both give the newest write to that slot accepted before the gather's grant.
A write that enters the queue in the cycle of a grant counts as after it.
In the base revision every earlier write has reached the SRAM by the time of the grant,
and in the final revision the newest of them is the one captured.
The ID check sees the same word in both, so a slot that was freed and refilled since the lookup fails in
both revisions and the term is dropped and counted in ``terms_failed``.
As designed, only the number of cycles that the gather waits differs.

Every position word carries its atom's ID and valid bit for exactly this check.
A slot freed and refilled between a term's lookup and its grant could otherwise not be told apart from the
atom that the term named.

Inside this block the forward never fires.
A gather whose slot matches the queued write asks for the bank that the write itself holds, and the write
outranks the gathers, so the gather is granted only once the write is done, in both revisions.
It never fired with the earlier four-entry queue either, because that queue never held a second entry.
The final revision keeps the forwarding logic because the requirements ask for it in the final drop, and
at the block's ports it returns the same data as the base revision.

The forward is tested only by the gather unit testbench (``eco/forward_tb.sv``, run by ``make final-bench``).
It runs the final revision's gather unit alone with a write queue of four entries that the testbench fills
and holds, so that gathers meet one to three queued writes, and it checks each gather's word and ID check
against the newest matching entry.
``make final-selftest`` shows it failing on the base revision and on two broken copies of the final one.
The final revision itself is kept as a patch on the base RTL in ``eco/``, which ``make final-rtl`` applies.

Midpoint filter
---------------

The exact rule is in "Home buffer interface", section Midpoint rule.
Here is why it has that form.

Positions are 32-bit periodic fixed point, and one period of the simulation cell is 2^32 on each axis.
The difference of two coordinates taken modulo 2^32 and read as a signed number is then the minimum image,
the shortest displacement between the two atoms across the periodic boundary.
A bonded term spans a few bond lengths, far less than half the period, so every atom of the term is taken
from its true neighbour image without any special case at the cell boundary.

The centre is taken from the bounding box of the atoms relative to atom 0, not from their mean,
because it needs only a minimum and a maximum per axis and no division.
The result does not depend on which atom is atom 0.
Taking atom ``j`` as the reference shifts every difference, and the lower and upper bounds,
by ``-d_j``, and the centre comes out the same modulo 2^32.
Two nodes whose term lists order a term's atoms differently therefore still agree on its centre.

Each node's box is the half-open interval from its lower bound, inclusive, to the lower bound plus the
size, exclusive, on each axis.
The boxes of the nodes tile the period, so each centre lies in exactly one box.
A centre that falls exactly on a common face belongs to the box above it and only to that box.
With both bounds inclusive, both nodes would keep the term, and with both exclusive, neither would.

The box is held as a lower bound and a size minus one.
A box that spans the whole axis has a size of 2^32, which does not fit in 32 bits.
Held as an upper bound, it would equal the lower bound, and every term would be dropped (R13).
The unsigned compare of ``(c - lo) mod 2^32`` with the size minus one also handles a box that wraps around
zero.

The filter never forms the centre itself.
Stage 8 takes the differences from atom 0 and the offset of atom 0 from the box, ``x_0 - lo``.
Stage 9 picks the minimum and maximum difference from the signs of the differences and of the pairwise
differences between atoms 1 to 3, and adds twice the offset, the minimum and the maximum in one carry-save
step.
Bits 32:1 of that 33-bit sum are ``(c - lo) mod 2^32``, which the last cycle compares with the size.
The midpoint rule needs the same positions on every node, which the step protocol below provides.

Step protocol
-------------

The sequence of a step is given in "Home buffer interface", section Steps.
The design rests on one rule: a term never mixes positions of two steps.

Suppose atoms a0 to a3 of a term sit in one bank and are granted on successive cycles,
and the writeback of a3 for the next step arrives in between.
The term reads old a0 and new a3.
Another node that holds the same term reads both old or both new, and when the centre lies near the face
between the two boxes, one node can place it at ``hi - 1`` and the other at ``hi + 1``.
Then both nodes keep the term, or neither does (R1).

We avoid this with a fence.
Term acceptance stops at the end-of-list marker, and the step starts once both the marker and the STEP
packet are in.
Stream-out starts only once the front end and every port queue are empty, so every accepted term has had
all its position reads granted, and the write queue is empty.
No read of the old step can then still wait at a bank when the first new position is written.
Terms that have been granted may still be in the crossbar, the assembly buffer or the filter,
which is harmless because they already hold their words.
The rehome unit samples the drained state from the second cycle of the fence, so that a term accepted just
before the step started is seen.

Stream-out reads every slot once, in slot order, and sends the valid words inside the home box as records.
The import packets behind STEP are held until stream-out has read every slot, while writebacks go on.
The step ends when END has been processed, every streamed record has been written back, DONE has been
queued and the job machine is idle.
A job finishes only after its directory command has completed and its position write is queued,
so at that point the step's directory updates are applied and its writes are in the queue.
``term_ready`` then rises.
The first read of the new step at a slot with a queued write returns that write, because in both revisions
the gather is granted only once the write is done.
A term of the new step that names an arrival of the step finds it, because the insert has completed.

Between steps, ATOM, DELETE and configuration packets are processed at once, also while gathers run.
An arrival takes a free slot, which no term can name yet, so gathers are unaffected.

STEP comes on the import link, while the terms come from the node's own term-list streamer, and nothing
orders the two.
When STEP alone stopped term acceptance, a streamer that stalled on one node had its later terms judged there
on the next step's positions, while a neighbour judged the same terms on the old ones,
so a term near a face could be computed twice or never (R23).
Now every list ends with a marker, and each node judges its whole list on one step's positions.
The rehome unit keeps two flags, ``step_received`` and ``marker_received``, and starts the step
(``step_begin``) when both are set, in whichever order they came.
``step_received`` closes the import side at once, so STEP and the packets behind it wait as before.
The network interface may send the next step's STEP right behind END, before this node's step has ended.
A STEP received after the step's END therefore belongs to the next step and waits, with the packets behind it,
until the step ends: ``step_received`` takes it in the update phase as between steps.
A STEP received earlier in a step, or an END received outside one, has no effect.
``marker_received`` clears ``accept_enable``, which reaches ``term_ready`` through the front end's register
a cycle late.
The front end therefore drops ``term_ready`` itself at the marker's transfer and keeps it low while its
registered pulse (``marker_accepted``) travels to the rehome unit.
The pulse is registered at the port, because ``term_data`` has the smallest budget of any input.
A marker never sets ``term_loaded``, so it gives no tuple and no count.

A writeback that leaves the box keeps the atom as a halo copy.
Take this node's box at [0, 100) and the neighbour's at [100, 200), with atoms A and B sharing a bond and
B at 95.
A moves from 99 to 101.
If the writeback freed A's slot, the bond's centre at 98 would belong to this node, which could no longer find A,
while the neighbour drops the term as outside its box (R20).
So the job asks the directory with a lookup, as for a writeback that stays, writes the new position and
velocity into the slot with its in-use bit set, and then sends the ATOM export (``job_leaving``).
Only an imported DELETE frees a slot.
The next stream-out skips the copy because its position lies outside the box, and a later ATOM from the
neighbour overwrites it as a halo update.

The neighbours' writebacks that export to this node can finish after the network interface has sent END,
so without a mark END could overtake the step's last arrivals (R24).
The block therefore sends one DONE a step, and the network interface sends END to a node only once it has
DONE from every neighbour and has forwarded every atom that came ahead of them.
The rehome unit sets ``done_owed`` when the step starts.
When the job machine is idle after stream-out with no record open, it sends DONE as a job of its own,
ahead of any waiting import packet, so DONE follows the ATOM export of the last writeback.
The step does not end before DONE is queued, which makes it exactly one DONE a step,
also for a step with no home atom.

Two rules of the interface protect the step from the outside.
A writeback that exports an atom waits for an export credit, and the neighbour that owes the credit may
itself be streaming out with its import packets held.
If the integrator then held back its records until its writebacks were taken, stream-out on both nodes
would never end, so the integrator must take every record of a step while its writebacks wait (R15).
A box write changes ``box_lo`` at once, while the rehome unit's upper bound settles over two cycles,
so a box written inside a step could judge one writeback against neither box.
The box must therefore be written between steps (R17).

Protocol models
---------------

Two Murphi models check the ordering rules above, each at the smallest size at which requests collide,
and ``make model`` runs them.
"Protocol and throughput models" records their runs, their sizes and what they leave out.

The message model (``model/messages.m``) covers the step protocol between the front end, the rehome unit,
the directory and the slots.
It has three atoms (one home, one halo, one held by a neighbour) and two slots, and runs one step and the
start of the next, whose STEP may come right behind END, with at most one two-atom term accepted in each step.
It checks that a term never mixes two steps, that no slot is held by two atoms, that every atom has exactly
one owner, and that every run reaches the end of the step.
It leaves out the directory's buckets, moves and stash, configuration packets, resets and packets
between steps, and its write queue has two entries where the RTL has one.

The bank pipeline model (``model/bank_pipeline.m``) runs one position bank cycle by cycle, once for each
revision.
One port sends up to two gathers into a bank of three slots, while the rehome unit makes up to three
operations (a position update, a delete and an arrival with an insert of up to two moves).
It checks that every gather returns the newest write accepted before its grant, with the same ID check
outcome in both revisions, that every resident atom is always in one of its buckets,
and that a resolved window entry always matches the directory.
Its directory has three one-entry buckets in one arbitrated bank and no stash,
and stream-out reads are not modelled.
Its write queue has four entries, which three operations never fill, so it does not cover the full-queue
stall, the only stall of the RTL's one-entry queue.
The write queue proof shows instead that the stall never happens (see Bank grant and write queue).

Writing the models settled these points, which the RTL follows:

- ``term_ready`` rises only once the step's directory commands have completed,
  not only once its position writes are queued.
  Otherwise a term of the new step could miss an arrival whose insert is still waiting.
- Every directory write of an ID cancels its window entry, and a cancel wins over a lookup result in the
  same cycle as far as the window is concerned.
- A delete or a move takes the directory bank pair, and lookups of that pair retry,
  so a lookup never reads an entry in the cycle in which it is written.
- A write that enters the queue in the cycle of a grant is ordered after that gather,
  and with several queued writes to one slot the forward takes the newest.

The message model also fixed the order of a step.
In an earlier version the import packets after STEP were processed at once.
A DELETE then freed a slot, an arrival took it before stream-out got there, and stream-out sent the
arrival to the integrator although its position already belonged to the new step.
So the step's import packets wait until stream-out has read every slot, and position words carry no step
mark (bit 127 stays spare).
An arrival received after STEP is therefore never streamed, or integrated, in that step (R22).
The old order stays in the model behind the constant ``IMPORT_AT_STEP``, and ``make -C model broken``
checks that each such altered copy of a model still fails as it should.

Memories
--------

All 20 macros are the kit's single-port fakeram.
Each sits behind a wrapper with our own simulation model, because the kit's model ORs a write into the old
word.

================= ===================== ===== =====================================================
Memory            Macro                 Count Word
================= ===================== ===== =====================================================
Position bank     ``fakeram_256x128``   8     Position 95:0, ID 117:96, type 125:118, valid 126,
                                              spare 127 (written 0)
Velocity bank     ``fakeram_256x64``    8     Velocity x 20:0, y 41:21, z 62:42,
                                              slot in use 63
Directory bank    ``fakeram_256x64``    4     Two 32-bit entries, entry 0 in 31:0, entry 1 in 63:32
================= ===================== ===== =====================================================

Slots follow a cyclic interleave: slot ``s`` lives in bank ``s mod 8`` at row ``s div 8``,
and its position and velocity sit at the same bank and row.
Atoms loaded in ID order into an empty table therefore land in consecutive banks,
and a term along a chain reads four different banks.
Whether an atom is home or halo follows from its position and the box, so it needs no stored bit.

The free map is bit 63 of every velocity word, set while the slot holds an atom.
The search reads one row of all eight velocity banks in a cycle in which they are otherwise idle,
and checks the eight bits in the next cycle, so it is split over two cycles.
The lowest free bank of the row becomes the candidate, which waits until an arrival takes it,
and the same row is then read again.
An empty map thus hands out slots 0, 1, 2 and on, visiting the banks in turn.
A count of used slots tells the rehome unit when no slot is free.

Clocks and resets
-----------------

``clk_core`` runs everything but the network side of the link interface.
The links, their credit counters and the network side of the two asynchronous FIFOs run on ``clk_net``.
The two clocks are asynchronous.
Each FIFO passes Gray-coded pointers through two-stage synchronizers (``hb_sync``),
and the constraints bound each pointer crossing by a maximum delay of one network period (0.8 ns),
so that the bits of a pointer arrive within one sampling period of each other.

Each reset is asserted asynchronously, released through a synchronizer in its own domain and then used
synchronously, because the kit's scan flops have no asynchronous reset.
There are four synchronizers: each reset in its own domain, and each reset again in the other domain,
where it holds that domain's side of the link interface.
Link logic that keeps running through the other domain's reset takes that reset through a further
register, so that no flop of it samples a reset in the cycle in which it asserts.

What each reset does alone is given in "Home buffer interface", section Resets.
The design follows from one fact.
The credit counters and the two FIFOs mirror state that the network interface keeps outside the block,
and ``rst_net_n`` resets that state too.
If a core reset alone restored the export credit count to 4 while the network interface still held four
flits, the interface would overflow, and a flush could cut an atom between its two flits (R6).
So the credit counters and both pointers of each FIFO reset only with the network reset,
each pointer from the copy of ``rst_net_n`` in its own domain, and never on one side alone.
After a network reset each side holds its link logic until the other side's pointers are seen at zero.
The core side also clears its flit registers with its copy of the network reset, so a partly framed packet is
dropped and no old flit is read again after the release (R25).
A core reset alone leaves the pointers and the framing running.
The import side then reads flits, drops them in whole packets and returns their credits,
and the export side finishes a packet that it has started.

The core side takes its copy of the network reset through a single register, because it must stop reading
the import FIFO before a pointer reset or the first new flit can reach it.
The first new flit is written at least three ``clk_net`` edges after the reset asserts,
so this holds as long as the ``clk_core`` period is less than 1.5 times the ``clk_net`` period
(1.2 ns at the 0.8 ns network clock).

Each domain's own reset is registered once more after its synchronizer (``hb_reset_sync`` with
``REGISTERED``), so that it reaches the registers of the domain as an ordinary register-to-register path,
which the flow repairs and sign-off times like any other, and every register takes it at the same edge.
The assertion reaches that register from the pin through the synchronizer's clear arc within the cycle,
which the constraints bound, so the register samples the asserted pin at the first edge after it falls,
and the registers of the domain act on it at the second.
No output is gated by the reset.
``term_ready``, ``tuple_valid``, ``intg_out_valid`` and ``intg_wb_ready`` are registers (see Port budgets),
so they keep their values up to the edge at which the registers act on the reset, and fall at that edge.
We call it the void edge.
A transfer at the void edge is void, because the registers that would take a term or writeback clear at the
same edge, and the state that a tuple or record came from is cleared with them.
The block drops the term or writeback, and the user must drop the tuple or record ("Home buffer interface",
section Resets).
A port register with an asynchronous clear would lower the outputs at the assertion, but the kit's scan flop has
none.

A core reset also clears the valid bits of the directory and position words and the in-use bits of the
velocity words.
The flip-flop state clears at once, but the SRAM words need a 256-cycle sweep after release,
one row of every bank per cycle.
``term_ready`` and ``intg_wb_ready`` stay low until the sweep ends.

Test
----

Scan replaces every flop except the synchronizer stages.
The scan flops are swapped in at the floorplan, so that placement and timing see the scan mux,
and the chains are stitched by location after global placement.
Each domain's flops are ordered in a serpentine over 10 um bands of the die and cut into equal chains.
The kit's scan flop has only an inverted output, so every chain inverts at each stage.
There are nine chains.
Chains 0 to 7 run on ``clk_core`` and chain 8 on ``clk_net``, so no chain crosses a domain,
and no chain ends on a synchronizer stage.
In scan shift both clocks run at 10 ns (100 MHz).

Clock gates sit behind ``hb_clock_gate`` on the storage of the assembly entries, the tuple output and its head
register, the write queue, the rehome job register, the stream-out buffer and its head register, and the FIFOs.
The gate's test enable is driven from ``scan_en``, so every gated flop shifts.
``scan_en`` reaches the SE pins of the scan flops and clock gates through a buffer tree of its own, built at
placement from the port buffer, a root, branch buffers and leaf buffers of about 56 pins each.
Every SE pin must be at most four buffers from the port, because a deeper tree settles later in scan shift
and costs area.
``test_mode`` makes each reset synchronizer pass its reset pin straight through,
so that the tester controls the reset of every flop.

Throughput and the sustained workload
-------------------------------------

The peak is one term a cycle.
Four ports give four reads a cycle, and eight banks can each serve one.
The sustained figure falls below the peak for three reasons:
reads that collide in one bank, directory lookups that collide in one bank pair,
and bank cycles taken by the rehome unit.
Loading atoms in ID order puts the four atoms of a term along a chain in four banks,
the reuse window keeps the directory well below its two lookups a cycle,
and rehome traffic falls mostly between gather phases.
Collisions that remain are absorbed by the assembly buffer, whose depth lets later terms overtake a term
that waits.

The cycle model (``model/cycle_model.py``) predicted the figure ahead of the RTL.
It feeds the 4,031 proper dihedrals of a protein-like topology of 1,536 atoms, loaded in ID order,
through the stage latencies of the plan's stage table, with the directory at the rate that it really reaches
and a share of bank and directory cycles taken by the rehome unit.
These are its figures with one request offered per port, as in the RTL,
from "Protocol and throughput models", section Throughput (seed 1).

========== ======== ================ ===============
ASM_DEPTH  Rehome   Round-robin      Oldest first
========== ======== ================ ===============
6          5%       0.756            0.807
8          0%       0.755            0.869
8          5%       0.724            0.818
12         5%       0.698            0.820
========== ======== ================ ===============

With round-robin, a deeper buffer makes things worse.
Along a chain consecutive terms read the same banks shifted by one, so a younger term's request often wins
the bank that an older one waits for, and the older term holds its assembly entry longer.
Granting the oldest request first removes this, and the figure then no longer depends on the depth from 6
upwards.
Offering each port's two oldest requests adds about 0.025 but needs a second arbitration pass in the
one-cycle grant, so the RTL offers one.

The model's figures are not the RTL's (R16).
Its window replaces 16 entries in order with two free lanes, while the RTL has four columns and sends
waiting entries one at a time.
Its latencies follow the plan's stage table, which grants the reads of a term with a miss one edge earlier
than the RTL does.
The depth is therefore chosen from the workload run on the RTL, not from the model.

The figure that counts is measured by the testbench's workload run (``+test=workload``, seed 1),
``terms_per_cycle``, which is the specification's goal ``bench_terms_per_cycle``.
The run builds its workload as follows.

- Box: lower corner (0x30000000, 0xA0000000, 0xF8000000), 2^28 on each side.
- Topology: four chains of 30 residues. Each residue adds its atoms in ID order: N, CA, C and O;
  a side chain of 0 to 4 atoms (a uniform draw) hanging from CA, in which the fourth atom is sulphur with a
  chance of 30% and otherwise every atom is carbon, and in which, with a chance of 35%, the second atom
  instead carries two atoms and the chain ends there; then H on N (not in a chain's first residue), H on CA,
  and, with a chance of 50% where there is a side chain, H on its first atom.
  N bonds to the C of the residue before. Each atom lies at its parent's position plus a signed draw up to
  0x600000 on each axis. An atom takes its offsets, x, y and z, when it is added, after its sulphur draw, and
  the branch draw follows the second side-chain atom. A chain's first N lies at the box's centre (its lower
  corner plus 0x7FFFFFF) plus, on each axis in turn, a signed draw up to 0x7FFFFFF and one up to 0x1FFFFFF.
  An atom's neighbours are kept in the order in which their bonds were made, the parent first.
- Loading: each atom as an ATOM packet, in ID order from 0x12000, before the list.
- List: the bonds (for each atom in ID order, each neighbour with a higher ID), then the angles (for each
  atom in ID order as the centre, each pair of its neighbours in neighbour order), then the four-atom terms.
  For each atom b in ID order these are the proper dihedrals a-b-c-d, for each neighbour c of b with a
  higher ID, each other neighbour a of b and each neighbour d of c other than a and b, followed, where b is
  a carbonyl C with a residue after it, by its improper (C, CA, the next residue's N, O).
  The impropers thus stand among the dihedrals, each after those of its C.
  ``term_valid`` and ``tuple_ready`` are always high.
- Arrivals: water and ions, an eighth as many atoms again, as ATOM packets with IDs 0x30000 + 3i, O for
  every third and H otherwise, 70% of them inside the box. They are sent from the start of the list on, with
  each ``clk_net`` cycle of the import link left idle with a chance of 85%. No term names them.
- Window: the four-atom terms less 64 at each end. The figure is the number of acceptances in the window
  less one over the cycles from its first acceptance to its last.

The draws come from the bench's one generator (xorshift64 with shifts 13, 7 and 17, started at
0x2545F4914F6CDD1D xor the seed times 0x9E3779B97F4A7C15, a draw being the upper 32 bits), which the bench's
per-cycle drivers draw from as well.
A choice among n values is a draw modulo n, a chance of p% a draw modulo 100 below p, and a signed draw up
to r a draw modulo 2r + 1, less r.
At seed 1 the build starts at the generator's 612th draw, so the side chains and positions are exactly those
of the bench at seed 1: 1,056 atoms (8.8 a residue), 1,052 bonds, 1,667 angles, 2,444 four-atom terms and
132 arrivals.
The 0.75 holds for this workload at ``ASM_DEPTH`` 6, and only for it: the same terms in another order give
another figure.
A step follows, so that the same run gives the switching activity of the rehome unit for power analysis.

Record W1 gives these figures of the workload run, before and after the port queue's space flag counted
the pop of the same cycle (see Bank grant and write queue).

========== ======== ======== =================================
ASM_DEPTH  Before   After    Cells
========== ======== ======== =================================
6          0.753    0.753    about 1,800 fewer than at 8
8          0.766    0.779
12         0.766    0.779
========== ======== ======== =================================

The workload falls short of the cycle model mainly through bank conflicts.
In the testbench's topology 45% of the four-atom terms have two atoms in one position bank, against 23% in
the cycle model's, because its residues average 8.8 atoms and an atom and its counterpart in the next
residue land eight slots apart.
We did not change the bank mapping to suit this workload.

The first synthesis came out far above the planned size (record P1), so ``ASM_DEPTH`` is 6, the depth
nearest the plan.
At 6 the assembly entries limit the rate.
The workload run gave 0.753 there (record W1), which meets 0.75 by 0.003.
The specification allows 0.65 at this depth, but both revisions must meet 0.75 on the testbench's
workload, so the margin is thin.
Record W1 was taken before the lookup request register, which adds an edge for a term with a miss.
The workload run on the current RTL gives 0.755 for both revisions (record W2).

Floorplan
---------

We count utilization as the sign-off command does: standard cells, taps and macros over the core area.
The core runs the full width of the die and stops one row (0.27 um) short of the top and bottom edges,
so that the outer rails get their via stacks.
The floorplan script derives the die from the synthesized netlist's own cell area in the same way.
The plan sized the block before any synthesis, and the cell figures of this table are the plan's estimate.

========================================= =================== ==========================================
Item                                      Area (um2)          Source
========================================= =================== ==========================================
Cells and taps, synthesized with scan     about 7,800         plan's estimate, about 37,500 cells
20 macros                                 19,663              kit LEF, 16.72 x 84 and 16.72 x 42 um
Core at 50%                               about 54,900        (7,800 + 19,663) / 0.5
========================================= =================== ==========================================

A 1.6:1 landscape outline of 54,900 um2 is about 296 um wide and 185 um high.
After the final drop the plan expects the logic to grow by about 8%, to about 8,400 um2, and the same
outline to be about 51% full with macros counted.
The specification's 54% after the drop is the 50% starting figure scaled by that 8%,
which is how a standard-cell-only count behaves, so we report both figures for each revision (R14).
Counting standard cells alone at 50% would have given a core of about 238 by 148 um.
A position column of two 84 um banks does not fit in 148 um, so that outline was not an option.

The plan expects the 37,500 cells at synthesis to grow to about 49,000 as placed, with timing repair, the
clock tree and the hold buffers at the 1,992 SRAM inputs.
The split by unit is the plan's estimate too.

=============================================================== ======================
Unit                                                            Cells at synthesis
=============================================================== ======================
Assembly buffer, ``ASM_DEPTH`` = 8 (about 900 per entry)        7,000
Crossbar, bank output and port registers                        3,700
Bank grant, write queue                                         3,000
Front end, reuse window                                         4,000
Directory control, stash, moves                                 1,500
Midpoint filter and tuple output                                5,000
Rehome unit, free map, stream buffers                           8,500
Link interface, FIFOs, configuration                            4,800
Total                                                           about 37,500
=============================================================== ======================

The first synthesis and placement at full size (record P1) measured far more.
That run had ``ASM_DEPTH`` 8 and came before the lookup request register.

=============================================== =================== ==========================
Figure                                          Plan's estimate     Record P1
=============================================== =================== ==========================
Cells at synthesis (with the 20 macros)         about 37,500        59,993
Flops, clock gates at synthesis                                     14,918 and 68
Cells after placement and design repair         about 49,000        74,147
Die (um)                                        296 x 185           310.824 x 194.940 (1.594:1)
Utilization, cells, taps and macros over core   50%                 49.77%, 51.16% placed
Standard cells over the core less the macros                        25.54%
=============================================== =================== ==========================

Record W1 then set ``ASM_DEPTH`` to 6, which comes nearest to the planned size and saves about 1,800 cells
against 8.

The plan's estimate was made before any synthesis and undercounts the logic by about 60%, so the planned
size is corrected here from a measured run rather than by padding or cutting function. Run S5, the run of
record of release 1.0 (commit ``1346fd5``, ``ASM_DEPTH`` 6, the one-entry write queue and registered outputs),
gives the cells of each unit of the base revision at each step. Cells that synthesis leaves without a
hierarchical name are counted with the unit that they feed (``make sizes``, ``scripts/unit_sizes.py``).

======================= ========== ======== ======== ======== ======== ======== ========
Unit                    Synthesis  Flops    Placed   Final    Tree     Hold     Repair
======================= ========== ======== ======== ======== ======== ======== ========
``u_front_end``         10,753     1,444    10,756   11,389   305      315      1,302
``u_directory``         5,613      771      5,600    5,811    167      40       498
``u_gather``            25,619     7,277    27,483   30,326   1,430    1,270    4,688
``u_rehome``            4,295      1,114    4,855    5,275    181      221      838
``u_link``              3,352      1,998    3,541    4,317    412      349      350
``u_config``            1,211      267      1,221    1,279    45       13       62
top level and resets    9,075      1,587    9,928    10,433   208      291      1,589
clock tree, shared                                   459      457               2
tap cells                                   8,819
Total                   59,918     14,458   72,203   69,289   3,205    2,499    9,329
======================= ========== ======== ======== ======== ======== ======== ========

Placed counts every standard cell after placement and design repair, taps included. Final counts the
standard cells of the final netlist without taps and fillers; of them, Tree, Hold and Repair are the clock
tree's cells, hold repair's, and those of port buffering and timing repair. The top level holds the
registered outputs. The final revision, in the same run, has 62,230 cells at synthesis, 73,676 placed and
70,762 in its final netlist, with 3,387 in its tree and 2,415 hold buffers. Run S7, the base's run of record
since (record S7), has the same cells at synthesis and after placement and the same tree, and 69,464 cells in
its final netlist, with 2,549 hold buffers and 9,454 of repair (``make sizes RUN=S7``). Its 58 useful-skew
buffers (``skew_buffer_``, 45 of the route stage and 13 of the ECO stage) count in Final and in none of Tree,
Hold and Repair, since ``scripts/unit_sizes.py`` does not know their name.

=============================================== =================== ======================
Figure                                          Plan's estimate     Corrected plan
=============================================== =================== ======================
Cells at synthesis                              about 37,500        about 60,500
Cells as placed, taps included                  about 49,000        about 72,500
Cells in the final netlist, without taps                            about 69,500
Of these, clock tree and hold buffers                               about 3,200 and 2,500
=============================================== =================== ======================

The corrected plan keeps the plan's die: the outline was frozen from the synthesized netlist's own area at
50%, so the larger count was already in it. The final revision added about 8% at synthesis in its first
placement (run F3) and 3.9% in run S5.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``a33170c``.
Its synthesized netlist has 60,523 cells with the 20 macros (14.7% SLVT), and the floorplan script gave it a
die of 310.176 by 194.400 um, 60,298 um2 at 1.596:1, with 49.78% utilization (cells, taps and macros over the
core) and 25.38% for the standard cells over the core less the macros.
That die is frozen in ``flow/outline.tcl``, so every later netlist, the final revision's included, keeps the
outline, the pins and the macro placement.
From the freeze on, an RTL change needs a reason from a report, a review or a failing test, given in its
commit message.
The first such changes are the second review's (R20 to R25): the halo copy on export, the end-of-list marker
and the DONE packet.
The column and pin positions below are those of the plan's estimated die of 296 by 185 um.
The floorplan script derives the same arrangement on the frozen die.

Keep-out
~~~~~~~~

The node's process and thermal monitor takes a 25 by 25 um keep-out centred a third of the way in from the
west edge and at mid-height, about x 86 to 111 and y 80 to 105 on the estimated die.
It has no cells and no routing on M1 to M4, and the rows within 1 um of it are cut.
The top level places the monitor there because the crossbar hub around it is the centre of the position
banks and of the switching power, which makes it the node's hot spot.

Macro columns
~~~~~~~~~~~~~

Every macro column is full height, with two stacks of 84 um on either side of a 12 um routing gap at
mid-height, in line with the keep-out.
A position column holds one bank in each stack, and the directory column and each velocity column hold two
42 um macros in each stack.
That makes 180 um of the estimated 185, and the rest is the margin at the top and bottom.
The stacks sit on a 2.16 um grid, common to the rows and the M4 tracks, so that the macro pins are on track.
Channels in which cells sit are at least 14 um wide, so that their rows get taps,
and the rows are cut 1 um from every macro.

The macro pins are on the macro's west side in R0, so a column whose pins face east is placed MY.
No macro is rotated, and every macro sits on the placement grid.
The positions below follow from the estimated die.
The script sets the channel widths and derives the columns from the die and the keep-out.

======== ================ ======================== ======= ==========================================
Column   x (um)           Macros                   Orient  Pins face
======== ================ ======================== ======= ==========================================
C1       0 to 16.7        position 0, 1            MY      east, into a channel of about 23 um
C2       40 to 56.7       position 2, 3            MY      east, into the hub (29.5 um to the keep-out)
keep-out 86 to 111        none
C3       125 to 141.7     position 4, 5            R0      west, into the hub (14 um from the keep-out)
C4       155.7 to 172.4   position 6, 7            R0      west, into a 14 um channel
D        172.4 to 189.2   directory 0 to 3         MY      east, into the front end
V1       245 to 261.7     velocity 0 to 3          R0      west, into the rehome unit
V2       261.7 to 278.4   velocity 4 to 7          MY      east, into a 17.6 um channel
======== ================ ======================== ======= ==========================================

The crossbar hub fills the space between C2 and C3 around the keep-out.
The front end and directory control sit in the north half of the 56 um channel between D and V1,
under the term pins, and the rehome unit and the link FIFOs in its south half, over the link pins.
The strip east of V2 holds the integrator port registers.

Pins
~~~~

Each group is spread evenly over its span, in port order, on the routing tracks.
North and south pins are on M5 and east and west pins on M4.

======= ================================================= ===================================
Edge    Pins                                              Span
======= ================================================= ===================================
north   ``tuple_*`` (458)                                 between C2 and C3
north   ``term_*`` (130)                                  between D and V1
south   ``imp_*``, ``clk_net``, ``rst_net_n``, ``exp_*``  between D and V1
        (262)
east    ``intg_out_*`` (194)                              upper half
east    ``intg_wb_*`` (194)                               lower half
west    ``clk_core``, ``rst_core_n``, ``scan_en``,        the mid-height gap of C1
        ``test_mode``, ``scan_in``, ``scan_out`` (22)
======= ================================================= ===================================

Each group sits over the logic that drives or receives it, and no pin lies over a macro.
The tuple pins need 458 sites in about 66 um, which is three M5 tracks a pin.
The west pins use the gap in C1 because C1 is otherwise full height.

Layers
~~~~~~

Signals use M1 to M7 (the router takes M2 to M7 for signals and M4 to M7 for clocks), and power uses M8
and M9.
The grid has M1 and M2 rails and M9 straps 1.6 um wide at a 10.8 um pitch, with a via stack from M2 to M9
at each crossing, kept to two cuts wide so that it leaves most of the M3 to M7 tracks under the strap free.
The M9 straps are the block's supply pins.
M8 runs along the rails, so over the rows an M8 strap would either cover a rail of the other net or need a
wall of vias down to its own rail, which would block M3 to M7.
M8 straps are therefore placed only over the macro columns, 0.24 um wide at a 7.68 um pitch, where they tie
the M9 straps together.
At the 10.8 um pitch every 16.7 um macro has at least one VDD and one VSS strap over it, and its M4 supply
stripes are tied up to M9 where the straps cross them.
The crossbar buses cross the keep-out and the macro columns on M5 to M7 and pass through the mid-height
gaps on the lower layers.

The floorplan check (``scripts/check_floorplan.tcl``) holds the placed database to the utilization, the
keep-out, the macro placement and orientation, the pin edges and the routing layers above.
The final revision starts from the base revision's floorplan database,
so the die, pins and macros are the same by construction, and a script compares the two placed databases.

Timing
------

The core period is 937.5 ps, which leaves 909 ps after the 28 ps setup uncertainty.
Setup is checked at the slow corner (0.63 V, 100 C) with 5% OCV, and hold at the slow and fast corners with
10 ps uncertainty.

The fakeram has a typical view only, so its figures carry a 10% derate at every corner.
Its 218 ps read becomes 240 ps and its 50 ps setup and hold become 55 ps.
Every figure on an SRAM path is therefore an estimate resting on a typical-only model.

The 1,992 SRAM inputs each need 65 ps of hold (55 ps and the 10 ps uncertainty), which is about five hold
buffers each if nothing is done (R12).
The SRAM clock pins are taken off the tree builder's macro tree and hung on their own branch of the register
tree, about 50 ps ahead of the flops that drive them.
This covers most of the hold requirement, and it moves 50 ps from the paths into the SRAMs to the paths out
of them.
The remaining hold buffers are budgeted in the plan's estimate of 49,000 placed cells, and the first
clock-tree run is to record their count.
Record P1 checked hold with ideal clocks only (+8.9 ps).

=================================================== =================================================
Path                                                What it holds
=================================================== =================================================
Port queue head to the position SRAM address        compare with the write queue slot, AND-OR over
                                                    the registered age order, row select, 55 ps
                                                    setup, 50 ps less for the clock advance
Position SRAM to the bank output register           240 ps read, 50 ps earlier by the clock advance,
                                                    22-bit ID compare
Bank output register to the port register           up to about 170 um from C1, an AND-OR of eight
                                                    words with a select registered a cycle ahead
Assembly candidate to midpoint stage 8              ``ASM_DEPTH``-way AND-OR of 416 bits, then
                                                    32-bit subtractions
Term register to the lookup request register        64 compares of 22 bits, allocation, lane pick,
                                                    choice of the waiting entry
Lookup request register to the directory SRAM       hash, pair arbitration, row select, 55 ps setup,
address                                             50 ps less for the clock advance
Free map search                                     split over two cycles
=================================================== =================================================

The final revision adds the forward's leg to the AND-OR in front of the port register, a ninth word beside
the eight bank output registers.
The leg never selects anything in this block, but it is in the netlist and must meet timing in the same
placement.
The base revision therefore closes that path with the extra leg's delay and its select-line buffering still
in hand, and this margin is to be measured when the final revision is first placed and timed.

The first placement at full size (record P1, ``ASM_DEPTH`` 8, before the lookup request register) gave these
setup figures at the slow corner with ideal clocks.

======================================== ============== ===================
Endpoint group                           Endpoints      Worst slack (ps)
======================================== ============== ===================
Front end to the directory SRAM address  53             -170.7
Front end to the window                  32             -142.4
Bank to bank                             158            -59.9
Assembly buffer to the midpoint filter   66             -57.5
Bank to port queue                       460            -50.3
Rehome unit and writeback inputs         the other 79   -53.7 and -20.1
All                                      848            -170.7 (TNS -24,125)
======================================== ============== ===================

The worst paths ran from the term register through about 24 stages of window compare, choice of the
waiting entry, hash and pair arbitration, across the hub to the directory column.
We split them with the lookup request register, and setup repair became part of the placement stage,
so that the placement figure is the one that the clock-tree stage starts from.
No record yet gives the figures of the RTL with the lookup request register.

SLVT cells may make up at most 35% of the cells.
Synthesis maps flops, ties and buffers to LVT and reports the SLVT share, which record P1 gives as 15.5%
(LVT 26.5%, RVT 58.0%).

Port budgets
~~~~~~~~~~~~

A budget is the external delay on every port of an interface, in and out, counted from the mean clock
arrival at the registers.
The registers at the ports must have their clock within the sign-off command's ASAP7 skew limit
(5% of the period or 30 ps) of that mean arrival.

================================ ========= ============ ==================
Interface                        Clock     External     Left inside
================================ ========= ============ ==================
Term input                       core      470 ps       439 ps
Tuple output                     core      330 ps       579 ps
Integrator stream-out, writeback core      375 ps       534 ps
Import and export links          net       360 ps       412 ps
Every other port                 its own   40%          60% less 28 ps
================================ ========= ============ ==================

The inside figure is the period less the uncertainty and the external delay.
The term input has the least, so ``term_ready`` comes straight from a register and ``term_data`` goes
straight into the term register, with the window compare a cycle later.
In scan shift every port has 40% of the 10 ns period outside.

Every output comes straight from a register, so each output budget holds only the clock-to-output delay
and the wire.
The kit's flop has only an inverted output, so the netlist has one inverter between flop and pin.
The exceptions are the two spare bits of ``intg_out_data``, which are tied low, and ``scan_out``, which the
chains drive once they are stitched.
The handshake outputs are worked out a cycle ahead from the next state of their units, which keeps their
cycle timing.
The tuple output and stream-out copy the entry that becomes the head into a head register, whose select
comes from the pointer before the edge, so ``tuple_ready`` and ``intg_out_ready`` reach the head register only
through its clock gate.
The gate's enable is the transfer, or while nothing is offered the offer rule on the next state without a
transfer, so each ready input reaches it through one AND-OR (run C6 had -73.1 ps at SS on the stream-out
gate's enable, which waited for the whole next state).
A transfer that leaves nothing offered therefore loads the head register too, and its data ports are
undefined while their valid is low.
``intg_wb_ready`` applies the rehome unit's job selection to its next state and to the import framing's
packet offer of the next cycle, both taken for a cycle in which no job starts, and is low after a cycle that
starts one.
For such a cycle the next job state, sweep, DONE and import window are exact, and the offer is high whenever
``imp_pkt_valid`` will be, so the register is high only where the old rule on the present state holds.
A writeback and an import packet therefore never start together, and a writeback is never taken in a cycle
that turns to DONE.
A k-induction proof of the rehome unit with the import framing, all other inputs free, shows this
(``make formal``), and the testbench checks it in every run.
The offer counts a first flit that is read from the import FIFO in the same cycle as a whole packet,
because that FIFO crosses from ``clk_net`` and its words feed only the flit registers.
So when the first flit of an ATOM packet arrives while the import has its turn, ``intg_wb_ready`` can stay
low for one cycle in which a writeback could have been taken.
The paths of record S2's -18.7 ps at 12 ``intg_out_data`` outputs, from the stream-out read pointer through
the record select, now end at the head register inside the block.
