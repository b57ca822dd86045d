1.2 GHz ECO rounds on run 012
=============================

These rounds start from run 012's routed database, which CI rebuilds to the
same DEF and whose sign-off checks have passed one by one, but whose whole
sign-off run with ``--record`` has not been made yet (runs/016). They are
therefore still a trial in the sense of the ECO's rules, made with the
committed scripts by ``make BUILD=build/flow012 eco-round0 eco``, and they
count against the limits as real rounds would. The start has 123,749 logic
instances (``placed_cells`` of run 012), so 5 % allows 6,187 touched.

Each round is timed on the sign-off command's own parasitics of the database
before it (``--only parasitics`` of ``signoff/ararat_wm_eco.toml``), as the
make include does. The figures below marked "sign-off SPEF" are our timer
(``eco/load.tcl``) on those parasitics, which read at most 0.3 ps worse than
sign-off's own slack check on run 011 (runs/014). The flow's own extraction
reads about 7 to 10 ps worse on these paths and is given for reference.

Round 0
-------

``make BUILD=build/flow012 eco-round0``: setup WNS -26.1 ps, TNS -724.9 ps at
the slow corner, hold +3.9 ps at the fast corner and +11.7 ps at the slow
one. The classes are those of run 011's trial: every port class meets its
new budget (the nearest is ``iss`` out at +28.2 ps and ``seq`` in at +42.9
ps), the SRAM reads keep +455.7 ps and the writes +306.7 ps, and the matcher's
gain-to-partner path misses by 2.5 ps. About a hundred register paths miss,
the worst from hit-bank entry 0 into ``u_matcher.picture`` (21 ends, -26.1
ps), from the scoreboard into ``u_matcher.gain`` (-20.7 ps), from the ingest
head into the hit-bank entries (26 ends, -16.9 ps) and from the hit banks
into the scoreboard's back-off and commit registers (-16.7 ps).

Round 1
-------

``eco/round1.tcl`` swaps to SLVT the LVT cells on every path under 3 ps
(322 cells), which moves no wire, then sizes and buffers with the clock
tree and every register kept from repair, legalizes the changed cells with
all others locked, and routes their nets again with the stub blockages.

We ran it twice on the same start, once with plain ``repair_timing`` and once
through ``tools/eco_hook.tcl``, the layout tool's repair options for patches.
Both reached +0.9 ps before routing, changed the same numbers of cells (330
Vt swaps, 100 resizes, 30 moves) and left no router marker, but on their
sign-off parasitics the first ended at -10.0 ps and the second at -5.7 ps.
The hook is now named in ``tools/tools.mk``, and the second is round 1.
We take the 4 ps between them, and the 7 to 11 ps that both lost between
repair and routing, to be the cost of the new wires of the resized and
moved cells and of their rerouted neighbours; this was not traced path by
path. One end that got worse is ``partner[0]`` to ``partner[5]``, -1.6 ps at
the start and -5.0 ps after the plain round.

==============================  ============  ============
Slow corner unless named        Round 0       Round 1
==============================  ============  ============
Setup WNS, sign-off SPEF        -26.1 ps      -5.7 ps
Setup TNS, sign-off SPEF        -724.9 ps     -56.5 ps
Ends short                      about 100     18
Hold WNS, fast / slow           +3.9 / +11.7  +3.9 / +11.7
Setup WNS, own extraction       n/a           -15.3 ps
Cells Vt-swapped                0             330
Cells resized, moved            0, 0          100, 30
Cells added, removed            0, 0          0, 0
Touched (share of 123,749)      0             433 (0.35 %)
SLVT share                      21.3 %        21.6 %
Router markers                  0             0
Run time (script only)          n/a           68 s
==============================  ============  ============

What round 1 leaves is in two groups: 16 ends from ``u_matcher.partner[0]``
into the other partner registers (-5.7 ps), through 26 levels of SLVT logic,
and two from one hit-bank record register into the scoreboard's back-off
registers (-5.1 ps). The macro check (``scripts/check_macros_fixed.py``) and
the Vt check pass on it.

Round 2
-------

``eco/round2.tcl`` is planned from round 1's result on its sign-off
parasitics. Every cell on the 18 short paths was SLVT already, apart from
some registers at their ends, which round 1 kept from repair with the clock
tree. A register's Vt swap keeps its footprint, its pins and its clock pin,
so round 2 swaps the LVT cells (132) and registers (16) on every path under
8 ps first, which moves no wire, and checks that no swapped register starts
a hold miss (none did). Swapping alone took the slow corner from -5.7 to
-5.2 ps. The repair after it, with 8 ps in hand for new wires, resized 7
cells and reached -4.9 ps before routing, and then stopped::

   [WARNING RSZ-0062] Unable to repair all setup violations.

