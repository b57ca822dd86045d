Release runs of both databases
==============================

``make release`` runs the sign-off command with ``--release`` on both
configurations, under which nothing may stay open: an item listed in
``signoff/pending`` fails there instead of standing open. Both runs were
started by hand, each with the command of the make target and its own
``--out``, on the checkout that made runs 019 and 020 (the clean clone of
commit c5c684d, with its ``build/`` folder): the 1.2 GHz run on c5c684d
with run 020's ``runs/signoff.csv`` in place, the 1.15 GHz run on commit
b381ec5, which changes only documents and ``runs/`` after c5c684d, so that
the databases, netlists and views are those of runs 019 and 020. The first
1.15 GHz attempt ran beside the other runs and was stopped for memory; it
was run again alone.

1.2 GHz database
----------------

``signoff run signoff/ararat_wm_eco.toml -j 4 --release -D flow=build/flow
-D eco=build/flow/eco/round2 --out build/signoff/release_eco`` ran from
02:19 to 05:08 (2 h 49 min), alone from 02:33::

   FAIL  slack        35 of 36 items passed, 2246 s
           fail setup/func/SS: -0.003699 ns (at least 0), u_matcher.partner[0]$_SDFF_PP0_/QN
           to u_matcher.partner[21]$_SDFF_PP0_/D; 14 of 41654 endpoints miss [open: ...]
   PASS  sdc          23 of 23 items passed, 10132 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail bench_ingest_lanes_per_kcycle: 3942.3 (at least 4000) [open: ...]
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL ararat_wm_eco (not signed off): 28 passed; failed: slack,
   goals; not applicable: antenna, rebuilt, levels, faults

The two failures are the two items that ``signoff/pending`` lists and that
stand open in run 020, and nothing else fails: under ``--release`` an open
item fails. Every other check passes as in run 020, with the same slack
and hold figures, and the record check, which run 020 only wrote,
compares 22 figures with ``runs/signoff.csv`` and finds each within its
tolerance. The constraint audit took 2 h 12 min (02:56 to 05:08).

1.15 GHz database
-----------------

``signoff run signoff/ararat_wm.toml -j 4 --release --out
build/signoff/release`` ran alone on the machine from 05:39 to 08:06
(2 h 26 min), with at least 29 GB of 47 GB available at each look::

   PASS  slack        36 of 36 items passed, 2202 s
   PASS  rtl          7 of 7 items passed, 3147 s
           note: not a full proof: 181 of 62124 compare points rest on
           20000 random cycles (u_decide.second[12], ...)
   PASS  gatesim      24 of 24 items passed, 4002 s
   PASS  drc          3 of 3 items passed, 5315 s
   PASS  mutants      2 of 2 items passed, 6086 s
   PASS  exceptions   3 of 3 items passed, 8767 s
   PASS  constrained  19 of 19 items passed, 8768 s
   PASS  clocks       16 of 16 items passed, 8768 s
   PASS  sdc          23 of 23 items passed, 8770 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail bench_ingest_lanes_per_kcycle: 3942.3 (at least 4000) [open: ...]
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL ararat_wm (not signed off): 28 passed; failed: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults

The only failure is the ingest goal, the one item that ``signoff/pending``
lists for this configuration and that stands open in run 019. The record
check compares the 21 figures of run 019 in ``runs/signoff.csv`` and finds
each within its tolerance. Setup +15.5 ps at SS, hold +4.0 ps at FF,
138.0 mW and the drop of 2.24% on VDD and 2.17% on VSS equal run 019's
figures; the clocks check gives 16.9 ps at SS from the port registers'
mean insertion, against 43.5 ps (5% of 0.8695 ns). This run's bench is that of b381ec5
(the bench phases added after run 019), and its mutants and coverage
checks give 27 of 30 and 18 of 20 caught, 99.6% of lines and 97.8% of
branches, as run 020 did with the same bench.

The first attempt, ``signoff run signoff/ararat_wm.toml -j 2 --release
--out build/signoff/release`` on c5c684d, started at 00:48 beside run
020's audit, at two jobs. It was killed at 02:33, 1 h 45 min in, by a
memory watchdog run by hand beside the runs, which ends the release run
when available memory falls below 3 GB: the 1.2 GHz release run's timing
jobs at four jobs had started at 02:19 beside this run's audit, and
available memory fell to 2.7 GB. By then 18 checks had passed (lock 2 of
2, size, structure, design, grid, placement, lvs, rtl, crossings, equiv,
macros, electrical, parasitics, slack 36 of 36, corners, power, ir, bench
16 of 16). The run above replaces it.

Lesson for the next runs: a whole run's timing jobs at four jobs and
another run's audit, each with its own sign-off process of about 11 GB,
do not fit in 47 GB together. The release runs go one after the other, as
``make release`` runs them, or beside another run only once both are past
their timing jobs.
