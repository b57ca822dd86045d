Ingest rate with a parking store, a deeper job queue and skipped beats
======================================================================

The specification asks for 4,000 accepted lanes per 1,000 cycles. We measured
two workloads. The project's own is the bench run ``workload`` (results 2 to
36 cycles late, many partial masks, ``TIMEOUT`` 128). The swap workload is the
profile's swap mode, in which every slot runs full 32-lane waves at four pcs in
the reset configuration, each NEW comes 0 to 2 cycles after the beat with
``wb_group`` 3 of the slot's last job, results are due 0 to 100 cycles after
``seq_applied`` and any four due results return in a beat in random order, and
``iss_ready`` is high. Its window is 4,000 to 8,000 cycles after 2,000 to 3,000
of warm-up, both drawn from the seed. Every figure below is from the four-state
simulator at seeds 1 to 4. The project workload ran on commit 916f676, and on
that commit with a patch for the deeper queue and the skipped beats. The swap
workload ran on commit ffbea27.

We tried three changes. The parking store (four entries instead of the
one-entry register, see *Arrivals from the sequencer*) is in the RTL. The
deeper job queue (16 entries instead of 8, ``runs/022-job-queue-16.patch``)
and skipped write-back beats (``runs/022-skip-empty-beats.patch``, beats of
groups 0 to 2 that carry no lane are left out and the beat with ``wb_group``
3 always ends the job) are kept as patches. Each patch is measured on top of
the parking store.

Swap workload
-------------

The store cuts the port blocking but does not bring the swap workload to its
rate without swaps. With the one-entry register a held NEW fills the parking
register and a second one fills the input register, so ``seq_ready`` falls
for every slot in 31 to 43% of cycles. Four entries bring that to 10 to 13%
at 33 slots, and to 30 to 35% at 64 slots, where more queries are held at
once. A store of 33 entries (a scratch copy with ``PARK_ENTRIES`` 33) never
fills, yet at 33 slots it gains only 2 to 4% over four entries and stays 16
to 18% below the rate without swaps. At 64 slots it gains 11 to 16% and stays
5 to 6% below.

The loss that remains is in the slot turnover. After a swap the picked slot
proceeds early (163 to 174 cycles from ``seq_applied`` to its issue at 33
slots, against 240 to 242 for every slot without swaps), but its next query
is held until the partner proceeds with the threads it received. The partner
then waits longer, 278 to 298 cycles from its own ``seq_applied`` and 107 to
127 after the swap, which fits a wait for the stragglers of both waves. A NEW
takes 22 to 26 cycles on average from the slot's last beat to its
``seq_applied``, against 4.0 without swaps. With ``PROCEED_THRESHOLD`` 32 and
full waves the last thread of either wave returns no sooner for the swap, so
the holds cost turnover and buy nothing.
The profile counts 436 to 828 held slot-cycles per swap at 33 slots, several
times the partner's wait after one swap, so a swap holds more than the picked
slot's next query. Which further holds these are was not traced.

=======================  =====  ==================  ============  =============  ==========  =========  ==========
Design                   Slots  Lanes               Decisions     ``seq_ready``  Held on     Five or    Last beat
                                                                  low            average     more held  to applied
=======================  =====  ==================  ============  =============  ==========  =========  ==========
One-entry register       33     2,714.6 to 2,864.9  955 to 972    31 to 36%      1.5 to 1.8  10 to 17%  58 to 67
                         64     2,887.3 to 2,992.9  973 to 983    39 to 43%      2.6 to 3.0  27 to 28%  135 to 145
Parking store (adopted)  33     3,183.6 to 3,212.0  999 to 1,000  10 to 13%      1.7 to 1.9  8 to 11%   23 to 26
                         64     3,255.4 to 3,402.6  992 to 999    30 to 35%      3.1 to 3.8  30 to 36%  84 to 92
Store of 33              33     3,239.9 to 3,326.4  1,000         0%             1.8 to 1.9  8 to 11%   22 to 23
                         64     3,754.3 to 3,774.6  1,000         0%             4.1 to 4.5  33 to 43%  39 to 42
``SWAP_ENABLE`` 0        33     3,933.6 to 3,958.0  1,000         0%             0           0%         4.0
                         64     3,981.2 to 3,987.9  1,000         0%             0           0%         4.0
=======================  =====  ==================  ============  =============  ==========  =========  ==========

Lanes and decisions are per 1,000 cycles, over seeds 1 to 4. Held arrivals
are NEWs waiting for a hold at the sequencer or in the block. The last column
is the mean number of cycles from a slot's last write-back beat to its next
NEW's ``seq_applied``. ``SWAP_ENABLE`` 0 runs on the four-entry store. The
bench run ``swap_ingest`` returns results the same way and agrees (seed 1 in
Verilator: 3,231.8 with swaps, 3,938.4 without). The two write-back patches
were not measured on this workload, since full waves leave no empty beat.

Project workload
----------------

Here the write-back is the limit, as run 013 found. Jobs carry about 16 lanes
and every job takes four beats, so the write-back is busy in 95% of cycles.
Waves pile up in front of it, and the traversal model runs out of due results
in 170 to 270 cycles of the window. The parking store changes nothing here,
since a query waited in the parking register in 1.5 to 7.5% of cycles and
``seq_ready`` was low in at most 1.7%. A deeper
queue makes it worse (3,873 to 3,924). Deferred proceeds become queued jobs,
waves wait longer for their last beat, their next queries come later, and the
model runs dry in 215 to 353 cycles.

