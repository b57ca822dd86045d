Record run of both steppings, stopped by memory
===============================================

This run rebuilt both databases from a clean checkout and was meant to give
the whole sign-off runs with ``--record`` of the 1.15 GHz database and of
the ECO's round 2. The machine had been replaced, so nothing was cached. The
checkout was commit 13dd7bd, moved to 624956c during the run (below), with
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set as in CI::

   make signoff

What was rebuilt
----------------

The flow took 21 minutes from synthesis to the hand-off views on four
threads (final DEF after 16), and its figures equal run 012's (setup
+5.6 ps at SS, hold +4.6 ps at FF, no router marker). Run 012's DEF was
lost with the old machine, so the two were not compared byte by byte. The own checks of ``make signoff-first`` passed:
clock, Vt and M7 (``check_backend``), the routed database, the scan flush
through all 16 chains and the four-state check on the RTL and on the final
netlist, in another 16 minutes. Every partner register of the matcher is an SLVT SDFHx4 in the
final DEF.

The ECO rounds rebuilt with run 015's counts: round 1 touched 433 cells
(330 Vt swaps, 100 resized, 30 moved) and round 2 155 (148 Vt swaps, 7
resized), with no router marker, SLVT at 21.6 % and 21.7 %, and the 21
macros in place. Both rounds' netlists are equivalent to the RTL
(``make eco-equiv``).

Two pending rows
----------------

A short trial with ``--only size,record --record`` showed that a whole run
with ``--record`` passes the record check (its figures are written, not
compared), and that a pending row under which nothing fails fails its
check. The row ``ararat_wm:record:run`` would thus have failed the run, and
the command reads ``signoff/pending`` when it starts. The first run was
stopped 21 minutes in, the row was removed (commit 624956c), and the run was
started again by hand with the same command. That commit also added the
ingest goal's row for the ECO configuration, whose name differs from the
first one's, so the first one's row does not cover it.

Out of memory
-------------

To win time, the ECO's whole run was started by hand as soon as round 2's
GDS existed, while make still extracted round 2 and ran its equivalence and
views. Seventy-eight minutes into the first run the kernel killed both
sign-off processes for memory (47 GB, none free from 14:21 to 14:30). The
first run had then passed 19 checks and was in its constraint audit::

   PASS  lvs          7 of 7 items passed, 1224 s
   PASS  equiv        6 of 6 items passed, 1263 s
   PASS  bench        16 of 16 items passed, 2716 s
   PASS  power        4 of 4 items passed, 2817 s
   PASS  ir           2 of 2 items passed, 3142 s
   PASS  electrical   13 of 13 items passed, 4059 s
   PASS  slack        36 of 36 items passed, 4084 s

Its power and drop reports had been written before the stop::

   Total power      : 1.38e-01 W
   Worstcase IR drop: 1.57e-02 V
   Percentage drop  : 2.24 %            (VDD; VSS 1.52e-02 V, 2.17 %)

No report.json and no row of ``runs/signoff.csv`` came out of it. The cause
is our schedule: a whole run holds 8 to 10 GB in the command and up to 4 GB
in each job, and two runs in their extraction and timing phases, beside an
ECO round's extraction, an equivalence job and the views, need more than
the machine has. ``make signoff`` now starts the ECO's run only once 28 GB
have stayed free for ten minutes, which the first run's audit phase leaves,
and gives it two jobs (``scripts/wait_memory.py``). That schedule has not
been run yet.

Partial runs
------------

With too little time left for a whole run (about four and a
half hours, most of it the constraint audit, runs/016), both configurations
were then run on the same build with every check but the audit (sdc,
exceptions, constrained, clocks) and the record::

The first configuration (``--out build/signoff/part_first``, three jobs)
passed all 22 checks that it ran, in 2 h 17 min, and the ingest goal stays
open on its pending row. Size was left out by mistake; it had passed in the
killed run::

   PASS  slack        36 of 36 items passed, 4234 s
   PASS  ir           2 of 2 items passed, 4996 s
   PASS  gatesim      24 of 24 items passed, 5953 s
   PASS  drc          3 of 3 items passed, 7615 s
   PASS  mutants      2 of 2 items passed, 8227 s
   OPEN  goals        4 of 5 items passed, 0 s
   figures: ... cell_area_um2=17839 power_mw=138 period_ns=0.8695
            setup_slack_ns=0.015503 hold_slack_ns=0.003969
   SIGNOFF PARTIAL ararat_wm (not signed off): 22 passed; open: goals; not run:
   size, clocks, sdc, constrained, exceptions, record

The ECO configuration on round 2 (``part_eco``) passed the same checks and
frozen, apart from slack, which is open on the pending row (the same 14
ends and figure as run 015), and power. Its goals on the periods and on the
cells touched pass (``eco_touched_pct`` 0.489), and the ingest goal is open
on its own row::

   OPEN  slack        35 of 36 items passed, 4331 s
           fail setup/func/SS: -0.003699 ns (at least 0),
           u_matcher.partner[0]$_SDFF_PP0_/QN to u_matcher.partner[21]$_SDFF_PP0_/D;
           14 of 41654 endpoints miss, by 0.01871 ns in all
   FAIL  power        3 of 4 items passed, 4170 s
           fail period/clk: the workload test=workload runs clk at 0.87 ns, and
           the mode func signs it off at 0.8333 ns
   ERROR ir           0 of 1 items passed, 4170 s

The power check needs the workload at the signed-off period. The ECO
configuration now passes ``+period_ns=0.8333`` to the bench, which derives
``axi_clk`` from it, and a run of power and ir alone (``part_eco_power``)
passes both: 142 mW, drop 2.30 % on VDD (16.1 mV) and 2.23 % on VSS.

An early run of the ECO configuration on round 2's DEF
(``--early``, ``build/signoff/early_eco``) reads the constraints against
the 1.2 GHz bars:

   PASS  sdc          23 of 23 items passed, 1195 s
           pass target/clk: 0.8333 ns (at most 0.8695), the shortest period
           of any mode, against the design's target_ns
           pass target/axi_clk: 1.6666 ns (at most 1.739), ...
   figures: timed_endpoints=84730 exceptions=6 excepted_endpoints=8 max_delays_ns=0.8333

Its five checks (lock, placement taps, sdc, constrained, exceptions) pass.
The sdc check holds the SDC's periods to the design's 1.15 GHz targets
(0.8695 and 1.739 ns), not to the ECO configuration's clock entries, so
the goals on ``period_ns`` and ``period_axi_clk_ns`` (at most 0.8333 and
1.6666 ns) stand in for the 1.2 GHz bar, and both pass in ``part_eco``.
That item passes, so it can have no pending row. An early run traces the
bits of a bus together and uses ideal clocks, so this is not the whole
run's audit.

What is still to run
--------------------

The whole runs with ``--record`` of both configurations, and with them the
record check, the constraint audit of round 2 and the goals that need the
audit's figures. The first stepping's audit passed on run 011 (runs/016),
whose constraints and clock trees are the same.
