========================
Ararat-WM specification
========================

Ararat-WM is the wave manager that sits beside the traversal unit in every
compute unit of the shader core. Ray-query results come back one lane at a time,
and in every cycle the block picks one partly returned wave and decides whether
it stalls, proceeds with the lanes it has, or first swaps lanes with another wave
at the same program counter so that it proceeds fuller. A swap never moves a
thread to another lane position, so the register file needs no crossbar. It only
has to know which wave's registers a lane position now uses, and the block keeps
that in the lane-to-home-wave map and sends it with every write-back.

The block is one flat level, top module ``ararat_wm``, in the ASAP7 PDK. It is
signed off at 1.15 GHz. The same routed database is then taken to 1.2 GHz by
timing ECO rounds, with the RTL, the macros, the pins and the clock tree frozen.
What is seen at the ports and registers, and every outcome that verification
checks there, is given in *Ararat-WM interface*. This document covers how the
block works inside and how it is laid out.

Sizes
=====

================================  ==========================================
Item                              Value
================================  ==========================================
Wave slots (``WAVE_SLOTS``)       33, accepted range 24 to 64
Lanes per wave                    32
Reconvergence entries per slot    16
Program counter                   32 bits
Wave ID on every port             6 bits, equal to the slot index
Lane result                       76 bits, of which 64 are the hit record
Hit-record banks                  16 ``fakeram7_128x64``
Reconvergence macros              ceil(``WAVE_SLOTS`` / 16) ``fakeram_256x128``, 3 at 33 slots
Lane-map macros                   2 ``fakeram7_128x64``
================================  ==========================================

``WAVE_SLOTS`` is the only sizing parameter, and it is set to come nearest
80,000 cells. Synthesis at the slow corner gave 85,591 cells (19,436 of them
flops) at 33 slots, 89,407 at 36 and 95,895 at 40, and 99,158 at 48 on an
earlier RTL. Three ``fakeram_256x128``, and so the 21 macros of the
requirements, need at least 33 slots, so 33 is the closest size (6.7% over). The third reconvergence macro then holds slot 32 alone. Every unit is
present at every size, so the block is never built in a reduced form.

Units
=====

===================  ===========================================================
Module               Job
===================  ===========================================================
``wm_ingest``        traversal handshake, input and skid registers, parity and tag checks, steering into the bank write queues
``wm_hit_store``     16 hit-record banks with one write queue each, write-back reads, one commit port per bank
``wm_scoreboard``    per-slot state (PC, masks, links, stack depth, age, timers), clock gated per slot
``wm_select``        eligibility and the oldest-first pick by age matrix
``wm_matcher``       broadcast of the picked slot, PC compare and gain popcount per slot, argmax
``wm_decide``        stall, proceed or swap, partner revalidation, decision updates, issue register
``wm_arrival``       sequencer arrivals, legality and hold checks, parking store, ``seq_applied``
``wm_reconv``        reconvergence table, push and pop
``wm_lane_map``      lane-to-home-wave map, swap updates, reads for write-back, valid flops
``wm_writeback``     write-back job queue, the four-beat burst, release of links, tag hold
``wm_status``        core-domain counters and sticky status bits
``wm_axi_regs``      AXI4-Lite slave and configuration registers on ``axi_clk``
``wm_sram_128x64``   wrapper of ``fakeram7_128x64``
``wm_sram_256x128``  wrapper of ``fakeram_256x128``
``wm_clock_gate``    wrapper of ``ICGx1_ASAP7_75t_L``
``wm_sync``          two-flop synchronizer, used for the two resets only
===================  ===========================================================

Every macro output is registered before any further logic, and every macro
input is driven straight from a flop. The macros are single-port with a
registered read, so read data is valid in the cycle after the access.

Slot state
==========

A slot holds one wave from its first query until every lane of the wave has
proceeded. The scoreboard keeps the following for each slot.

====================  ======  =========================================================
Field                 Bits    Meaning
====================  ======  =========================================================
pc                    32      program counter of the current group
group                 32      lanes of the current group, the lanes that are decided together
ready                 32      lanes whose hit record is in a bank and not yet sent
traversing            32      lanes whose ray is still out
displaced             32      outgoing link, lanes whose thread now runs in the partner
partner               6       slot that received the displaced threads
incoming              1       incoming link, some lanes hold threads of the source, or the source still borrows
source                6       slot that those threads came from
depth                 5       reconvergence stack depth, 0 to 16
waiting               1       the current group has not yet proceeded
popping               1       a return's stack read is in progress
wait start            32      time stamp (free-running cycle count) at which the group started waiting
age                   32      order against every other slot (age matrix, upper half stored)
in flight             1       picked and not yet decided
borrowing             1       displaced lanes still hold ready threads of the partner
lent                  1       a partner holds ready threads whose records are at this tag
back-off              7       flag and the low 6 bits of the stall's time stamp
====================  ======  =========================================================

A slot is *waiting* while its current group has not yet proceeded or a
return's stack read is in progress. It is *split* while its stack is not empty,
and it then waits for a return unless a further query has given it a new group.
A slot that is neither is *idle*.

Pipeline
========

Cycle 0 is the cycle in which ``trv_valid`` and ``trv_ready`` are both high.
The counts below hold without contention, that is with the bank free of
write-back reads, no older eligible slot, an empty issue register and room
in the write-back job queue, and for a popped group no push to the same
reconvergence macro in the cycle of its stack read.

=====  ========================================================================
Cycle  Stage
=====  ========================================================================
0      handshake, the beat is registered at the west edge
1      parity and tag checks, steering into the bank write queues
2      lane check and commit, the commit port sets the lane's ready bit (visible in cycle 3)
3      bank write of an accepted result, eligibility and oldest-first pick, the picked slot is marked in flight
4      picked slot's state copied into the picture register that every slot reads
5      PC compare and gain count in every slot, registered as a thermometer of 32 steps
6      largest gain (oldest partner on ties), partner reserved
7      partner's current ready lanes and flags re-read, swap mask, its popcount, timeout
8      decision and all its updates, issue register loaded
9      ``iss_valid`` high at the port
=====  ========================================================================

The decision takes two cycles, because the gain popcount, the sum of gain and
ready count against the threshold and the update fan-out to every slot do not fit
one cycle at 1.2 GHz. A slot is in flight from its pick to the end of cycle 8,
and its partner is reserved in cycles 7 and 8.

