=======================
Ararat-WM design review
=======================

The plan was reviewed twice before the RTL, by working concrete cases through
it. Findings R1 to R13 come from the first review and S1 to S6 from the second.
W1, W2 and P1 were found later on the RTL, W1 and W2 from a workload
measured at the ports and P1 by driving the ports. Each row gives the failing case, its
severity, the fix that the specification now carries or the reason for none,
and the test or run that covers it. Tests are runs of the testbench selected
by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Slot 3 swaps lanes 24 to 31 into slot 7 and proceeds. Slot 7 proceeds
       partly and waits for its return. Wave 3's next query is held at
       ``seq_ready`` because slot 3's displaced mask is set, so slot 7's return
       can never be presented and the mask never clears.
     - high
     - A slot with traversing foreign lanes never proceeds partly and never
       times out. A split slot is never a partner. A held query waits in a
       parking store while arrivals for other slots go on.
     - ``hazards`` (swap, partner reaches its threshold, origin's next query,
       then a return on another slot), with an assertion that ``seq_ready``
       recovers. In the same run three held queries fill parking entries 0
       to 2, and a query in entry 3 that is held only by its own write-back
       job must take effect within 4 cycles of that job's first beat.
   * - R2
     - Lane 26 of slot 3 commits in cycle 5, after the broadcast, and the swap
       in cycle 7 still moves it as traversing, so it never becomes ready. A
       partner picked in the decision's cycle proceeds with lanes that were
       just swapped away.
     - high
     - The decision re-reads the partner a cycle before it decides and
       counts the gain again. Lanes that commit in that cycle stay out of the
       swap, and a commit on a swapped lane in the decision's cycle drops it.
       The partner is reserved until the decision, and the swap is dropped if
       it is in flight or split.
     - ``swap`` (a commit in each cycle from pick to decision for a lane in
       the swap, and the partner picked in each of those cycles), reference
       model comparison, assertion that no displaced lane is ready at its
       origin.
   * - R3
     - Four results of one beat (lanes 0 and 16 of two waves) go to one bank
       with room for two, while ``trv_ready`` is still high because no queue
       is full.
     - high
     - One-beat skid register, steering of only what fits, ``trv_ready`` from
       a flop, queue depth derived from the worst beat and the sustained rate.
     - ``ingest_bank`` (four results a beat into one bank for several beats),
       ``workload`` with random lanes, assertion that no accepted result is
       lost.
   * - R4
     - Five old slots that keep stalling are picked again every five cycles and
       take every pick, so a younger slot with all 32 lanes ready waits for a
       timeout while the decision count still reads 1000 per 1000 cycles.
     - high
     - A stalled slot is backed off until one of its lanes commits or 64
       cycles pass (see S6). A backed-off slot is picked only in a cycle in
       which no other slot is eligible, so it never takes a pick from a
       younger ready slot.
     - ``starvation``, and the ingest figure of ``workload``.
   * - R5
     - Slot 8 proceeds and its write-back job waits behind seven others. Its
       next query is accepted, and a short ray's result overwrites a record
       that the job has not yet read.
     - high
     - A query is held while the slot's displaced mask is not empty or any
       queued job still has to read a record at the slot's tag.
     - ``hazards`` (many full waves proceed together, then an immediate query
       with a short ray on the last one), record comparison.
   * - R6
     - ``seq_ready`` computed from ``seq_wave`` in the same cycle is a
       port-to-port path with 83 ps at 1.2 GHz before uncertainty, while a
       48-way select and two port buffers need about 160 ps.
     - high
     - Parking register, and every ready and valid output driven from a flop.
     - Placed and signed-off timing of the ``seq_`` and ``trv_`` ports in
       func, with no port-to-port path in the timing reports.
   * - R7
     - After a partial proceed the slot waits for its return, so a later
       result for a lane left behind has no decision within 10 cycles.
     - high
     - The limit is defined for a slot that can be decided. For a lane left
       behind it counts from the later of its commit and the slot's return.
     - ``latency`` for a fresh slot, ``reconv`` for commit-to-decision and
       return-to-decision on a split slot.
   * - R8
     - After the ECO, 2 x 0.8333 ns is not 1.6667 ns, so every path from
       ``clk`` to ``axi_clk`` gets a 0.1 ps setup window.
     - high
     - The constraints derive the ``axi_clk`` period as exactly twice the core
       period from one variable.
     - ECO sign-off in func, and the ECO goal on ``period_axi_clk_ns``, which
       passes on round 2 (run 017, every check but the constraint audit).
   * - R9
     - The map macros have no reset state. A gate simulation from random or
       all-ones contents gives ``wb_home`` = 63 for a wave that never swapped,
       and old swaps survive a core reset.
     - high
     - One valid flop per map word, cleared by the core reset. A word that is
       not valid reads as its own slot. (The plan's reset of the map by a new
       wave was withdrawn, see S2.)
     - Sign-off gate simulation from random and all-ones starts (run 019), and
       ``core_reset`` (core reset in mid-traffic, then a wave without swaps).
   * - R10
     - The hit banks and their channels do not fit the east third. Two columns
       of four facing pairs need about 113 um of width, and a single column is
       173 um tall against the plan's 150 um core (the frozen core is
       162.00 um tall).
     - medium
     - Two columns of four facing pairs in the east half, with the channel
       width derived from its flop and buffer count (32.4 um in the flow).
     - The floorplan check in CI, and the floorplan picture of run 012
       (``runs/ararat_wm_layout.png``).
   * - R11
     - A parity error in the tag or lane bits sends a hit record to another
       wave.
     - medium
     - A result with a parity error, or for a lane that is not traversing in
       its slot, is dropped, counted and flagged. Its wave then waits until a
       core reset.
     - ``parity`` (a flipped tag bit and a flipped distance bit).
   * - R12
     - The locked ceiling of 160,000 cells lets the size check pass up to
       240,000 cells.
     - medium
     - None. The ceiling is twice the estimate, because synthesis settings
       alone move the count by half. The target of about 80,000 is held by
       the project's own cell count at the chosen ``WAVE_SLOTS``.
     - The cell-count script against 80,000 at every synthesis.
   * - R13
     - In the ECO configuration the locked ``axi_clk`` entry (1.739 ns) and the
       maximum delay of 0.8695 ns still bind.
     - low
     - None in the lock, since the targets of a late change are not locked.
       Both are upper bounds that the tighter ECO constraints meet, and the ECO
       configuration carries its own clock entry and goals on its periods.
     - ECO sign-off figures ``period_ns`` and ``period_axi_clk_ns``, whose
       goals pass on round 2 (run 017).
   * - S1
     - Slot A swaps lane 3 with B and proceeds, and B waits for a slow ray.
       A's next query is accepted and parked, and the sequencer launches its
       rays. The result for A lane 0 is dropped as a protocol error and lane 0
       waits forever. The result for A lane 3 goes to B and completes the old
       thread with the wrong hit.
     - high
     - Every accepted arrival produces one ``seq_applied`` pulse after it
       takes effect, and the sequencer launches a query's rays only after it.
     - ``hazards`` (the sequencer model launches only after the pulse),
       assertion of exactly one pulse per accepted arrival.
   * - S2
     - Slots 1 and 2 swap lane 3 and slot 1's wave ends. Slot 2's thread in
       lane 3 runs on in home 1. A new wave in slot 1 resets the map, so its
       lane 3 also gets home 1, and two live threads share one register set.
     - high
     - A new wave does not reset the map. Swaps keep every lane position a
       permutation, and new waves initialize their registers through the map.
     - ``swap`` (a slot reused while its former partner still runs), check
       that live threads never share a home at one lane position.
   * - S3
     - Slot A proceeds with lanes 0 to 15 and splits. Lanes 0 to 15 trace a
       secondary ray before their reconvergence point, but a split slot is
       never picked, so the return never comes and the wave hangs. A slot
       could also never hold more than one entry.
     - high
     - A further query makes a split slot eligible again, and only its lanes
       are decided. Push and return order for nested splits is specified.
     - ``reconv`` (all 16 levels, with a further query before each return).
   * - S4
     - Five waves proceed in cycles 7 to 11 and are issued in cycles 8 to 12.
       The fifth's last beat leaves in cycle 27 at the earliest. A wave run
       right after its issue reads old hit distances and, for a swapped lane,
       another thread's registers.
     - high
     - The issue only announces the decision. A wave uses its registers only
       after its beat with ``wb_group`` = 3, and every job sends all four beats.
     - ``backpressure`` and ``workload``, whose register-file model flags an
       access before the wave's last beat.
   * - S5
     - Slot 5 lane 3 has a ray out when the core is reset, and the traversal
       unit holds the result. After the reset a new wave in slot 5 has lane 3
       traversing and takes the old result as its own.
     - high
     - The traversal unit must cancel every outstanding query and discard every
       held result before ``rst_n`` is released. The result format cannot
       tell the two apart, so this is an integration rule.
     - ``core_reset`` (results pending at the reset), check that no result
       from before the reset appears.
   * - S6
     - A slot picked in cycle *n* is decided in *n* + 4 and eligible again
       after a 16-cycle back-off at about *n* + 21, so 21 old slots that keep
       stalling fill every pick. A younger wave with all lanes ready waits
       until old ones complete or time out.
     - high
     - The back-off is 64 cycles. With the decision in cycle *n* + 5, a
       stalling slot returns at *n* + 70 at the earliest, and even 64 slots
       cannot fill every pick. Within its back-off a slot is picked only when
       no other slot is eligible (a fallback pick), which keeps one decision
       a cycle without taking picks from ready slots.
     - ``starvation`` (every other slot stalled, the youngest fully ready),
       bound of ``WAVE_SLOTS`` cycles on its wait.
   * - W1
     - Every slot runs full waves at four pcs with swaps on, and results return
       in random order. After a swap the picked slot's next query is held
       until the partner has proceeded with the threads it received. One held
       query fills the one-entry parking register, a second fills the input
       register, and ``seq_ready`` falls for every slot. At 33 slots it is low
       in 31 to 36% of cycles, and the block accepts 2,715 to 2,865 lanes per
       1000 cycles against 3,934 to 3,958 without swaps (run 022).
     - medium
     - The parking store holds four held arrivals, released oldest first as
       their holds end, never passing an older arrival for the same slot.
       ``seq_ready`` falls only when all four and the input register are full,
       in 10 to 13% of cycles at 33 slots, and the rate rises to 3,184 to
       3,212. The rest of the loss is W2.
     - ``hazards`` (held queries in parking entries 0 to 3).
   * - W2
     - The same workload with the parking store. A slot with a few stragglers
       left takes them ready from a partner at its PC and proceeds, or takes
       some and stalls. The partner then waits for the stragglers of both
       waves, and the picked slot's next query waits for the partner's job,
       so both slots turn over at the pace of the later wave and held queries
       fill the store. Every job carries 32 lanes with or without the swap,
       so nothing is gained. At 33 slots the block accepts 3,169 to 3,216
       lanes per 1000 cycles against 3,934 to 3,958 without swaps, and at 64
       slots 3,255 to 3,604 against 3,981 to 3,989 (run 027, seeds 1 to 8).
     - medium
     - A swap is made only when it fills a partial proceed, or at a fallback
       pick, where a slot in back-off has no other way on (*Which swaps are
       made* in the specification). With swaps on the workload then accepts
       3,939 to 3,960 lanes at 33 slots and 3,976 to 3,993 at 64 slots, the
       same as without swaps (run 027).
     - ``swap_ingest`` (the workload with swaps on and off), with sign-off's
       goal on its rate, and the ingest profile's swap workload at 33 and 64
       slots.
   * - P1
     - Slot B at PC P has lanes 8 to 11 ready and waits in back-off for lane
       31. Slot A arrives at P with lanes 8 to 11 and no further result comes.
       A fallback flight is a candidate only for picks in one order, and the
       pair settles into fallback picks one cycle apart in the other order, so
       A stalls every 21 cycles and never takes B's lanes.
     - medium
     - A slot in flight from a fallback pick is a candidate for every other
       pick, and a fallback decision of its own that follows the choice is a
       deferral. A fallback match whose own slot is already reserved or
       spoiled defers nothing, so of two fallback flights that choose each
       other the earlier swaps. Two waiting slots at one PC then swap within
       33 cycles without results.
     - ``swap_tie`` (the input above in both pick orders).
