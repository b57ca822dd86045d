Whole sign-off run of the 1.2 GHz database
==========================================

This is the first whole sign-off run with ``--record`` of the second
stepping's database, ECO round 2, and it decides the 1.2 GHz timing ECO. It
ran ``make signoff-second`` on a clean checkout of commit c5c684d, the
checkout of run 019 moved forward, with ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set as in CI. The commits since 867880a change only
documents, the bench and ``runs/``, so make's content stamps rebuilt
nothing of the flow or of the ECO rounds: round 2 is run 017's, whose
counts and slack equal those of run 015. The target ran ``make eco
eco-equiv eco-views`` first (both rounds EQUIVALENT again, about two
minutes each), then the sign-off command at four jobs::

   signoff run signoff/ararat_wm_eco.toml -j 4 --record -D flow=build/flow \
     -D eco=build/flow/eco/round2 --out build/signoff/ararat_wm_eco

Verdict
-------

The sign-off command ran from 23:21 to 02:08, 2 h 46 min. Its verdict
leaves open exactly the two items that ``signoff/pending`` lists for this
configuration (the ingest goal, profiled in runs/013, and the setup slack,
missed by rounds 1 and 2 in runs/015 and the probe in runs/018)::

   OPEN  slack        35 of 36 items passed, 2086 s
           fail setup/func/SS: -0.003699 ns (at least 0),
           u_matcher.partner[0]$_SDFF_PP0_/QN to u_matcher.partner[21]$_SDFF_PP0_/D;
           14 of 41654 endpoints miss, by 0.01871 ns in all [open: ...]
   PASS  frozen       6 of 6 items passed, 568 s
   PASS  drc          3 of 3 items passed, 5344 s
   PASS  mutants      2 of 2 items passed, 6170 s
   PASS  exceptions   3 of 3 items passed, 9974 s
   PASS  clocks       16 of 16 items passed, 9975 s
   PASS  constrained  19 of 19 items passed, 9976 s
   PASS  sdc          23 of 23 items passed, 9977 s
   OPEN  goals        7 of 8 items passed, 0 s
           fail bench_ingest_lanes_per_kcycle: 3942.3 (at least 4000) [open: ...]
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ararat_wm_eco (not signed off): 27 passed; open: slack,
   goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check that applies passed: lock, placement, size, grid,
structure, design, crossings, frozen, lvs, equiv, bench, coverage, rtl,
electrical, parasitics, corners, macros, power, ir, routing, gatesim, drc,
mutants and the constraint audit (exceptions, constrained, clocks, sdc).
``runs/signoff.csv`` now holds this configuration's 20 recorded figures
beside run 019's, and is committed with this record. The 1.2 GHz database
is therefore released as the best round, round 2, and is **not signed
off**.

The periods
-----------

The sdc check's ``target/clk`` item reads "0.8333 ns (at most 0.8695), the
shortest period of any mode, against the design's target_ns", and
``target/axi_clk`` "1.6666 ns (at most 1.739)". So the command holds the
ECO's SDC to the first stepping's targets of the design description, not
to the 0.8333 ns and 1.6666 ns of the configuration's own clock entries.
The item passes, so it cannot stand in ``signoff/pending`` (a row under
which nothing fails is refused). The configuration's goals on
``period_ns`` and ``period_axi_clk_ns`` stand in, and pass at 0.8333 and
1.6666 ns, as do the slack check's periods (``period_clk_ns`` 0.8333,
``period_axi_clk_ns`` 1.6666) and the power check's workload (run at
0.834 ns, signed off at 0.8333 ns). The clocks check does apply the
1.2 GHz bar: its port skew limit reads 0.041665 ns, 5 % of 0.8333 ns.

Figures
-------

================================  ==========================================
Figure                            Run 020
================================  ==========================================
Setup WNS, func                   -3.7 ps (SS) on 14 of 41,654 ends,
                                  TNS -18.7 ps; +142.0 ps (TT), +186.1 (FF)
Hold WNS, func                    +4.0 ps (FF), +10.0 ps (SS)
Setup WNS, shift                  +774.8 ps (SS)
Port registers from the mean      16.9 ps (SS, limit 41.7), clock slew 25.2 ps
Timed ends                        84,730, 6 exceptions on 8 ends
Frozen                            0 cells added or removed, 575 resized,
                                  30 moved; 0.489 % of 123,749 touched
Cells, area, utilization          123,749 placed, 17,839.7 um2, 68.5 %
Power (workload, TT)              142.3 mW (106.9 mW of it in the macros)
Static IR drop                    2.30 % VDD (16.1 mV), 2.23 % VSS
Router markers, judged DRC        0, 0 (92 of 459 windows)
Coverage                          99.6 % lines, 97.8 % branches
Mutants caught                    27 of 30 (90 %), 18 of 20 control (90 %)
Ingest                            3,942.3 lanes per 1,000 cycles (open)
================================  ==========================================

The sign-off command's TNS is 18.7 ps ("by 0.01871 ns in all"), against
the 18.4 ps that the ECO's own timer read on the same parasitics
(runs/015); its WNS is the same 3.7 ps. The worst hold path at the fast
corner runs from ``u_matcher.picture[4]`` into ``u_decide.second[124]``.

The rtl check passes with the note that 181 of its 62,124 compare points
(``u_decide.second[12]`` and others) rest on 20,000 random cycles rather
than on a proof; run 019 gives the same note. The project's own
equivalence job proves round 2's netlist equal to the RTL in full
(``make eco-equiv``, run in this target).

Time and memory
---------------

The constraint audit ran from 23:56 to 02:08 in two single-thread
sessions, the shift mode's ending at 01:57, so it took 2 h 12 min. Alone
on the machine, the run left at least 19.3 GB of 47 GB available (23:31,
during the timing jobs). From 00:48 the 1.15 GHz release run (runs/021)
ran beside it at two jobs, and available memory fell to 11.5 GB at its
lowest.