Latency
-------

A result that leaves its group with no traversing lane reaches its decision in
cycles 7 and 8, and the edge after cycle 8, the eighth after the result's
transfer, loads the issue register. It is the ninth edge when the result commits
in cycle 7 of a decision of its own slot, which can pick the slot again only one
cycle later. The specification's limit is 10 edges. The two spare cycles cover the
common kinds of contention. A commit can wait one cycle behind a write-back
read, because a bank is never read in two consecutive beats, and a pick can go
to one older slot first. The limit applies to a slot that can be decided. For a
lane left behind by a partial proceed it counts from the later of the lane's
commit and the slot's return, since a slot runs one group at a time. A return
starts its stack read in the cycle after its handshake, and the popped group can
be picked in the fifth cycle after the handshake. The issue register is then
loaded at the tenth edge after the return's handshake, exactly at the limit, so
this path has no margin left (``+test=reconv`` measures 10 for every level).

Select loop
-----------

The eligibility update, the 33-way oldest-first pick and the in-flight
write-back close in one cycle, so a slot picked in cycle *n* is not eligible in
cycle *n* + 1. The pick has two kinds. A *preferred* pick takes the oldest
slot that is waiting, has completed any stack pop, is not in flight from a
preferred pick, not reserved as a partner, not in back-off and not in the cycle of its own fallback
decision. Only in a cycle without such a slot does a *fallback* pick take the
oldest waiting slot that has been in back-off for at least 16 cycles, is in no
flight, is not reserved and is not at the PC that the matcher compared in the
cycle before. The matcher's partner registers of cycles 7 and 8 are the
reservation, and the pipeline carries the kind of each pick.
A decision is made in every cycle in which a slot can be picked under these
rules.

A slot in flight from a fallback pick stays available. It is a partner
candidate for every other pick, and a commit that ends its back-off lets it be
picked again as preferred. A fallback decision that comes after such a choice
or pick is spoiled, because its picture is stale, and is made as a deferral
(counted as a stall, with no change of state and no back-off). This keeps the latency of a slot that
gets its last result during a fallback flight at the normal length, or one edge
more for a commit in cycle 7 of the fallback decision itself, and it lets
a stalled slot in back-off give its ready lanes to a slot at its PC (see
*Swaps between waiting slots*).

Two fallback flights can choose each other. The later match then runs in
cycle 6 while its own slot is already reserved, so its decision will be a
deferral anyway. A match from a fallback pick whose slot is reserved or spoiled
in cycle 6 therefore does not spoil its partner's decision, and of two fallback
picks in consecutive cycles that choose each other the earlier one swaps.
Without this exception both would be deferred, and with no results the pair
would repeat that at every fallback pick.

Age changes only at a first query, which makes the slot the youngest. Further
queries and returns keep it, and after a reset a lower slot index is older.

The picture is copied in cycle 4 and takes in the picked slot's commits of
cycles 4 to 6. Every flag that the pick reads is a flop, so no combinational
path runs from the decision to the pick.

Decisions and swaps
===================

For a picked slot A, let R be its ready lanes and T its traversing lanes, both
taken within its current group. The decision goes as follows.

1. Partner. The matcher chooses the slot B with the largest gain among the
   slots at the same PC that are waiting, not in flight from a preferred
   pick, not popping, not split, not reserved, have no live incoming link and
   were not picked. A slot in flight from a fallback pick is a candidate. The
   gain mask is X = T(A) & R(B), less A's foreign lanes and B's displaced
   lanes, with each mask taken within its slot's current group. The oldest
   partner wins ties. The matcher's count only chooses B.
2. Revalidation (cycle 7). B's ready lanes and flags are read again, and X and
   its gain are formed anew from them. Lanes of A that commit in cycle 7 are
   left out of X, and a commit in cycle 8 on a lane of X drops the swap. The
   swap is also dropped if B no longer qualifies, if A has a live outgoing link
   (displaced lanes), if the gain is below max(1, ``MIN_GAIN``), if
   ``SWAP_ENABLE`` is clear, or if the map update queue has no room.
3. Proceed or stall (cycle 8). A proceeds with R if T is empty, if R is not
   empty and popcount(R) is at least ``PROCEED_THRESHOLD``, or if R is not
   empty and the group has waited at least ``TIMEOUT`` cycles. Otherwise A
   stalls. A slot whose foreign lanes are still traversing never proceeds
   partly, and its timeout does not apply. A partial proceed with a full stack
   (depth 16) is not allowed either, so A stalls instead. The wait counts from
   the group's start (its arrival, or the popped entry's counter) to cycle 7.
4. Swap. A valid swap is made when it fills a partial proceed or when A was
   taken by a fallback pick: A proceeds by step 3 without it, or A proceeds
   partly by step 3 with X counted in (R | X ready, T without X, some of T
   left), or the pick was a fallback pick. Otherwise it is not made, and A is
   decided without it (*Which swaps are made*). A swap that is made is
   counted in by the proceed rules of step 3. For the lanes in X, B's ready
   threads move to A, and A's traversing threads move to B (B.traversing
   gains X, B gets an incoming link from A, and A.displaced gains X). The map
   words of A and B exchange the home waves of the lanes in X.
5. Deferral. A proceed needs an empty issue register at the start of cycle 8
   and room in the write-back job queue. Otherwise it is deferred, which counts
   as a stall but changes no state and starts no back-off. A deferral drops the
   swap as well, since it changes nothing.

When A proceeds with the swap, its write-back job reads the lanes of X at B's
tag. When A stalls after a swap, which only a fallback pick allows, the lanes of X in A hold B's former threads,
which are ready and whose records stay at B's tag. A is then *borrowing* and B
has *lent* those records until A's next proceed, which carries every borrowed
lane and reads them at B's tag. Meanwhile a new query for B is held, because
its results would overwrite the lent records. If B's own write-back releases
A's displaced lanes first, they stay marked until A proceeds, so the borrowed
lanes remain known.

A proceed clears the ready bits of the proceeding lanes, loads the issue
register and pushes one write-back job. A full proceed leaves the slot idle with
its stack as it is, or split if entries remain. A partial proceed pushes a
reconvergence entry and leaves the slot split. The issue register has one entry
and ``iss_ready`` is not part of the decision, so proceeds come at most every
other cycle. Write-back limits them to one per four cycles over time anyway.