Skipping the empty beats cuts 17% of the beats (from about 1,300 beats without
lanes to about 430, which are beats of group 3). The write-back is then busy
in 88% of cycles, the traversal model runs dry in 0 to 12 cycles, and the
rate is 3,995.1 to 4,000.0. ``trv_ready`` fell in 2 cycles at seed 1, where
two beats of even groups read banks 0 to 7 back to back and held a bank write.

=======================  ====  ========  =========  ==========  ===========  ====================================
Design                   Seed  Lanes     Decisions  Write-back  seq_ready    Cause
                                                    busy        low
=======================  ====  ========  =========  ==========  ===========  ====================================
One-entry register       1     3,906.2   1,000.0    95.3%       0.9%         write-back busy 95%, pool runs dry
                         2     3,930.4   1,000.0    94.9%       0.8%         
                         3     3,913.3   1,000.0    95.2%       1.7%         
                         4     3,944.8   1,000.0    95.4%       0.3%         
Parking store (adopted)  1     3,934.2   1,000.0    94.9%       0.0%         the same, parking unused
                         2     3,908.5   1,000.0    95.2%       0.0%         
                         3     3,938.6   1,000.0    94.6%       0.0%         
                         4     3,915.6   1,000.0    95.5%       0.0%         
Store, queue of 16       1     3,924.3   999.4      95.6%       0.0%         longer holds, more short beats
                         2     3,895.1   1,000.0    95.5%       0.0%         
                         3     3,872.5   999.9      94.6%       0.0%         
                         4     3,889.4   999.8      95.5%       0.0%         
Store, skipped beats     1     3,999.0   1,000.0    87.9%       0.0%         write-back 88%, pool never dry
                         2     3,995.1   1,000.0    88.2%       0.0%         
                         3     4,000.0   1,000.0    87.1%       0.0%         
                         4     4,000.0   1,000.0    88.7%       0.0%         
=======================  ====  ========  =========  ==========  ===========  ====================================

Sign-off's setting
------------------

Sign-off runs the bench in Verilator with ``+verilator+seed+1 +seed=1``. The
parking store was also run there at seeds 2 to 4 (3,947.2, 3,914.5 and
3,894.1).

==========================  ================  ==================================
Design                      Ingest (lanes)    Burst figure (lanes per kcycle)
==========================  ================  ==================================
One-entry register          3,942.3           8,000.0 (runs 019, 020)
Parking store               3,986.5           8,000.0
Store, skipped beats        4,000.0           7,084.9
==========================  ================  ==================================

With skipped beats every cycle of the window carried four lanes, and
``trv_ready`` never fell.

Decision
--------

The parking store stays in the RTL. It lifts the swap workload by 12 to 18%
at 33 slots and 9 to 18% at 64, but leaves it below its rate without swaps
at both sizes, and a larger store would not close the gap at 33 slots. It
costs 2,428 cells (88,784 to 91,212 at 33 slots, 19,890 to 20,109 registers,
area 23,386 to 23,613 um2 by synthesis's count).

The deeper queue is left out, because it lowers the rate.

Skipped beats reach 4,000.0 at sign-off's setting and at two of four seeds in
the four-state simulator, and miss it at seeds 1 and 2 (3,999.0 and 3,995.1).
All 12 bench runs pass with them in the four-state simulator, and the
workload run in Verilator. They are left out of the RTL all the same,
because the bench's burst figure would fail the specification's 8,000. The
bench counts four beats a job and a burst from the beat with ``wb_group`` 0,
so a job that starts at a later group stretches the burst it measures. That
measure is in the main testbench, which must change with the patch. The patch
holds the RTL, the reference model (which then accepts skipped beats) and the
documents: the interface's *Write-back* section, the specification and review
row W2. The register file gets no homes for a skipped group, whose registers
it does not write.

Commands
--------

The project workload, with the profile bound into the bench (add
``git apply runs/022-job-queue-16.patch`` or
``runs/022-skip-empty-beats.patch`` first for those rows)::

    make ingest-profile PROFILE_SIM=sim PROFILE_RUN=+test=workload \
      SIM_SEED=1 PROFILE_BUILD=build/prof/store/s1

The swap workload, one run per call (``SWAP_RUNS`` gives ``+swap_enable=0``
for the last rows)::

    make ingest-swap-profile SIM_SEED=1 SWAP_SLOTS=33 SIM_THREADS=1 \
      SWAP_RUNS=+swap_enable=1 PROFILE_BUILD=build/prof/store/s1

For the one-entry register, ``rtl/wm_arrival.sv`` of commit aa53392 was given
through ``SIM_RTL``, without its ``lent`` input and that term of ``busy``,
because the current top no longer has that port and holds a lender through its
incoming link instead. For the store of 33, a copy of ``rtl/wm_arrival.sv``
with ``PARK_ENTRIES`` 33 was given the same way. The default ``SWAP_RUNS``
holds the swap run to 3,957 lanes, which every swap run above misses (store,
seed 1: ``ERROR cycle 9986: 3183.6 lanes per 1000 cycles, below 3957.0``). The profile's lookup of parked slots reads an array of entries, so for
the project workload on the one-entry register that one function was changed
to read the single register.

Not measured
------------

Verilator was run only for the three sign-off figures above, the store's
seeds 2 to 4 and the bench run ``swap_ingest`` at seed 1, and the one-entry
register's figure there is that of runs 019 and 020. The swap workload was
not run with the two write-back patches. The held slot-cycles per swap were
counted but not split by the hold that caused them. The timing of the store
was seen only in synthesis's estimate, where no arrival path is among the 20
worst, and the block was not laid out. The profile's wait from job register
to first read assumes that a job starts with group 0, so it is wrong for
skipped beats.
