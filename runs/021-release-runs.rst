Release runs of both databases
==============================

``make release`` runs the sign-off command with ``--release`` on both
configurations, under which nothing may stay open: an item listed in
``signoff/pending`` fails there instead of standing open. Both runs were
started by hand on the checkout of runs 019 and 020 (commit c5c684d, with
run 020's ``runs/signoff.csv`` in place), each with the command of the
make target and its own ``--out``, beside run 020 and each other, to save
time.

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

``signoff run signoff/ararat_wm.toml -j 2 --release --out
build/signoff/release`` started at 00:48, beside run 020's audit, at two
jobs. It was killed at 02:33, 1 h 45 min in, by a memory watchdog run by
hand beside the runs, which ends the release run when available memory
falls below 3 GB: the 1.2 GHz release run's timing jobs at four jobs had
started at 02:19 beside this run's audit, and available memory fell to
2.7 GB. By then 18 checks had passed (lock 2 of 2, size, structure,
design, grid, placement, lvs, rtl, crossings, equiv, macros, electrical,
parasitics, slack 36 of 36, corners, power, ir, bench 16 of 16), and
routing, gatesim, drc, mutants, coverage, the constraint audit, goals,
faults and record had not reported. It has not been run again. Its
verdict can only be SIGNOFF FAIL as well, since the ingest goal is open.

Lesson for the next runs: a whole run's timing jobs at four jobs and
another run's audit, each with its own sign-off process of about 11 GB,
do not fit in 47 GB together. The release runs go one after the other, as
``make release`` runs them, or beside another run only once both are past
their timing jobs.