A stall starts the back-off, unless the slot had a commit in cycle 7 or 8. The
back-off ends when the slot gets an accepted commit, an arrival or a pop, or
64 cycles after the stall. The count is derived below.

The decision counts decisions, proceeds, swaps, stalls and splits (partial
proceeds), and every decision is a proceed or a stall.

Which swaps are made
--------------------

Every swap ties two slots to the later of their waves. B's job waits for A's
threads that it received as well as for its own, and A's next query waits
until B's job has read A's records (*Arrivals from the sequencer*). A swap
that fills a partial proceed pays for that with a fuller job: the lanes of X
go out in A's job instead of in a later one, so the same lanes take fewer
write-back jobs, which is what swapping is for. A swap at a preferred pick
that completes a group that would otherwise wait only makes A's job earlier
and B's later, and a swap after which A stalls puts no lane into any job
now. While results still come in, both kinds only slow the turnover of the
two slots and fill the parking store with held queries. In the full-wave swap
workload, where every job carries 32 lanes with or without swaps, they held
the ingest 16 to 19% below its rate without swaps at 33 slots, and with them
left out it matches that rate (run 027). A slot taken by a fallback pick has
had no accepted commit since its back-off began, and for such a slot a swap
is the way on without further results (*Swaps between waiting slots*), so at
a fallback pick every valid swap is made.

Links and tag translation
-------------------------

A result carries the tag of the slot that launched its ray, and its record is
stored at that tag's address. After a swap, the thread that launched the ray
runs in the partner, so the commit translates the tag. A result for tag *t* and
lane *p* goes to *t*'s partner when *p* is in *t*'s displaced mask.

Write-back reads each lane's record at its thread's tag. That is the partner for
the lanes of X (at the proceed that comes with the swap, or at the next one
after a stall), the source for the foreign lanes, and the slot itself for the
rest. The foreign lanes of a slot are exactly its source's displaced lanes, so
the scoreboard keeps only an incoming flag and the source. All foreign lanes of
a slot proceed in one job, because the slot never proceeds partly while one of
them is traversing. When that job has read their records, a single release
clears the slot's incoming link and the source's displaced bits, unless the
source is still borrowing, in which case they clear at the source's proceed.
Every displaced mask therefore clears without help from the sequencer.

Back-off
--------

A slot picked in cycle *n* is decided in cycle *n* + 5. If it stalls, the
back-off keeps it behind every slot that is not in back-off until cycle
*n* + 70, unless it gets a commit, an arrival or a pop first. In any 70
consecutive picks a stalling slot therefore takes at most one pick ahead of a
ready slot. With 33 slots, at most 32 other slots can take picks ahead of it in
that window, so a younger slot that is fully ready is picked within 33 cycles,
and at least 38 picks in every window stay free for slots with something to
decide. The bound holds up to 64 slots, the top of the accepted range. A
16-cycle back-off would let a slot come back at *n* + 22, so 22 slots that kept
stalling could take every pick. A commit ends the back-off early, but every
commit is progress, and after at most 32 commits the group has no traversing
lane left and proceeds. Fallback picks of slots in back-off only fill cycles in
which nothing else could be picked, so they do not weaken the bound.
The bound is on picks. While the write-back job queue is full, proceeds go to
the oldest ready slots, and a younger slot's wait for a proceed has no bound.

Swaps between waiting slots
---------------------------

Back-off must not keep two waiting slots at one PC from swapping. Let A and B
be the only waiting slots, at the same PC, where A would gain at least
max(1, ``MIN_GAIN``) lanes from B, B qualifies as a partner (step 1 of
*Decisions and swaps*) and A has no displaced lanes. ``SWAP_ENABLE`` is set,
``iss_ready`` is high, and the write-back job queue and the map update queue
are empty. If no further result arrives and neither slot proceeds first, the
two swap at a decision in cycle 33 at the latest. Cycle 0 is here the later of
the transfer of B's last result and the transfer of A's arrival. The count goes
as follows.

1. A match of A misses B only while B's last ready lane is not yet visible or
   while B is in flight from a preferred pick. B's last commit is visible in
   cycle 3, and B is picked as preferred for it in cycle 3, or in cycle 4 when
   an earlier pick of B is still being decided in cycle 3 (its picture missed
   the commit, so it stalls without back-off). B is then in flight until
   cycle 9 at the latest.
2. A match reads B's flags two to four cycles after A's pick (its cycles 5 to
   7 in *Pipeline*), so a pick of A up to cycle 7 can miss B. A fallback pick of A in cycle 7 cannot happen, because
   the matcher compared B's PC in cycle 6. A's last decision that misses B is
   therefore a stall in cycle 11 at the latest. When A's arrival is the later
   transfer, A's first decision comes in cycle 9 at the latest.
3. That stall starts A's back-off. The late part begins 16 cycles after the
   stall, from a flop, so A can take a fallback pick from cycle 28. Nothing
   else is eligible then except B, whose own stalls fall in other cycles.
   The matcher's exclusion of A's PC after a pick of B can cost A one cycle
   only in the arrival case, where A's first decision is two cycles earlier.
   A is thus picked in cycle 28 at the latest and decided in cycle 33.
4. At that decision B is a candidate. Without results it stays in back-off,
   so it is in no preferred flight, and only a match of A can reserve it. A
   chooses B, and if B chose A in the cycle before or after, the earlier pick
   swaps. Both picks are fallback picks, so the swap is made (step 4 of
   *Decisions and swaps*).

Other waiting slots take picks ahead of A and lengthen this time. No bound is
given for that case.

Arrivals from the sequencer
===========================

An arrival is the first query of a new wave, a further query of some lanes of a
wave, or a return at a reconvergence point. Its exact rules, including which
arrivals are protocol errors, are given in *Ararat-WM interface*. An arrival is
registered at the port, checked against the slot's state in the next cycle and
applied from a command register in the cycle after that. At most one arrival
takes effect per cycle, and each produces one ``seq_applied`` pulse in the next
cycle. The sequencer launches the rays of a query only after that pulse.

A first query (NEW) sets pc, makes the group and the traversing lanes equal
to the query's mask, clears ready, makes the slot the youngest and starts its
wait. It leaves the lane map alone. A further query (FURTHER) makes its lanes
traversing and the current group, clears their ready bits, sets pc and starts
the wait, and it may arrive while the slot is split. A return (RETURN) starts
the read of the top stack entry when it is checked, and the slot is marked
popping until the entry is loaded.

