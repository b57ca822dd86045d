Ingest stalls in the workload run
=================================

Sign-off's bench check reports 3,942.3 accepted lanes per 1,000 cycles in the
``workload`` run, against a goal of 4,000. We profiled that run cycle by cycle
to see whether the block holds results back or the traversal side has too few
to offer. The profile (``tb/ingest_profile.sv``) is bound into the bench only
by ``make ingest-profile`` and reads bench and DUT state by hierarchical name.
The bench's own lines in the profiled run are the same as in sign-off's run,
apart from the simulator's timing lines. The RTL and bench are those of
commit 493f6ca.

The figure depends on the simulator's random generator as well as on the
bench seed, because the traversal model shuffles its candidate results with
``shuffle()``. Sign-off runs Verilator with ``+verilator+seed+1``, and only
that run (V1 below) reproduces 3,942.3. We also profiled the run without that
option (V0), which is how ``make sim-verilator`` runs it, and the four-state
simulator's run at seed 1 (P1).

=====  ===============================================  ================
Run    Simulator and options                            Ingest (lanes
                                                        per 1000 cycles)
=====  ===============================================  ================
V1     Verilator, ``+verilator+seed+1 +seed=1``         3,942.3
V0     Verilator, ``+seed=1``                           3,893.9
P1     four-state simulator, seed 1, ``+seed=1``        3,906.2
=====  ===============================================  ================

Where the lanes are lost
------------------------

Each run's window is 8,008 cycles, so a full port would take 32,032 lanes.
The table counts window cycles by what held a result back. A cycle with
``trv_ready`` low is put under the reason of the cycle before, when the
ingest's head and skid registers filled.

=======================================================  ========  ========  ========
Window cycles                                            V1        V0        P1
=======================================================  ========  ========  ========
``trv_ready`` low, bank port taken by a write-back read  0         2         0
``trv_ready`` low, bank write queue full                 0         0         0
``trv_ready`` low, other                                 0         0         0
Ingest head holding a result that did not fit            0         2         0
Fewer than four lanes offered                            162       295       266
Lanes missing from those beats                           462       842       751
Due results left waiting behind a full beat              7,813     7,665     7,705
Parking register holding a query                         97        255       290
=======================================================  ========  ========  ========

In V1 the block never held a result back. The bank queues reached a depth of
4 in one bank-cycle and 3 in 92, and a queued write waited behind a
write-back read in 8,678 bank-cycles, which costs latency only. The whole
shortfall of 462 lanes comes from the 162 cycles in which the traversal model
had fewer than four results due. In every other cycle it had a backlog, 322
due results on average, and a due result waited about 82 cycles for a beat.
The port carried 98.6% of the lanes it could, and the block is not what
stopped the rest. A query waited in the parking register in 97 cycles, so
the holds on a slot's next query cost little.

The profile also puts each of the 33 slots into one state per cycle. When the
traversal side runs dry, most waves sit in front of the write-back with all
their results in, so no new queries are launched.

=====================================  ==============  ====================
Slots (V1)                             Window average  Cycles with a short
                                                       beat, average
=====================================  ==============  ====================
Group with lanes still out             20.15           4.93
Group complete, not yet proceeded      5.03            18.04
Proceeded, job queued                  3.40            5.43
Proceeded, job in its burst            0.95            1.00
Proceeded, burst done                  1.19            1.25
Executing in the sequencer model       1.20            1.25
Arrival on its way or held             0.98            1.02
No wave                                0.10            0.09
=====================================  ==============  ====================

The write-back burst was active in all 162 short cycles, with 6.43 jobs queued
on average and no room for another job in 69 of them. Over the window, 2,008
decisions were deferred, 1,016 for a full job queue and 942 for a busy issue
register.

The write-back's share
----------------------

================================================  ==============
Write-back in V1                                  Value
================================================  ==============
Jobs in the window                                1,907
Lanes carried                                     31,553
Mean lanes per job                                16.55
Jobs of 32 lanes, of 1 to 16 lanes                426, 1,069
Partial proceeds                                  408
Proceeds per 1000 cycles                          238.1
Beats per job                                     4
Burst cycles                                      7,630 (95.3%)
Beats without lanes                               1,362 (17.9%)
Mean wait from job register to first read         15.3 cycles
================================================  ==============

At four beats a job the write-back takes at most 250 jobs per 1,000 cycles.
With 16.55 lanes a job that is 250 x 16.55 = 4,137 lanes per 1,000 cycles,
and the 3,942.3 accepted lanes need 3,942.3 / 4,137 = 95.3% of it, which is
the measured occupancy. To accept 4,000 the write-back would have to be busy
in 4,000 / 4,137 = 96.7% of cycles. So the write-back's ceiling is only 3.4%
above the goal, while the traversal port's is exactly the goal. The closed
loop of the bench cannot keep both that busy. Waves pile up in front of the
slower write-back, and the traversal port runs dry in the cycles that the
write-back catches up. V0 (16.55 lanes a job, 94.8% busy) and P1 (16.37 lanes
a job, 95.3% busy) show the same pattern with more short cycles.

No cause inside the block was found. The ingest, the bank queues and the
parking register do not limit the rate, and a deeper job queue would not add
write-back bandwidth. The limit is the specification's four beats per
proceed at the workload's job size. A job that skipped its beats without
lanes would have needed 78.3% of the cycles instead of 95.3% in V1. That
would change the interface's rule of exactly four beats per job, and its
effect on the figure was not measured.

Reproducing
-----------

``make ingest-profile`` builds the bench with the profile in its own folder
and runs V1, and fails unless the bench passes, the profile's window agrees
with the bench's own counts of cycles, lanes and short beats, and the classes
add up. ``PROFILE_RUN=+test=workload`` gives V0, and ``PROFILE_SIM=sim`` runs
the four-state simulator. The runs above used
``PROFILE_BUILD=/var/cache/ararat/ingest``. The Verilator build took 15 to
17 minutes and the run 2 seconds. Given ``PROFILE_RUN=+test=latency``, which
has no workload window, the target fails with ``PROFILE FAIL: no workload
window was seen``.

Not measured
------------

Only these three runs were profiled, so the spread of the figure over seeds
is not known beyond them. Nothing was changed in the RTL or the bench, so the
gain of any change, such as skipping empty beats or larger groups in the
workload, is an estimate. The profile reads the bench's traversal pool and
sequencer states, so its slot classes say where a wave is in the bench's
loop, refined by the block's own group, job and parking state.
