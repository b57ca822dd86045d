Whole sign-off runs of run 024's databases
==========================================

Run 026 judges both databases of run 024 with whole ``signoff run
--record`` runs on commit 8d1f493, whose design inputs equal those of
commit e0a3356 that built them. The 1.15 GHz run was started by ``make
signoff`` after the project's own checks (``make check_backend
check_routed scan-flush xcheck xcheck-netlist``, all passing). The 1.2 GHz
run was meant to start beside it, but its make process stopped at its first
content stamp, since both processes wrote the same ``inputs.sha256.new``.
It was started by hand at 09:45 with three jobs on ECO round 2::

   signoff run signoff/ararat_wm_eco.toml -j 3 --record -D flow=build/flow -D eco=build/flow/eco/round2

Verdicts
--------

==============================  ========================  ========================
Check                           1.15 GHz                  1.2 GHz (ECO round 2)
==============================  ========================  ========================
Verdict                         SIGNOFF FAIL, 25 passed   SIGNOFF FAIL, 25 passed
Failed                          gatesim, rtl              gatesim, rtl
Open (listed)                   goals                     slack, goals
slack                           36 of 36                  35 of 36
frozen                          n/a                       6 of 6
drc, lvs                        3 of 3, 7 of 7            3 of 3, 7 of 7
sdc, exceptions                 23 of 23, 3 of 3          23 of 23, 3 of 3
constrained, clocks             19 of 19, 16 of 16        19 of 19, 16 of 16
bench, coverage, mutants        16 of 16, 3 of 3, 2 of 2  16 of 16, 3 of 3, 2 of 2
Run time                        1 h 57 min, four jobs     3 h 15 min, three jobs
==============================  ========================  ========================

The 1.15 GHz run ran from 08:36 to 10:33 and the 1.2 GHz run from 09:45
to 13:00, side by side for most of it, and the machine kept at least
5 GB available.

Both runs fail on the same two checks, and on nothing else that is not
listed in ``signoff/pending``.

Gate simulation
---------------

Gate simulation runs every bench run from three random starts and from all
ones. The run ``hazards`` failed from the simulator's seed 2 on both
netlists of both databases::

   ERROR cycle 2406: wave 17 not issued after 200 cycles
   ERROR cycle 2406: swap and proceed: issue wave 16 mask ffffffff swap 1 partner 17, expected 17 with 16
   ERROR cycle 4407: write-back of wave 17 missing after 2000 cycles

The RTL fails the same way at that seed, so the netlists are not at fault.
The bench's ``swap_and_proceed`` keeps swaps off until both waves of a pair
have stalled, and then expects slot b (8 ready lanes) to be picked first and
to take slot a's 24. Which wave is picked first depends on whose back-off
ends first, which the order of the results decides, and the bench draws
that order at random. At seed 2 slot 16 (a) went first, took slot 17's
lanes 24 to 31 and proceeded in full, which is a legal outcome. The bench
now accepts either wave as the picked one, checks the swap, partner and
full mask against that wave, and reports how often b went first. The
parking-store phase that follows takes its picked slots from the outcome.

With the mended bench (commit 3349f6c) the runs ``hazards`` and ``swap``
pass on the RTL at seeds 1 to 3, and seed 2 prints::

   INFO swap and proceed: wave 16 picked before wave 17, took lanes 24 to 31

The swap run reports 4 of 4 picks taking the lanes of the first beat at
each seed. At seed 1 the bench's stimulus and outcome are those of the old
bench, and ``signoff run --only lock,design,bench,gatesim,mutants,coverage``
on commit 3349f6c passes bench (16 of 16), coverage (99.6% of lines,
97.8% of branches) and mutants (26 of 30, 17 of 20), and ``--only gatesim``
passes 24 of 24 on the netlists of each configuration (the ECO's with ``-D
eco=build/flow/eco/round2``). A clean clone of commit 3349f6c passes ``make
ci-function`` with an empty ``HOME``.

RTL reading
-----------

The ``rtl`` check could not read the RTL::

   error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
   read_verilog: yosys exited with 1: rtl/wm_ingest.sv:154: ERROR: syntax error, unexpected '@'

Its own reading script, run by hand with the memory cells listed, shows the
cause::

   Not mapping memory \u_arrival.parked in module \ararat_wm (write clock 1 is incompatible with other clocks).

The four entries of the parking store are one unpacked array, and each
entry is written in its own ``always_ff`` under its own gated clock. The
reader collects the array into one memory with four write ports on four
clocks, which it cannot map to flops. The second reader, which has no
SystemVerilog assertions, then stops at the first ``assert property``. The
same memory keeps the mutant check from trying its survivors for
equivalence. Synthesis, simulation and the equivalence check read the
array as four registers, and sign-off's ``equiv`` check passes (6 of 6).

The mend gives each entry a register of its own in its generate block and
reads them through a wire array. It is kept as
``runs/026-parked-entries.patch`` (against commit 3349f6c) and is not in
the RTL, because the committed flow rebuilds the layout from the RTL, and
run 024's databases would then no longer be the ones that ``make``
rebuilds. With the patch applied the reading script maps every memory and
leaves no ``$mem_v2`` cell, and ``signoff run signoff/ararat_wm.toml
--only rtl`` on the patched RTL passes 7 of 7 against run 024's final
netlist::

   21063 of 21245 registers' next states proved equal to the RTL
   0 differences from the RTL in 64 random runs of 20000 cycles
   not a full proof: 182 of 66189 compare points rest on 20000 random cycles The item is listed in
``signoff/pending`` for both databases until the next layout takes the
patch in.

Figures
-------

==============================  ==============  ==============
Figure                          1.15 GHz        1.2 GHz
==============================  ==============  ==============
Setup WNS at SS                 +11.8 ps        -19.6 ps
Hold WNS                        +0.7 ps         +0.7 ps
Ends short, TNS                 0               18, -78.9 ps
Static IR drop, VDD / VSS       2.23 / 2.16%    2.29 / 2.22%
Port register from the mean     20.2 ps         20.2 ps
Power, workload at TT           137.7 mW        142.0 mW
Cells touched by the ECO        n/a             0.2%
==============================  ==============  ==============

The record rows in ``runs/signoff.csv`` are those of these two runs.

Not run or not judged
---------------------

No whole run was made on commit 3349f6c or with the patch, so neither
database has a verdict with the mended bench and neither is signed off.
The 1.2 GHz run's RTL reading failed for the same cause as the 1.15 GHz
run's, and the rtl check with the patch was run against the 1.15 GHz
netlist alone.