A first or further query is held while the slot's displaced mask is not empty,
while the slot has a live incoming link, while it has lent records to a partner,
or while a write-back job still has to read a record at the slot's tag.
Otherwise its results would be steered to the old partner, its new lanes would
be taken for foreign lanes at the next proceed, or its results would overwrite
records that have not been sent. Since a wave's next query follows its own last
write-back beat, a hold normally comes from a partner's or a source's job.

Parking store
-------------

An arrival that cannot take effect when it is checked (held, a return whose
stack read must wait, or one that another arrival goes ahead of) moves from the
input register into a parking store, so that arrivals for other slots still go
on. This is what keeps a swap from deadlocking the sequencer port, because the
partner's return that clears a hold is never stuck behind the held query. The
store is a queue of four entries in order of acceptance. In every cycle the
oldest entry that can take effect goes, ahead of the input register, and an
entry never passes an older one for its own slot. Entries above the one that
leaves move down by one, and the input register fills the first free entry.
``seq_ready`` falls only when all four entries and the input register are
full.

The size was weighed on the swap workload of run 022 (every slot runs full
waves at four pcs, results due 0 to 100 cycles late and returned four a beat
in random order, reset configuration), under an earlier swap rule that also
made swaps at preferred picks which complete a group or end in a stall. Each
such swap holds the picked slot's next query until the partner's job, and a
full store stops the port for every slot. At seeds 1 to 4 the size gave these
figures (lanes per 1000 cycles).

=======  =====  ==================  ===============  ========================
Entries  Slots  ``seq_ready`` low   Lanes            ``SWAP_ENABLE`` 0
=======  =====  ==================  ===============  ========================
1        33     31 to 36%           2,715 to 2,865   3,934 to 3,958
4        33     10 to 13%           3,184 to 3,212
33       33     0%                  3,240 to 3,326
1        64     39 to 43%           2,887 to 2,993   3,981 to 3,988
4        64     30 to 35%           3,255 to 3,403
33       64     0%                  3,754 to 3,775
=======  =====  ==================  ===============  ========================

We take four entries. Under the swap rule of *Which swaps are made* the same
workload makes almost no swap, ``seq_ready`` never falls at seeds 1 to 8 on 33
and 64 slots, and the rate is that without swaps (run 027). Held queries still
come from fallback swaps, from partial proceeds that a swap fills and from
returns whose stack read must wait, and four entries keep those off the port.
The store adds 219 flops to a one-entry register and 2,428 cells in all at 33
slots, mostly the hold check repeated per entry.

Reconvergence
=============

Each slot has a stack of 16 entries in the reconvergence table. An entry is
128 bits.

==========  ======  ==============================================================
Field       Bits    Content
==========  ======  ==============================================================
resume PC   31:0    pc at the split, where the lanes left behind resume
counter     63:32   the group's wait start, restored at the pop
active      95:64   the group at the split
pending     127:96  the lanes left behind
==========  ======  ==============================================================

A partial proceed pushes an entry at the current depth and increments the depth.
The proceeding lanes become the running group, the left-behind lanes stay
traversing and keep collecting results, and the slot is split. A return pops
the top entry. The current group becomes the entry's pending lanes, pc becomes
the resume PC, the wait start is restored from the counter, and the slot is
waiting again. Because the wait start is restored, a popped group whose lanes
have been out for long can time out at its first decision.

A further query on a split slot is taken as well. Its lanes become the current
group and the slot is eligible again. Only those lanes are decided, while the
left-behind lanes keep collecting results for their entry. This is how a group
traces a secondary ray before it reaches its reconvergence point.

Nested splits are strictly last in, first out. The following example uses one
slot with all 32 lanes.

1. The first query's group proceeds with lanes 0 to 15. Entry 0 is pushed with
   pending lanes 16 to 31, and the depth is 1.
2. Lanes 0 to 15 take a further query. The group proceeds with lanes 0 to 7.
   Entry 1 is pushed with pending lanes 8 to 15, and the depth is 2.
3. Lanes 0 to 7 reach their reconvergence point, and the return pops entry 1.
   Lanes 8 to 15 are decided next.
4. Lanes 8 to 15 proceed fully. The slot is split again (depth 1).
5. The next return pops entry 0, and lanes 16 to 31 are decided.

A slot can nest 16 deep. A 17th partial proceed is refused, and the slot stalls
until its traversing lanes are ready or the group can proceed fully. A return
for a slot whose stack is empty is a protocol error.

Entries of slot ``s`` live in macro ``s / 16`` at address
``(s mod 16) x 16 + depth``. A push is registered in the stack unit and written
two cycles after the decision. Pushes never come in consecutive cycles, because
a proceed needs an empty issue register. A return whose handshake is in cycle
*a* starts its read in cycle *a* + 1. When a push takes the same macro in that
cycle the pop waits one cycle in a holding register, and a further return that
comes meanwhile waits in the parking store. Without that wait the popped
group is loaded at the end of cycle *a* + 4 and can be picked in cycle *a* + 5.
The active mask at the split is kept with the entry but is not needed by the
pop.

Lane-to-home map
================

The map holds, for every slot and lane position, the home wave whose registers
the thread in that position uses. Macro ``lane / 16`` holds lane positions 0 to 15
or 16 to 31. Address ``slot x 2 + (lane / 8) mod 2`` holds a word of
eight 6-bit homes, with lane ``8g+k`` at bits ``[6k+5:6k]``.

A swap exchanges the homes of the lanes in X between the words of A and B. This
is a read-modify-write of both slots' words for each group that X touches. The
updates wait in a queue of four, and a full queue drops the swap at the
decision. One engine per macro applies them in order, in the cycles that
write-back reads leave free. A write-back job reads its map words only after
every update queued up to its own proceed has been written, so ``wb_home``
always shows the swaps that came before the proceed.

At every lane position the map is a permutation of the slots, because a swap
only exchanges two entries of one position. The first query of a new wave
therefore does not reset the slot's words. When the wave in a slot ends, each
home that the slot names belonged to a thread of that wave that has finished,
and no other slot names the same home at that lane position. A new wave
initializes its registers through the map like every other access.

Each word has a valid flop that the core reset clears. A word that is not valid
reads as its own slot for all eight lanes, and the first update writes the full
word and sets the valid flop. The map is thus defined after every reset and from
any power-up contents of the macros.

Hit records
===========

