====================
Ararat-WM interface
====================

The block talks to four neighbours in the compute unit. The traversal unit
returns lane results on the west edge. The sequencer sends queries and returns
on the east edge and takes decisions back from the issue port beside them. The
register file takes hit records and lane homes from the write-back port, also on
the east edge. Software reaches the configuration, status and counters through
an AXI4-Lite slave on the south edge. Everything below is as seen at the
ports.

Every output is driven straight from a flop. A data output is meaningful only
in a cycle in which its valid is high.

Ports
=====

The external budget is the share of the period of the port's own clock that is
taken outside the block, counted from the mean clock arrival at the block's
registers. The values in picoseconds are derived in *Ararat-WM specification*,
section "Timing budgets".

======================  =====  ===  ===========  =====  ==============================
Port                    Width  Dir  Clock        Edge   External budget
======================  =====  ===  ===========  =====  ==============================
``clk``                 1      in                south
``axi_clk``             1      in                south
``rst_n``               1      in   async        south  one core period, max delay
``axi_rst_n``           1      in   async        south  one core period, max delay
``trv_valid``           1      in   ``clk``      west   40%
``trv_ready``           1      out  ``clk``      west   40%
``trv_lane_valid``      4      in   ``clk``      west   40%
``trv_result``          304    in   ``clk``      west   40%
``seq_valid``           1      in   ``clk``      east   45%
``seq_ready``           1      out  ``clk``      east   45%
``seq_kind``            2      in   ``clk``      east   45%
``seq_wave``            6      in   ``clk``      east   45%
``seq_pc``              32     in   ``clk``      east   45%
``seq_mask``            32     in   ``clk``      east   45%
``seq_applied``         1      out  ``clk``      east   45%
``seq_applied_wave``    6      out  ``clk``      east   45%
``iss_valid``           1      out  ``clk``      east   45%
``iss_ready``           1      in   ``clk``      east   45%
``iss_wave``            6      out  ``clk``      east   45%
``iss_pc``              32     out  ``clk``      east   45%
``iss_mask``            32     out  ``clk``      east   45%
``iss_swap``            1      out  ``clk``      east   45%
``iss_partner``         6      out  ``clk``      east   45%
``wb_valid``            1      out  ``clk``      east   55%
``wb_wave``             6      out  ``clk``      east   55%
``wb_group``            2      out  ``clk``      east   55%
``wb_lane_mask``        8      out  ``clk``      east   55%
``wb_home``             48     out  ``clk``      east   55%
``wb_data``             512    out  ``clk``      east   55%
``s_axi_awvalid``       1      in   ``axi_clk``  south  50% of ``axi_clk``
``s_axi_awready``       1      out  ``axi_clk``  south  50% of ``axi_clk``
``s_axi_awaddr``        12     in   ``axi_clk``  south  50% of ``axi_clk``
``s_axi_wvalid``        1      in   ``axi_clk``  south  50% of ``axi_clk``
``s_axi_wready``        1      out  ``axi_clk``  south  50% of ``axi_clk``
``s_axi_wdata``         32     in   ``axi_clk``  south  50% of ``axi_clk``
``s_axi_wstrb``         4      in   ``axi_clk``  south  50% of ``axi_clk``
``s_axi_bvalid``        1      out  ``axi_clk``  south  50% of ``axi_clk``
``s_axi_bready``        1      in   ``axi_clk``  south  50% of ``axi_clk``
``s_axi_bresp``         2      out  ``axi_clk``  south  50% of ``axi_clk``
``s_axi_arvalid``       1      in   ``axi_clk``  south  50% of ``axi_clk``
``s_axi_arready``       1      out  ``axi_clk``  south  50% of ``axi_clk``
``s_axi_araddr``        12     in   ``axi_clk``  south  50% of ``axi_clk``
``s_axi_rvalid``        1      out  ``axi_clk``  south  50% of ``axi_clk``
``s_axi_rready``        1      in   ``axi_clk``  south  50% of ``axi_clk``
``s_axi_rdata``         32     out  ``axi_clk``  south  50% of ``axi_clk``
``s_axi_rresp``         2      out  ``axi_clk``  south  50% of ``axi_clk``
``scan_en``             1      in   ``clk``      south  50%, and 50% of 10 ns in shift
``scan_in``             16     in   see Scan     south  50%, and 50% of 10 ns in shift
``scan_out``            16     out  see Scan     south  50%, and 50% of 10 ns in shift
======================  =====  ===  ===========  =====  ==============================

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output sees 5 fF.
``axi_clk`` is ``clk`` divided by two in the compute unit's clock generator, with
rising edges aligned.