The same repair with the buffer, clone and unbuffer moves allowed, and with
the layout tool's trade of area for slack raised, stopped at the same
-4.9 ps (tries on scratch copies, not kept). Routing 14 nets again cost
nothing this time: on its sign-off parasitics round 2 ends at -3.7 ps.

==============================  ============  ============  ============
Slow corner unless named        Round 0       Round 1       Round 2
==============================  ============  ============  ============
Setup WNS, sign-off SPEF        -26.1 ps      -5.7 ps       -3.7 ps
Setup TNS, sign-off SPEF        -724.9 ps     -56.5 ps      -18.4 ps
Ends short                      about 100     18            14
Hold WNS, fast / slow           +3.9 / +11.7  +3.9 / +11.7  +3.9 / +9.9
Setup WNS, own extraction       n/a           -15.3 ps      -12.0 ps
Cells Vt-swapped (round)        0             330           148
Cells resized, moved (round)    0, 0          100, 30       7, 0
Cells added, removed            0, 0          0, 0          0, 0
Touched over all rounds         0             433 (0.35 %)  605 (0.49 %)
SLVT share                      21.3 %        21.6 %        21.7 %
Router markers                  0             0             0
Run time (script only)          n/a           68 s          88 s
==============================  ============  ============  ============

The touched count over all rounds is sign-off's ``frozen`` count against
the start (resized, Vt swaps included, plus moved); each round's own count
is in its ``eco.rpt``.

What is left
------------

Thirteen ends from ``u_matcher.partner[0]`` into the other partner
registers (worst -3.7 ps, into ``partner[21]``) and one from a hit-bank
record register into a back-off register. The partner path runs through
26 levels of SLVT logic from an SDFHx4 register, the largest there is, and
the repair finds no size or buffer that gains. What would close it is a
shorter partner selection in the RTL or a later clock at the partner
registers, and the ECO freezes both. A third round has therefore not been
run: no report shows what it could gain.

Sign-off on round 2
-------------------

``signoff run signoff/ararat_wm_eco.toml -j 4 --only
slack,frozen,electrical,goals -D flow=build/flow012
-D eco=build/flow012/eco/round2``::

   PASS  frozen       6 of 6 items passed, 608 s
   PASS  electrical   13 of 13 items passed, 2272 s
   FAIL  slack        35 of 36 items passed, 2276 s
           fail setup/func/SS: -0.003699 ns (at least 0),
           u_matcher.partner[0]$_SDFF_PP0_/QN to u_matcher.partner[21]$_SDFF_PP0_/D;
           14 of 41654 endpoints miss, by 0.01871 ns in all
   ERROR goals        3 of 8 items passed
           (the bench and die-area goals need checks that this run left out)
   figures: period_ns=0.8333 setup_slack_ns=-0.003699 hold_slack_ns=0.003982
            eco_touched_pct=0.48889

Sign-off's own timer agrees with ours to 0.1 ps. The ``frozen`` check keeps
ports, pins, pin order, outline, logic and clock tree, and counts 575 cells
resized (Vt swaps included) and 30 moved against the start, none added or
removed: 605 of 123,749, 0.49 %, against the limit of 5 %. It also counts
1,847 nets whose wiring differs from the start's, more than the 246 whose
wires the rounds took off, since the router shifts neighbours. The period
goals hold the SDC to 0.8333 and 1.6666 ns. Both rounds' netlists are
equivalent to the RTL (``make BUILD=build/flow012 eco-equiv``, EQUIVALENT
for round 1 and for round 2), and the macro and Vt checks pass after each
round. The sdc check's items on the 1.2 GHz bars have not been read yet:
the constraint audit was not part of this run (runs/016).

``make BUILD=build/flow012 eco-views`` then wrote round 2's GDS, LEF,
Liberty for each corner (each in a session of its own), netlist, SPEF for
each corner and the SDC of both modes; the functional SDC creates ``clk`` at
833.3 ps and ``axi_clk`` at 1666.6 ps. The views were not checked further.

Not run on the rounds: a whole sign-off run, the ``sdc`` check, and DRC and
LVS on their GDS.