A lane's 64-bit record is stored in bank ``lane mod 16`` at address
``tag x 2 + lane / 16``. Write-back of group ``g`` (lanes ``8g`` to ``8g+7``) reads banks
``8 x (g mod 2)`` to ``8 x (g mod 2) + 7``, so bank ``b`` is read in beats
``b / 8`` and ``b / 8 + 2`` and is free for writes in the other two. The 2:1 multiplexer for
output lane position ``k`` selects bank ``k`` or bank ``k + 8``.

A write-back read always wins the bank, and the write waits in the bank's
queue. A lane's ready bit is set only when its record has been written, so
write-back never reads a record that is still queued.

Ingest
------

The ingest registers each accepted beat, checks its parity, tag and lane, and
steers the results into the queues of their banks, oldest first. Results for
one bank keep their order (earlier beat first, lower result index first within
a beat). Four results of one beat can fall in one bank, and two such beats can
follow each other. The ingest steers only the results that fit and holds the
rest, and a one-beat skid register takes the beat that is already on its way
while ``trv_ready`` (a flop) falls.

Bank write-queue depth
----------------------

Three cases set the depth D of each bank's queue.

* The worst single beat puts four results in one bank. With D of at least 4 an
  empty queue takes it whole in the cycle it arrives. A second such beat right
  after it waits in the head register, a third goes into the skid register and
  ``trv_ready`` falls. A deeper queue is not needed for correctness, because
  the ingest holds whatever does not fit.
* Results that keep hitting one bank are limited by that bank's port to 0.5 or
  1 a cycle, whatever the depth, so no depth makes that case sustainable.
* The sustained rate is four results a cycle over 16 banks, 0.25 writes per
  bank and cycle in the mean. Write-back reads a bank only for the proceeding
  lanes, banks 0 to 7 in beats 0 and 2 and banks 8 to 15 in beats 1 and 3, so
  even under back-to-back bursts a bank drains at least 0.5 records a cycle,
  and 1 without write-back. A queue therefore only holds short bursts.

A cycle model of the ingest and the 16 queues, with four results offered every
cycle in uniformly random lanes and write-back running half the time in bursts
of four beats, gives the rates below.

====  ==========================================  =========================
D     Accepted lanes per 1000 cycles (model)      Queue flops, 16 banks
====  ==========================================  =========================
2     3,700                                       2,272
3     3,950                                       3,408
4     3,995                                       4,544
6     4,000 (less than 0.1 lost)                  6,816
8     4,000                                       9,088
====  ==========================================  =========================

We take D = 4. It meets the worst beat in one cycle, and each step beyond it
costs 1,136 flops with their input multiplexers. An
entry holds the record, the 6-bit tag and the lane's upper bit (71 bits), and
the head entry drives the macro's write data directly. The room that a queue
reports to the ingest counts the head entry that is written in the same cycle,
and it never exceeds what fits. In the sustained workload run ``trv_ready`` was
low in none of 8,008 cycles for nine seeds of ten, and in one cycle for the
tenth. With back-to-back write-back bursts on every bank (75% of lanes
proceeding), the ingest and hit store alone stalled in 0.59% of cycles at
D = 4, 0.12% at D = 5 and 0.012% at D = 6, so a fifth entry (about 5,500 cells)
is not worth its area.

Write-back
==========

Every proceed pushes one job. A job sends exactly four beats, groups 0 to 3 in
order and back to back, each with the proceeding lanes of its group, the homes
of its eight lanes from the map and the records of the proceeding lanes. Lanes
outside the job's mask are not read, which leaves their banks to the write
queues. Jobs leave in the order of their proceeds, and consecutive jobs run
back to back when the next one is ready. A job starts once every map update
queued up to its proceed has been written. The read requests of beat *k* are
registered in cycle *s* + 1 + *k* of a job that starts in cycle *s*, the bank
and map macros are read in the next cycle, and the beat leaves the port in
cycle *s* + 5 + *k*.

Job queue depth
---------------

A job keeps the write-back busy for four cycles, so write-back takes one
proceed every four cycles, whatever the number of lanes in it. At the sustained
four lanes a cycle, waves that proceed whole do so once every eight cycles and
keep the write-back busy half the time, so the queue only absorbs bursts, as when
several slots become ready together at a reconvergence point or after a burst of
returns. The issue register lets a proceed through at most every other cycle,
so in a burst the queue gains about one job per four cycles. The queue reports
room only while two entries are free, because the decision pipeline has a job
in flight, and so a queue of 8 takes a run of about 14 back-to-back proceeds
before decisions are deferred. A deeper queue would lengthen the hold on a
partner's next query, which waits for every job ahead of the one that reads its
tag (up to 8 x 4 = 32 cycles). We take a depth of 8 jobs. A job entry holds the
slot, the proceeding lanes, the partner and its lanes, and the source and its
lanes (114 bits), so the queue has 912 flops.

Partial proceeds are what can overload the write-back, since each costs a whole
job. With ``PROCEED_THRESHOLD`` at 16 nearly every wave split once, which takes
8 beats per 32 lanes. The workload run at 33 slots then kept the write-back busy
in 96% of cycles, deferred the proceeds that found the queue full, and accepted
3,968 lanes per 1000 cycles. The threshold therefore resets to 32, so waves
proceed whole unless they time out or software lowers it. A deeper job queue
would not help, because the limit is the write-back's bandwidth.

