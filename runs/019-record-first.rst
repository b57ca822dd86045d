Whole sign-off run of the 1.15 GHz database
===========================================

This is the first whole sign-off run with ``--record`` of the first
stepping's database, and it decides the closure at 1.15 GHz. It ran
``make signoff-first`` on a clean checkout of commit 867880a, alone on the
machine, with ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set as in CI.
The checkout was run 017's clone moved forward from 624956c, whose later
commits change only documents, the make target that starts the runs and
the ECO configuration. Make compares the content of each stage's inputs,
so it rebuilt nothing of the flow, and the database is run 017's, whose
figures equal run 012's. A later ``.ci/run`` from a fresh clone of commit
ce96ef1, with an empty ``HOME``, built a final DEF byte for byte equal to
this run's, in 19 minutes.

Verdict
-------

The run took 3 h 44 min: 19 minutes of the project's own checks, then
3 h 26 min of the sign-off command at four jobs (18:31 to 21:57). Its
verdict is the one that the closure allows, with the ingest goal as the
only open item::

   PASS  slack        36 of 36 items passed, 2974 s
   PASS  drc          3 of 3 items passed, 6896 s
   PASS  mutants      2 of 2 items passed, 7912 s
   PASS  exceptions   3 of 3 items passed, 12341 s
   PASS  constrained  19 of 19 items passed, 12343 s
   PASS  clocks       16 of 16 items passed, 12343 s
   PASS  sdc          23 of 23 items passed, 12345 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_ingest_lanes_per_kcycle: 3942.3 (at least 4000) [open: ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ararat_wm (not signed off): 27 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that applies passed: lock, placement, size, structure, grid,
design, crossings, lvs, equiv, macros, power, coverage, electrical,
parasitics, rtl, slack, corners, bench, ir, routing, gatesim, drc,
mutants and the constraint audit (exceptions, constrained, clocks, sdc).
This is the first whole run in which the audit finished beside the other
checks; on run 011 it had passed in a run of its own (runs/016).
``runs/signoff.csv`` holds the 19 recorded figures and is committed with
this record. The ingest goal stays open (its profile under three simulator
settings is run 013, and design changes were tried later in run 022),
in ``signoff/pending`` with its cause.

The own checks of the target passed on the same database before the
command started::

   ok SLVT share 21.3 % against the cap of 35 %
   ok 24 stripes, 3071517 signal shapes, 71505 on M7, 0 in a stripe
   ok clk slow: 1384 port registers, insertion 245.5 to 276.0 ps, worst 16.8 ps from the mean
   ok   126526 signal nets routed, none without wiring
   ok   21 macros fixed inside the core, none overlapping
   ok   no router marker in build/flow/repair/drc.rpt
   scan-flush: PASS, 16 chains, 19890 flops, 1448 shifts, 3294 bits compared
   xcheck: PASS, 26 control outputs at 47 edges, 0 unknown
   xcheck-netlist: PASS, 26 control outputs at 47 edges, 0 unknown

Figures
-------

================================  ==========================================
Figure                            Run 019
================================  ==========================================
Setup WNS, func                   +15.5 ps (SS)
Hold WNS, func                    +4.0 ps (FF), +11.6 ps (SS)
Setup WNS, shift                  +811.0 ps (SS)
Timed ends                        84,730, 6 exceptions on 8 ends
Cells, area, utilization          123,749 placed, 17,838.7 um2, 68.5 %
Power (workload, TT)              138.0 mW (104.1 mW of it in the macros)
Static IR drop                    2.24 % VDD (15.7 mV), 2.17 % VSS
Router markers, judged DRC        0, 0 (92 of 459 windows)
Coverage                          99.6 % lines, 97.8 % branches
Mutants caught                    90 % of all, 75 % of control
Ingest                            3,942.3 lanes per 1,000 cycles (open)
================================  ==========================================

Time and memory
---------------

The constraint audit ran in two single-thread sessions, one for each mode,
from 19:23 to 21:55, so on a quiet machine it took 2 h 32 min against the
3 h 12 min that run 011's took beside other work (runs/016). ``patience =
6`` leaves it more than twice that. The machine's memory in use peaked at
23.5 GB of 47 GB from 18:43 to 18:47, during extraction and the timing
jobs, and stayed at 17 to 19 GB through the audit. A second whole run
started during the first one's timing jobs would therefore not have fit,
as in run 017; started in its audit, with two jobs, it would.

What was not run
----------------

The ECO configuration's whole run on round 2 and the release runs
(``make release``) were not run in this session, since each takes about as
long as this one. The bench changes that followed this run (two phases of
the ``swap`` test) touch no recorded figure. CI's function checks
(``--only lock,design,bench,mutants,coverage``) on commit 3474bcb passed
with them: bench 16 of 16 with the same figures, coverage unchanged, and
27 of 30 mutants caught and 18 of 20 control ones (15 in this run).
