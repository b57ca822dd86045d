Ingest rate with a parking store, a deeper job queue and skipped beats
======================================================================

The specification asks for 4,000 accepted lanes per 1,000 cycles. We measured
two workloads. The project's own is the bench run ``workload`` (results 2 to
36 cycles late, many partial masks, ``TIMEOUT`` 128). The swap workload is the
profile's swap mode, in which every slot runs full 32-lane waves at four pcs in
the reset configuration, each NEW comes 0 to 2 cycles after the beat with
``wb_group`` 3 of the slot's last job, results return 0 to 100 cycles after
``seq_applied`` (oldest due first, four a beat when four are due), and
``iss_ready`` is high. Its window is 4,000 to 8,000 cycles after 2,000 to 3,000
of warm-up, both drawn from the seed. Every figure below is from the four-state
simulator at seeds 1 to 4, on commit 916f676 for the parking store and on that
commit with a patch for the other two designs.

We tried three changes. The parking store (four entries instead of the
one-entry register, see *Arrivals from the sequencer*) is in the RTL. The
deeper job queue (16 entries instead of 8, ``runs/022-job-queue-16.patch``)
and skipped write-back beats (``runs/022-skip-empty-beats.patch``, beats of
groups 0 to 2 that carry no lane are left out and the beat with ``wb_group``
3 always ends the job) are kept as patches. Each patch is measured on top of
the parking store.

Swap workload
-------------

With the one-entry register, a held NEW fills the parking register and a
second one fills the input register, so ``seq_ready`` falls for every slot in
31 to 46% of cycles. Fewer waves are in flight and the traversal side runs
out of results. The profile counts the held arrivals at the sequencer and in
the block: about one on average, and up to 7 to 11 at once when the port is
blocked. With four entries ``seq_ready`` is low in under 1% of cycles and the
rate is within 0.2% of that without swaps. The two write-back changes do not
matter here, since full waves leave no empty beat and the write-back is busy
only half the time.

=======================  =====  ====  ========  =========  ==========  ===========
Design                   Slots  Seed  Lanes     Decisions  Write-back  seq_ready
                                                           busy        low
=======================  =====  ====  ========  =========  ==========  ===========
One-entry register       33     1     3,605.5   991.9      44.7%       31.1%      
                                2     3,421.3   981.3      42.5%       38.3%      
                                3     3,381.0   978.0      41.8%       32.6%      
                                4     3,046.2   953.0      38.5%       32.3%      
                         64     1     3,315.2   949.1      43.4%       45.5%      
                                2     3,971.7   995.5      48.8%       41.6%      
                                3     3,517.8   965.5      45.2%       44.7%      
                                4     3,369.6   955.4      43.3%       44.9%      
Parking store (adopted)  33     1     3,988.5   1,000.0    50.1%       0.6%       
                                2     3,987.1   1,000.0    50.4%       0.4%       
                                3     3,983.5   1,000.0    49.9%       0.7%       
                                4     3,994.0   1,000.0    50.3%       0.7%       
                         64     1     3,989.9   1,000.0    50.3%       0.0%       
                                2     3,989.0   1,000.0    50.1%       0.1%       
                                3     3,993.7   1,000.0    50.2%       0.6%       
                                4     3,989.5   1,000.0    49.7%       0.0%       
Store, queue of 16       33     1     3,983.1   1,000.0    49.9%       0.3%       
                                2     3,991.0   1,000.0    49.8%       0.0%       
                                3     3,992.0   1,000.0    49.8%       0.1%       
                                4     3,996.0   1,000.0    50.2%       0.0%       
                         64     1     3,984.7   1,000.0    49.5%       0.1%       
                                2     3,987.1   1,000.0    49.4%       0.5%       
                                3     3,993.2   1,000.0    50.1%       0.0%       
                                4     3,989.5   1,000.0    50.0%       0.0%       
Store, skipped beats     33     1     3,988.5   1,000.0    50.1%       0.6%       
                                2     3,987.1   1,000.0    50.4%       0.4%       
                                3     3,983.5   1,000.0    49.9%       0.7%       
                                4     3,994.0   1,000.0    50.3%       0.7%       
                         64     1     3,989.9   1,000.0    50.3%       0.0%       
                                2     3,989.0   1,000.0    50.1%       0.1%       
                                3     3,993.7   1,000.0    50.2%       0.6%       
                                4     3,989.5   1,000.0    49.7%       0.0%       
``SWAP_ENABLE`` 0        33     1     3,993.7   1,000.0    50.0%       0.0%       
                                2     3,994.2   1,000.0    49.9%       0.0%       
                                3     3,990.3   1,000.0    49.9%       0.0%       
                                4     3,991.9   1,000.0    50.2%       0.0%       
                         64     1     3,996.8   1,000.0    49.9%       0.0%       
                                2     3,996.1   1,000.0    49.9%       0.0%       
                                3     3,993.7   1,000.0    49.8%       0.0%       
                                4     3,992.7   1,000.0    50.0%       0.0%       
=======================  =====  ====  ========  =========  ==========  ===========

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

The parking store stays in the RTL. It reaches the swap workload's goal at
both sizes and costs 2,428 cells (88,784 to 91,212 at 33 slots, 19,890 to
20,109 registers, area 23,386 to 23,613 um2 by synthesis's count).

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

The swap workload, both ``SWAP_ENABLE`` settings in one call::

    make ingest-swap-profile SIM_SEED=1 SWAP_SLOTS=33 PROFILE_BUILD=build/prof/swap

For the one-entry register, ``rtl/wm_arrival.sv`` of commit aa53392 was given
through ``SIM_RTL``. On it the swap mode fails, as it should (seed 1: ``ERROR
cycle 9986: 3605.5 lanes per 1000 cycles, below 3957.0``). The profile's
lookup of parked slots reads an array of entries, so for the project workload
on the one-entry register that one function was changed to read the single
register.

Not measured
------------

Verilator was run only for the three sign-off figures above and the store's
seeds 2 to 4, and the one-entry register's figure there is that of runs 019
and 020. The swap workload's own figures differ from those first
reported for it (2,707 to 2,902 lanes with one entry, 3,957 without
swaps), since its traversal model returns results oldest due first. The
timing of the store was seen only in synthesis's estimate, where no
arrival path is among the 20 worst, and the block was not laid out. The
profile's wait from job register to first read assumes that a job starts
with group 0, so it is wrong for skipped beats.