The sustained workload does not proceed whole waves even so. Its jobs carry
16.55 lanes on average (31,553 lanes in 1,907 jobs), because a fifth of its
new waves and some further queries have partial masks, returns proceed only
the lanes left behind, and groups that time out proceed in two jobs. At four
beats a job the write-back then carries at most 250 x 16.55 = 4,137 lanes per
1000 cycles, only 3.4% above the ingest goal of 4,000, and it would have to be
busy in 4,000 / 4,137 = 96.7% of cycles for the block to accept 4,000. In the
workload run it was busy in 7,630 of 8,008 cycles (95.3%), and the ingest
accepted 3,942.3 lanes per 1000 cycles while ``trv_ready`` stayed high in every
cycle of the window (run 013). The lanes are lost in the 162 cycles in which
most waves wait for their write-back jobs and the traversal unit has fewer than
four results to return. The workload's figure is therefore set by the
write-back rate at its job size, not by the ingest. The parking store of
*Arrivals from the sequencer* leaves this figure within the spread of the
seeds (3,986.5 at sign-off's simulator setting, run 022), and a queue of 16
jobs lowers it (3,873 to 3,924 over four seeds), because waves then wait
longer for their last beat. Skipping the beats that carry no lanes (17.9% of
the run's beats) gives the write-back room: it is then busy in 87 to 89% of
cycles and the block accepts 3,995.1 to 4,000.0 (run 022). The interface
keeps four beats per job, so the RTL does not skip them.

Clocks
======

===========  ===================================  ==============  ===============  ===========
Clock        Source                               1.15 GHz        1.2 GHz (ECO)    Shift
===========  ===================================  ==============  ===============  ===========
``clk``      compute unit clock generator         0.8695 ns       0.8333 ns        10 ns
``axi_clk``  same generator, ``clk`` / 2          1.739 ns        1.6666 ns        10 ns
===========  ===================================  ==============  ===============  ===========

Both clocks come from one generator with their rising edges aligned. The
constraints create both on their ports and derive the ``axi_clk`` period as
exactly twice the core period from one variable, so paths between them are
timed as synchronous single-core-cycle paths. That is why the ECO period of
``axi_clk`` is 1.6666 ns and not 1.6667 ns, which would leave a 0.1 ps setup
window on every crossing path. Both trees are balanced to the same insertion
delay.

A signal from ``axi_clk`` into ``clk`` is sampled at every core edge, so an
AXI-domain pulse lasts two core cycles. The configuration registers are flops
in the AXI domain, read directly by the core. A core-domain value read by the
AXI domain is a single-core-cycle path.

Resets
======

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and asynchronous at the pins. Each passes a two-flop synchronizer in
its own domain and is then used as a synchronous reset, because the ASAP7 scan
flops have no asynchronous reset. Assertion and release therefore both take two
cycles of the domain's clock to reach the logic, and the clock must run while a
reset is asserted.

No port accepts a transfer while the logic behind it is in reset. The port
values during each reset and in the first cycles after it are given in
*Ararat-WM interface*.

Core reset alone
----------------

Every slot becomes idle and every stack empty, the map's valid flops clear, the
queues empty, the counters and sticky bits clear, and every valid and ready
output of the core is low. The macros keep their contents, which are never read
before they are written again. Before the first reset edge the macro input flops
hold their power-up values, so a macro can take one write of garbage at the
first clock edge. That is harmless for the same reason, since a hit record is
read only after its own commit and a map word's contents count only once its
valid flop is set. The configuration registers keep their values.
AXI accesses to AXI-domain registers, to ``STATUS`` and to unmapped addresses
complete, and accesses to the counters wait without a response until the core
reset ends. ``STATUS`` reads with its reset flag set.

The block cannot tell a result of a ray launched before the reset from one
launched after it. The traversal unit must therefore cancel every outstanding
query and discard every held result before ``rst_n`` is released, as the
integration notes require.

AXI reset alone
---------------

The AXI slave drops every ready and valid, and the configuration registers
return to their reset values. The core keeps running and uses the reset values
from the cycle in which they appear, so a transfer in flight at the AXI port is
lost, and decisions may change their thresholds in mid-stream.

Modes, scan and clock gating
============================

========  ==========================  ============================================
Mode      ``scan_en`` in timing       Clocks
========  ==========================  ============================================
func      held at 0                   ``clk`` and ``axi_clk`` as above
shift     free, 50% input delay       both at 100 MHz, in phase
========  ==========================  ============================================

The tester holds ``scan_en`` high while it shifts. Shift mode still leaves it
free in timing, so that its input delay times the buffer tree to every ``SE``
pin, the test enables of the clock gates and the 16 scan-output gates, none of
which a held value would time. The functional paths are then timed at the
shift period as well. The registers behind a clock gate are timed in shift mode
only this way, because OpenSTA passes no rising edge through an
``ICGx1_ASAP7_75t_L`` whose test enable is held at 1.

The path from ``scan_en`` through a scan-output gate to ``scan_out`` joins two
ports whose budgets take half a shift period each, so it gets two shift
periods. The tester keeps ``scan_en`` high for a whole shift cycle before it
first samples ``scan_out`` (*Ararat-WM interface*, *Scan*). The route stage
repairs the hold of ``scan_en`` at the ``SE`` pins with the case analysis
lifted, since the flow times the functional mode only.

Every flop is a scan flop (``SDFH*``). Each scan flop inverts, so a chain
inverts only when its length is odd, and *Ararat-WM interface*, section "Scan",
gives the length and polarity of every chain. There are 16 chains,
chains 0 to 14 on ``clk`` and chain 15 on ``axi_clk``, so no chain crosses a clock and none
needs a lockup latch. Flops are swapped to scan flops after the floorplan and
stitched by location after global placement, and no chain ends on the first
stage of a synchronizer. ``scan_out`` is tied low and ``scan_in`` is unread in
the RTL, since the chains exist only in the layout.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``wm_clock_gate``, one per
scoreboard slot and one per pipeline group, with the test enable on ``scan_en``
so that every gated clock runs in shift mode.

Threshold voltage
=================

LVT is the base flavour for logic and flops. The clock trees are built of SLVT
buffers, which shorten the insertion delay on which the 5% derates act. SLVT
may be used where timing needs it, up to 35% of the cells. The 1.15 GHz database is closed
with SLVT under 25% of the cells, so that the ECO rounds have ten points of
room.

Floorplan
=========

Outline
-------

The outline is a rectangle of about 1.6:1 (width to height), fixed at RTL freeze
from the synthesized area with scan flops and the macros at a utilization of
60%. Utilization counts cells and macros over the core area, as sign-off does.
The outline never grows afterwards.

The core width is the square root of the core area times 1.6, rounded to a grid
of 2.16 um that fits both the row height (eight rows) and the macros' M4 pin
pitch, and the height is the width over 1.6 on the same grid. The die adds a
margin of 2.16 um on every side for the pins. With the synthesis at 33 slots,
whose areas the floorplan log of run 011 repeats, this gives the frozen outline:

=========================================  ======================================
Item                                       Value
=========================================  ======================================
18 ``fakeram7_128x64``, 16.72 x 21.6 um    18 x 361.2 = 6,500.7 um2
3 ``fakeram_256x128``, 16.72 x 84.0 um     3 x 1,404.5 = 4,213.4 um2
Standard cells with scan flops             14,516.3 um2
Core area at 60%                           (14,516.3 + 10,714.2) / 0.60 = 42,050.8 um2
Core width                                 sqrt(42,050.8 x 1.6) = 259.39, so 120 x 2.16 = 259.20 um
Core height                                259.20 / 1.6 = 162.00 um (75 x 2.16)
Utilization                                25,230.5 / 41,990.4 um2 = 60.1%
Die, with 2.16 um margins                  263.52 x 166.32 um
=========================================  ======================================

The core holds 600 rows of 4,800 sites (0.27 x 0.054 um each), as the floorplan
log of run 011 reports.

Earlier outlines came from the same rule with other areas. The estimate before
synthesis (11,000 um2 of cells) gave a core of only 240.6 x 150.4 um. The first
synthesis at 48 slots (20,883 um2) gave 282.96 x 177.12 um and a later RTL
(18,295 um2) 272.16 x 170.64 um (run records *First synthesis and placement at
48 wave slots* and *Wider hit-bank channels*). Every size below is derived from
the frozen outline.

The flow now takes the core from ``frozen_core_um`` in its settings, so a
later netlist can never move or grow it.

Pins
----

=======  ==========================================================================
Edge     Ports
=======  ==========================================================================
West     traversal return (``trv_``)
East     sequencer arrival (``seq_``), issue (``iss_``), register-file write-back (``wb_``)
South    AXI4-Lite (``s_axi_``), ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, scan (``scan_``)
=======  ==========================================================================

The west edge carries 310 pins and the east edge 737, on the horizontal layers
M4 and M6. The 143 south pins are on M5. The east edge is the die height,
166.32 um, and the pin placer keeps 4 um clear at each corner, which leaves
158.32 um. The 737 east pins therefore need a mean pitch of 158.32 / 737 =
0.215 um. Neighbouring pins stay two tracks apart, so M4 (0.048 um pitch) offers
a slot every 0.096 um and M6 (0.064 um) every 0.128 um, 1,649 + 1,236 = 2,885
slots along the edge. The east pins take a quarter of them. The same count over
all four edges gives the 11,092 slots that the floorplan log of run 011 reports.

Placement
---------

Data flows from west to east. The ingest sits against the west edge. The
scoreboard, select and matcher form one region in the middle, laid out as slot
slices, because the matcher reads every slot's PC and masks in every cycle and
the picked slot is broadcast back to all of them. The decision logic sits at the
north end of that region, below the reconvergence macros, which stand side by
side along the north edge.

The hit banks sit in the east half as eight facing pairs in two columns of four.
Bank ``k`` (MY, pins east) faces bank ``k + 8`` (R0, pins west) across a channel
that holds both write queues, the macro input and output registers, the hold
buffers and the 2:1 multiplexer for write-back lane ``k``, so the 1,024 bits of
bank output never travel far. The two map macros sit below the banks in the
south-east, next to the write-back and issue registers, which line the east
edge. The AXI registers sit near the south edge. Macros are placed in R0 or MY
only, since a rotation would put their M4 pins on the wrong axis, and every
macro keeps room for about five hold buffers per input pin on its pin side.

Channel widths
--------------

A channel is as tall as its macros, and its width follows from the flops and
hold buffers that it holds, at a local density of 60%. Scan flops are taken at
the area of their ``SDFH`` cells and hold buffers are ``BUFx2_ASAP7_75t_L``
(0.073 um2).

==========================================  ==========  ==========================================
Hit-bank channel (one pair, D = 4)          Width (um)  Note
==========================================  ==========  ==========================================
Write queues and read registers             25.2        730 scan flops (266 um2) and about 60 um2
                                                        of inverters and multiplexers, at 60%
                                                        over 21.6 um
Hold-buffer keep-outs, one per macro        4.3         73 inputs x 5 buffers at 60%, 2.16 um each
Macro halos, one per macro                  2.2         1.08 um each
Total, rounded to the placement step        32.4
==========================================  ==========  ==========================================

The channel therefore needs 32.4 um, against the 23 um of the first estimate,
which assumed far smaller queues. A pair, 2 x 16.72 + 32.4 = 65.84 um, is
rounded up to the 0.432 um placement step, 153 x 0.432 = 66.096 um, so the two
columns take 2 x 66.096 = 132.19 um of width. Each bank of a column stands one
2.16 um step of the pin grid below the one above it, so that the router can
reach its lowest pins, and a column of four is 4 x 21.6 + 3 x 2.16 = 92.88 um
tall. The column ends against the 12 um east strip at 261.36 - 12 = 249.36 um,
and in run 011 the banks span x = 117.07 to 249.14 um and y = 71.28 to
164.16 um, with the map pair below them from y = 47.52 um. Note that synthesis
gives the hit store about 17,000 cells besides its flops, most of them the
queues' input multiplexers, which the placer is free to put between the ingest
and the channel. The first routed run shows whether the channel holds.

The reconvergence macros stand in facing pairs as the banks do, and a pair
needs 5.9 um for its registers and 2.2 um for halos, 8.2 um in all. The third
macro keeps a channel of its own on its west side. A map macro pair sits below
the east column of banks with the same channel as the banks. The write-back and
issue registers stand in a strip of 12 um along the east edge, beside their
pins.

M7 reservation
--------------

The compute unit's top level reserves a third of the M7 tracks over the block
for its texture and write-back buses. M7 is vertical with a 64 nm pitch. The
floorplan blocks the parent's tracks as evenly spaced vertical stripes,
3.712 um (58 tracks) wide every 10.752 um (168 tracks), over the full height of
the die. The period is two pitches of the M5 straps, and each stripe sits in
the middle of the gap between two M5 strap pairs, so the grid's via stacks from
M5 to M8 never land inside a stripe.

The first M5 pair starts at 2.16 + 0.300 - 0.060 = 2.400 um and is
2 x 0.120 + 0.072 = 0.312 um wide, so the first gap is centred at
2.400 + 0.312 + (5.376 - 0.312) / 2 = 5.244 um and the first stripe runs from
3.388 to 7.100 um. Stripes repeat as long as they end inside the die. After
the first, (263.52 - 3.388 - 3.712) / 10.752 = 23.85 periods fit, so there are
1 + 23 = 24 stripes, the last from 250.684 to 254.396 um.

The die is 263.52 um wide and has 4,118 M7 tracks, so a third is 1,373. The
die is 24.5 periods wide and the half period at its edges carries no stripe,
so stripes of a third of their period (56 tracks) would hold only
24 x 56 = 1,344 (32.6%). A stripe therefore takes 58 tracks, the fewest that
reach a third, since 24 x 57 = 1,368 falls short:

=======================================  ===============================
Item                                     Value
=======================================  ===============================
Tracks held by the stripes               24 x 58 = 1,392 of 4,118
Share                                    33.8%
Tracks left to the block                 2,726, 110 in every period
Clearance from a stripe to an M5 pair    (5.064 - 3.712) / 2 = 0.676 um
=======================================  ===============================

The floorplan check reads the stripes from the DEF and fails a share under a
third. The block's LEF obstructs M7 everywhere except in these stripes, so the
parent's router finds them free. Signals use M2 to M7, and M8 and M9 carry
power only.

Power grid
----------

The standard-cell rows get M1 and M2 follow-pin rails, tied to M5 and M6
straps at a pitch of about 5.4 um. These connect through M7 strap pairs, which
sit in every second free band between the reserved stripes, to M8 straps every
10.8 um and M9 straps every 21.504 um. Over the 259.20 um core that gives 12
pairs of M9 straps, which are the block's power pins for the parent. Every
macro is connected through its M4 supply rails to M5 straps that cross it. The
exact widths and pitches stand in the flow's settings and are checked against
the IR budget below.

Timing budgets
==============

Stage budget
------------

At the slow corner a flop stage at 1.2 GHz has 833 ps. Less 25 ps of
uncertainty, about 75 ps of clock-to-Q and 30 ps of setup of an
``SDFHx1_ASAP7_75t_L``, about 700 ps remain for logic and wire, and the 5% OCV
derate takes another 35 ps of that. At 1.15 GHz the same stage has about 740 ps.
The pipeline above is cut for the 1.2 GHz figure.

The macros have a typical-only Liberty (218 ps clock-to-output, 50 ps setup and
hold), so both modes' constraints derate them by 10%, to 240 ps clock-to-output
and 55 ps setup and hold. The delays take 0.90 early and 1.10 late. The timing
checks take 1.10 both early and late, because OpenSTA scales a hold check by
the early factor, so only a factor above 1 widens it. A read stage
then leaves 833 - 25 - 240 - 30 = 538 ps for the wire from the macro to its
output register, and a write stage 833 - 25 - 75 - 55 = 678 ps from the input
register to the macro pin. The hold margin at the macro inputs at the fast
corner is what the hold buffers in the channels are for. These figures rest on
the typical-only macro model and are estimates.

Port budgets
------------

A port's external delay is a share of the period of its own clock, counted from
the mean clock arrival at the block's registers. The remainder, less 25 ps of
uncertainty, is what the block has inside.

==============================  =======  ==================  ==================
Interface                       Share    External (ps)       Inside (ps)
                                         1.15 / 1.2 GHz      1.15 / 1.2 GHz
==============================  =======  ==================  ==================
Traversal return (``trv_``)     40%      347.8 / 333.3       496.7 / 475.0
Sequencer arrival (``seq_``)    45%      391.3 / 375.0       453.2 / 433.3
Issue (``iss_``)                45%      391.3 / 375.0       453.2 / 433.3
Write-back (``wb_``)            55%      478.2 / 458.3       366.3 / 350.0
AXI4-Lite (``s_axi_``)          50%      869.5 / 833.3       844.5 / 808.3
Scan and other ports, func      50%      434.8 / 416.7       409.8 / 391.7
All ports, shift                50%      5,000               4,975
==============================  =======  ==================  ==================

The AXI row is against ``axi_clk``. The reset pins are bounded by a maximum
delay of one core period (869.5 ps) to the first synchronizer flop. Every input
is driven by a ``BUFx4_ASAP7_75t_L`` and every output sees 5 fF.

The write-back outputs have the least room, 350 ps at 1.2 GHz for clock-to-Q,
wire and output buffer. That is why their registers line the east edge. A path
from an input port to an output port would get 833 - 375 - 375 - 25 = 58 ps at
1.2 GHz on the sequencer interface, so every ready and valid output, and every
other output as well, is driven straight from a flop.

Static IR drop
==============

The specification's limit on static drop is 3% per rail, and it covers
the whole path from the chip's supply to a cell, since the drops of the levels
add. The plan gave the block half of it, 1.5% per rail from its M9 power pins
to any cell or macro pin (10.5 mV at 0.7 V), as an estimate. The macros are
assumed to draw 1.5 mW per ``fakeram7_128x64`` and 3 mW per
``fakeram_256x128``, 36 mW for the 21 macros, and the logic's share comes
from the power analysis with the activity of the sustained workload.

That analysis replaces the estimate. On the 1.15 GHz database the block draws
138 mW at the typical corner and drops 2.24% on VDD and 2.17% on VSS from
straps fed along their whole length (run 017). At 1.2 GHz the ECO's
database draws 142 mW and drops 2.30% and 2.23%. The block therefore takes
2.30% of the limit, and the compute unit and the chip above keep 0.70%. The
share is larger than planned because the block draws about 3 W per square
millimetre of die. The grid is frozen with the layout, so a lower share would
need a denser M8 and M9 grid in a new layout.

Timing ECO to 1.2 GHz
=====================

The 1.15 GHz routed database is signed off and kept as it is. Each ECO round is
a script in ``eco/`` that reads that database and the sign-off parasitics,
resizes cells, swaps Vt, adds buffers or moves cells, and routes incrementally.
The rules are these.

* The RTL, the macro placement, the pins, the outline and the clock tree stay
  frozen. Any RTL or test change is a patch in ``eco/`` that make applies to a
  copy.
* At most three rounds, and at most 5% of the instances touched over all
  rounds (about 4,000 at 80,000 cells).
* SLVT stays at or under 35% of the cells.
* Every round is proved equivalent to the frozen RTL and signed off again with
  the same limits, a ``[frozen]`` table and its own 1.2 GHz clock entry, with
  ``axi_clk`` at 1.6666 ns.
* Each round records its WNS, TNS, hold and instances changed.

Estimates
=========

Several figures above rest on estimates and are replaced as data comes in.

* The channel widths, until the first placement.
* The accepted rates of the bank queues, until the workload run reports.
* Every macro timing figure, because the macro model is typical only.
* The static IR drop, until the power analysis with the workload's activity
  (done in run 017, see Static IR drop).