Handshakes
==========

On ``trv_``, ``seq_``, ``iss_`` and the AXI channels a transfer takes place at a
rising edge at which valid and ready are both high. A source that raises valid
keeps it high, with its data unchanged, until the transfer. Ready may be high
without valid. The block's ready and valid outputs never depend on its inputs in
the same cycle. The write-back port has no ready, because the register file
takes every beat.

Traversal return
================

A beat carries up to four lane results. Result *i* is ``trv_result[76*i +: 76]``
and is present when ``trv_lane_valid[i]`` is high. Results with their lane valid
low are ignored, and a beat may carry any mix of waves and lanes in any order.

========  ======================================================
Bits      Field
========  ======================================================
[31:0]    hit distance, FP32
[59:32]   primitive index
[63:60]   status
[69:64]   wave tag, the slot that launched the ray
[74:70]   lane
[75]      even parity, so that the XOR of all 76 bits is 0
========  ======================================================

Bits [63:0] are the hit record that write-back returns unchanged. The block
checks every present result in this order, and a result that fails a check is
dropped and takes no further part.

1. Parity. On a parity error the result is counted in ``PARITY_ERRORS`` and sets
   ``STATUS`` bit 0.
2. Tag range. A tag of ``WAVE_SLOTS`` or more is counted in ``PROTOCOL_ERRORS``
   and sets ``STATUS`` bit 1.
3. Lane. At its commit the tag is translated (to the partner when the lane
   is in the tag's displaced mask), and the lane must be traversing in the
   receiving slot. Otherwise the result is counted in ``PROTOCOL_ERRORS`` and
   sets ``STATUS`` bit 1.

A result that passes all three checks is counted in ``RESULTS`` when it
commits, and only such a result is written to its bank. A dropped result leaves its lane traversing, so its wave waits until software resets the
core domain. Outside reset ``trv_ready`` falls only when the block holds
results that do not yet fit in their bank queues, and no accepted result is ever
lost.

Wave arrival
============

An arrival carries ``seq_kind``, ``seq_wave`` (the slot), ``seq_pc`` and
``seq_mask``. The PC and mask are ignored for a return. A slot is *waiting*
while its current group has not yet proceeded or a return's stack read is in
progress, and *split* while its stack is not empty.

.. list-table::
   :header-rows: 1
   :widths: 6 10 50 34

   * - Code
     - Name
     - Effect
     - Legal when
   * - 0
     - NEW
     - First query of a new wave. The pc, the group and the traversing lanes
       are set from the arrival, ready is cleared, the slot becomes the
       youngest and its wait starts. The lane map is not changed.
     - The slot is not waiting, its stack is empty and the mask is not
       empty.
   * - 1
     - FURTHER
     - Further query of some lanes of the wave. The lanes become traversing
       and form the current group, their ready bits clear, the pc is set and
       the wait starts. The slot is eligible again, even while split.
     - The slot is not waiting and the mask is not empty.
   * - 2
     - RETURN
     - The running group reached its reconvergence point. The top entry is
       popped, the group becomes its pending lanes, the pc its resume PC and
       the wait start its counter, and the slot is eligible again.
     - The slot is not waiting and its stack is not empty.
   * - 3
     - reserved
     - None.
     - Never.

An arrival that is not legal, or whose ``seq_wave`` is ``WAVE_SLOTS`` or more, is
a protocol error. It is dropped, counted in ``PROTOCOL_ERRORS`` and sets
``STATUS`` bit 1. Legality is judged against the slot's state when the arrival
is checked, after any hold.

The block checks only that the mask is not empty. A further query must name only lanes that
are neither traversing nor left behind on the stack, or those lanes are launched
again and an earlier result is taken for the new query.

Timing
------

An arrival whose handshake is in cycle *a* is checked in cycle *a* + 1 and
takes effect in the scoreboard at the end of cycle *a* + 2, and its
``seq_applied`` pulse is high in cycle *a* + 3. That is the earliest. An
arrival waits one cycle more when the one before it names the same slot and is
being applied, and a NEW or FURTHER waits one cycle while a popped entry is
being loaded. A return starts its stack read when it is checked, and the popped
group can be picked in cycle *a* + 5. Its pulse still comes in cycle *a* + 3.

Hold and parking
----------------

A NEW or FURTHER for slot *t* is held while *t*'s displaced mask is not empty,
while *t* has a live incoming link (lanes that hold threads of another slot),
while *t* has lent records to a partner that stalled after a swap and has not
yet proceeded, or while a write-back job that is queued, running or just
decided still has to read a record stored at tag *t*. A return is held only
while an earlier return's stack read waits for its macro.

A held arrival moves to a parking store of four entries and takes effect as
soon as its hold ends. So does an arrival that another one goes ahead of.
Meanwhile arrivals for other slots are still taken and take effect. When
several parked arrivals could take effect in one cycle, the one accepted first
goes. An arrival for a slot that has an arrival parked is parked behind it,
whatever its kind, and never takes effect before it. ``seq_ready`` is low in a
cycle exactly when the input register and all four entries of the parking
store held an arrival at the end of the cycle before.

Applied
-------

Every accepted arrival produces exactly one ``seq_applied`` pulse, one cycle
long, with ``seq_applied_wave`` equal to its ``seq_wave``. The pulse comes in the
cycle after the arrival took effect in the scoreboard or was dropped as a
protocol error. At most one arrival takes effect per cycle, so pulses never
merge. When a parked arrival and the one in the input register could both
take effect in one cycle, the parked one goes first. Pulses for one slot come in
the order of acceptance. Across slots they may come in another order, because a
parked arrival is overtaken by later arrivals for other slots.

The sequencer must not launch the rays of a query before the query's
``seq_applied`` pulse. A result that reaches the block earlier finds its lane
not traversing, or is steered to a partner, and the wave is corrupted.

Issue
=====

Every proceed produces one issue entry, and a stall produces none.

=================  ======================================================
Field              Content
=================  ======================================================
``iss_wave``       the proceeding slot
``iss_pc``         pc of the group that proceeds
``iss_mask``       the lanes that proceed, those received in a swap included
``iss_swap``       high when this decision swapped lanes with a partner
``iss_partner``    the partner, or 0 when ``iss_swap`` is low
=================  ======================================================

The issue register has one entry, and ``iss_valid`` stays high until
``iss_ready`` takes it. A decision proceeds only if the register was empty at
the start of its cycle and the write-back job queue has room. Otherwise the
proceed is deferred, so the slot stays as it was and is decided again later.
Entries leave in the order of their decisions, at most one every other cycle.
A swap that comes with a stall, which only a fallback pick makes (*Ararat-WM
specification*, *Decisions and swaps*), shows on no entry. The lanes it brought proceed
with the slot's next proceed, whose ``iss_swap`` is low, and the swap is
counted in ``SWAPS``. ``iss_valid`` only announces the decision. It does not mean that the
wave's registers are written.

Write-back
==========

Every proceed queues one job, and a job sends exactly four beats, with
``wb_group`` 0, 1, 2 and 3 in that order in consecutive cycles. Jobs leave in
the order of their proceeds, which is the order of the issue entries, so the
*n*-th job belongs to the *n*-th issue entry. Between jobs ``wb_valid`` may stay
high or fall for any number of cycles. In every cycle without a beat, and in
reset, all ``wb_`` outputs are zero.

=================  ===========================================================================
Field              Content
=================  ===========================================================================
``wb_wave``        the proceeding slot, the same in all four beats
``wb_group``       ``g``, the beat covers lanes ``8g`` to ``8g+7``
``wb_lane_mask``   bit ``k`` high when lane ``8g+k`` proceeds (may be zero)
``wb_home``        home wave of lane ``8g+k`` at bits ``[6k+5:6k]``, for all eight lanes
``wb_data``        hit record of lane ``8g+k`` at bits ``[64k+63:64k]``, zero where the mask bit is low
=================  ===========================================================================

The homes are those of the map as of the decision that queued the job, so they
include every swap decided up to and including that proceed. The order between
an issue transfer and the beats of its job is free. The wave may read or write
its registers only after the beat with ``wb_group`` = 3 of its job has been
written.

Decision latency
================

Cycle 0 is the handshake cycle of a result's beat, and the beat transfers at
the edge that ends it. The decision that the result completes is made in
cycles 7 and 8, and the edge at the end of cycle 8, the eighth after the
transfer, loads the issue register, so ``iss_valid`` is high from cycle 9. The
testbench reports ``decision_latency_cycles`` as the largest number, over its
cases, of edges from the result's transfer to the edge that loads the issue
register. The count is 8 without contention, and 9 when the result commits in
cycle 7 of a decision of its own slot, which can pick the slot again only one
cycle later. The specification's limit is 10. For a lane left behind by a partial proceed it counts from the later of
the result's transfer and the transfer of the slot's return, and the count is
10 after a return. A pop that waits for a push to the same reconvergence macro loads the
issue register one edge later, at the eleventh.

AXI4-Lite registers
===================

The slave uses a 12-bit byte address and 32-bit data, and handles one
transaction at a time. Address bits [1:0] are ignored, so an unaligned address
reaches the word that contains it. When idle, the slave takes a write once
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, in either order of
arrival, and a read once ``s_axi_arvalid`` is high. It raises
``s_axi_awready`` and ``s_axi_wready`` together (or ``s_axi_arready``) for one
cycle, in the cycle after it sees the valids. ``s_axi_bvalid`` or
``s_axi_rvalid`` rises at the first ``axi_clk`` edge after the handshake edge,
or later when it waits for the end of a core reset. When a read and a write are both presented in the same cycle, the
write is performed first and its response completes before the read is taken,
so the read returns the new value. Writes honour ``wstrb``, and bits that a
register does not define read as zero and ignore writes.

=======  =====================  ======  ======  ==============  ========================================================
Address  Name                   Access  Domain  Reset           Fields
=======  =====================  ======  ======  ==============  ========================================================
0x000    ``ID``                 RO      AXI     0x41574D31
0x004    ``PARAMS``             RO      AXI     0x10102021      [7:0] ``WAVE_SLOTS``, [15:8] lanes (32), [23:16] stack entries (16), [31:24] hit banks (16)
0x010    ``CTRL``               RW      AXI     0x00000001      [0] ``SWAP_ENABLE``
0x014    ``MIN_GAIN``           RW      AXI     4               [5:0] smallest gain of a swap, taken as at least 1
0x018    ``PROCEED_THRESHOLD``  RW      AXI     32              [5:0] ready lanes for a partial proceed
0x01C    ``TIMEOUT``            RW      AXI     512             [15:0] core cycles after which a group with a ready lane proceeds
0x020    ``STATUS``             W1C/RO  core    0               [0] parity error (W1C), [1] protocol error (W1C), [8] core in reset (RO)
0x024    ``PARITY_ERRORS``      RO      core    0               [31:0] results dropped for parity
0x028    ``PROTOCOL_ERRORS``    RO      core    0               [31:0] results and arrivals dropped as protocol errors
0x030    ``RESULTS``            RO      core    0               [31:0] results accepted at their commit
0x034    ``DECISIONS``          RO      core    0               [31:0] decisions (proceeds and stalls)
0x038    ``PROCEEDS``           RO      core    0               [31:0] proceeds, full and partial
0x03C    ``SWAPS``              RO      core    0               [31:0] swaps performed
0x040    ``STALLS``             RO      core    0               [31:0] stalls, deferred proceeds included
0x044    ``SPLITS``             RO      core    0               [31:0] partial proceeds
=======  =====================  ======  ======  ==============  ========================================================

``PARAMS`` is shown at 33 slots. At a ``PROCEED_THRESHOLD`` of 32 or more (the
reset value is 32) a group proceeds partly only on timeout, since a group with a
traversing lane never has 32 ready ones. A ``TIMEOUT`` of 0 lets a
group with any ready lane proceed at its first decision, unless its slot has
foreign lanes still traversing.

The counters are 32 bits wide and wrap. A counter can grow by several in one
cycle (up to 16 for ``RESULTS``, 4 for ``PARITY_ERRORS``). It shows an event
two core cycles after it, and three for ``RESULTS``. A read returns the value
that the register holds in the core cycle before the first ``axi_clk`` edge
after its handshake. A ``STATUS`` bit written with a
one clears, unless an error of its kind occurs in either of the two core cycles
of the clear, in which case it stays set. A write takes effect at the first
``axi_clk`` edge after its handshake, and the core uses the new value from the
core cycle that begins there. A decision in flight at that edge is made with
the old or the new value.

Responses are OKAY (0) or SLVERR (2). A read of an unmapped address returns 0
with SLVERR. A write to an unmapped or read-only address has no effect and gets
SLVERR. A write to ``STATUS`` gets OKAY.

Scan
====

In shift mode ``scan_en`` is high and both clocks run at 100 MHz in phase.
Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. Every scan flop has an
inverting output, so a chain inverts only when its length is odd. ``scan_out``
is low while ``scan_en`` is low, so the tester must hold ``scan_en`` high for
one whole shift cycle before it first samples ``scan_out``. In func mode
``scan_en`` is held low. After shift mode the state is undefined, and both
resets are needed before func mode.

=========  ===========  =====  =============
Chain      Clock        Flops  Polarity
=========  ===========  =====  =============
0          ``clk``      1,466  non-inverting
1          ``clk``      1,467  inverting
2          ``clk``      1,467  inverting
3          ``clk``      1,466  non-inverting
4          ``clk``      1,467  inverting
5          ``clk``      1,467  inverting
6          ``clk``      1,467  inverting
7          ``clk``      1,466  non-inverting
8          ``clk``      1,467  inverting
9          ``clk``      1,467  inverting
10         ``clk``      1,467  inverting
11         ``clk``      1,466  non-inverting
12         ``clk``      1,467  inverting
13         ``clk``      1,467  inverting
14         ``clk``      1,467  inverting
15         ``axi_clk``  102    non-inverting
=========  ===========  =====  =============

The lengths are those that the stitch of run 027 logs (22,103 flops), and the
scan flush of that run traces every chain of the routed netlist and checks
its polarity.

Resets
======

Both resets are active low and asynchronous at their pins, and their clocks must
run while they are asserted. Each is synchronized by two flops in its own
domain. When the pin changes between two rising edges, as a synchronous driver
makes it, the domain's flops hold their reset values from the third rising edge
after the pin falls, and the third rising edge after the pin rises is the first
at which they load anything else. No port accepts a transfer while the logic
behind it is in reset.

=====================  ===============================================  ===============================================
Port                   Core domain in reset                             AXI domain in reset
=====================  ===============================================  ===============================================
``trv_ready``          low                                              unchanged
``seq_ready``          low                                              unchanged
``seq_applied``        low                                              unchanged
``iss_valid``          low                                              unchanged
``wb_valid``           low                                              unchanged
AXI channels           accesses to AXI-domain registers, to             every ready and valid low
                       ``STATUS`` and to unmapped addresses complete,
                       and accesses to the counters wait without a
                       response until the core reset ends
Configuration          keeps its values                                 reset values, used by the core meanwhile
=====================  ===============================================  ===============================================

During a core reset ``STATUS`` reads as 0x100. Bit 8 falls at the third rising
edge after the pin rises, when the core domain leaves reset. Counter accesses
wait until it has fallen. A
write to ``STATUS`` during the reset gets OKAY and changes nothing. An access that waited completes after the core reset
with the post-reset values (counters at 0), and an access that waits when the
AXI reset asserts is lost.

A transfer that is presented in the first cycle after a pin rises is not lost.
It waits with its valid high until the domain's ready rises at the third edge
and then completes normally. The same holds for any AXI access in the first
cycle after either reset ends.

A core reset clears every slot, so all waves in the block are lost. The
traversal unit must cancel every outstanding query and discard every held result
before ``rst_n`` is released, because a result from before the reset would be
taken for a lane of a new wave in the same slot.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Two or more results of one beat for one bank
     - All are queued and written one per free bank cycle, lower result index first.
   * - Results for one bank in different beats
     - The earlier beat is written first.
   * - Two results for the same tag and lane
     - The first (earlier beat, then lower index) commits, and the second is a protocol error.
   * - Write-back read and a queued write on one bank
     - The read goes first and the write waits.
   * - A result for a lane of the picked slot that commits while the swap is being decided
     - A commit in the cycle before the decision keeps the lane out of the swap. A commit in the decision's cycle on a lane of the swap drops the swap, and the slot is decided without it. Either way the lane commits in its own slot.
   * - A result for a displaced lane after the swap
     - It goes to the partner and makes the lane ready there.
   * - Partner picked between its match and the decision
     - A slot that is picked as preferred in the cycle in which it is chosen as partner is in flight when it is read again in the cycle before the decision, and the swap is dropped. A slot picked as preferred earlier is not a candidate. A slot in flight from a fallback pick is a candidate for every other pick, and a fallback decision of its own that comes after it is chosen is made as a deferral. The exception is a choice made for a fallback pick whose own slot has already been chosen as a partner, or picked again as preferred, by the time of its match. That choice defers nothing, so of two fallback picks in consecutive cycles that choose each other the earlier one swaps. A chosen slot cannot be picked in the two cycles after it is chosen, while it is reserved.
   * - Partner wanted by two picked slots
     - A reserved slot is not a candidate for another match. A later match that still names it finds its incoming link at the re-read and drops the swap.
   * - Proceed while the issue register held an entry at the start of the decision cycle
     - Deferred, even if ``iss_ready`` takes the entry in that cycle. No state changes and no back-off starts.
   * - Proceed while the write-back job queue has no room
     - Deferred, with no change of state and no back-off.
   * - Swap while the map update queue has no room
     - The swap is dropped and the slot is decided without it.
   * - NEW or FURTHER for a slot whose displaced mask is not empty, that has an incoming link or that has lent records
     - Parked until all are clear and no job still reads its tag, then it takes effect.
   * - Arrival for a slot that has an arrival parked
     - Parked behind it, and takes effect after it.
   * - Several parked arrivals, or a parked and an input arrival, ready in one cycle
     - The one accepted first takes effect first.
   * - Arrival for a slot whose previous arrival is being applied
     - It waits one cycle.
   * - Arrival and a result for the same slot in one cycle
     - The result is checked against the slot's state before the arrival.
   * - Return while a decision pushes to the same reconvergence macro
     - The push goes first and the pop waits one cycle. A further return that comes meanwhile waits in the parking store.
   * - AXI read and write of one register in one cycle
     - The write goes first, and the read returns the new value.
   * - ``STATUS`` clear and a new error of its kind
     - The bit stays set.
   * - Counter read while it counts
     - The value at the sampling edge is returned.
   * - Configuration write while a decision runs
     - A decision in flight at the edge that writes the register is made with the old or the new value.
   * - Issue transfer and the write-back beats of its job
     - The order is free. The wave uses its registers only after its beat with ``wb_group`` = 3.
   * - ``seq_applied`` pulses
     - One per accepted arrival, in acceptance order for one slot, in any order across slots.
