SLVT clock tree and early setup margin, both steppings signed off again
=======================================================================

Run 028 keeps the RTL of commit da77d1a and changes the flow, so that the
1.15 GHz database leaves the 1.2 GHz timing ECO few ends to mend. It then
runs the ECO rounds and judges both databases with whole sign-off runs.
The flow ran with ``make views`` at four threads on commit d707a93
(synthesis to hand-off views in about 20 minutes), the ECO rounds with
``make eco-round0 eco`` in a scratch tree whose flow scripts differ from
that commit only in writing the margin as a number in place of
``early_setup_margin``. Its final DEF is byte for byte that of commit
d707a93's flow.

Cause
-----

On run 027's second database (the flow of commit 208e24c) round 0 of the
ECO read -32.5 ps at 833.3 ps, and the flow's own extraction at 833.3 ps
had 795 ends short by up to 30.8 ps, over many classes of register paths.
Three things were read from that database at the clock tree stage
(``report_checks -format full_clock_expanded`` and cell locations):

- The core tree was 8 to 11 levels of LVT ``BUFx12f`` with 302.1 to
  322.4 ps of insertion delay. The 5% derates act on the part of the tree
  that launch and capture do not share, and on the worst loop path
  (``u_matcher.partner[17]`` to ``u_matcher.partner[10]``) launch and
  capture parted at the third level: the launch clock arrived at 325.3 ps
  and the capture clock at 279.7 ps, of which the reconvergence credit
  gave back 14.3 ps, so the clock took 31 ps of the path.
- The clock gates sit early: the tree builder reports the core clock at a
  gate 139.2 ps before its last register, and the gates' registers spread
  over most of the die (the decision's head gate drives 77 registers over
  220 x 44 um, each slot's lane gate 128 registers over about 150 x 80 um).
- The partner loop crosses the die twice. The partner, second-partner and
  in-flight registers sit on the east side (x 100 to 213 um), next to the
  select and the issue pins, while the step registers and the cycle-6
  logic sit on the west side (x 25 to 51 um), next to the slots' pc
  registers. The loop path carries ten inverters of repair buffering.

Trials
------

Each trial ran from the placed or globally placed database of the flow of
commit 208e24c in a scratch tree at four threads. Figures are the flow's
own, at 869.5 ps, and at 833.3 ps on the flow's own extraction of the final
database (``report_checks``/``find_timing_paths`` at the slow corner).

====================================  ============  ==========  ==========  ================  ===============
Flow                                  Core tree     Setup       Hold SS/FF  Short at 833.3    Worst at 833.3
====================================  ============  ==========  ==========  ================  ===============
commit 208e24c (LVT tree)             302 to 322    +5.4 ps     +8.1/+3.6   795 ends          -30.8 ps
SLVT clock buffers                    229 to 252    +13.3 ps    +18.3/+4.4  236 ends          -22.9 ps
SLVT buffers, 30 ps early margin      210 to 235    +14.1 ps    +8.5/+1.6   73 ends           -22.1 ps
====================================  ============  ==========  ==========  ================  ===============

The tree figures are the tree builder's latency range in ps. The early
margin is ``repair_timing -setup_margin 30`` in the repairs at placement,
after the tree and on global routes; the routed repairs keep their 5 ps.
The repair after the tree reached +7.9 ps with that margin (+7.7 ps without
it in the LVT flow), so the margin does less at the stage than it asks, but
the routed database ends with far fewer ends close to the limit. It also
ends with fewer cells, 126,884 placed cells without fill and taps against
131,478, since the repairs on global routes start from less slack loss.
The SLVT share is 23.9% against 24.2%.

With the SLVT tree the partner loop is no longer among the short ends at
833.3 ps. A matcher with its own copies of the in-flight and reservation
registers, which would keep that loop on the west side, was written in a
scratch tree and passed the bench in Verilator (12 of 12 runs), but it was
not laid out, since the loop no longer binds. The RTL stays frozen at
commit da77d1a.

The flow of commit d707a93 (both changes) rebuilt the database in
``build/flow`` and reproduced the trial's final DEF exactly. Its own checks:

::

   ok SLVT share 23.9 % against the cap of 35 %
   ok 24 stripes, 3159156 signal shapes, 67372 on M7, 0 in a stripe
   clk slow: 22022 registers, insertion 207.7 to 252.2 ps, mean 222.2 ps, skew 44.5 ps
   ok clk slow: 1384 port registers, insertion 208.6 to 235.5 ps, worst 13.6 ps from the mean at u_arrival.inbox[20]$_DFF_P_/CLK (bound 43.5 ps)
   ok clk and axi_clk slow: mean insertion 14.2 ps apart (bound 43.5 ps)

1.2 GHz ECO
-----------

The round scripts are unchanged. Round 0 times the start on the sign-off
command's parasitics at 833.3 ps:

::

   check  corner  ends   TNS ps  worst ps  registers
   setup  slow       3    -38.2     -13.8  u_scoreboard.g_slot.depth to u_reconv.g_macro.addr
   setup  slow       2    -16.4     -10.9  u_scoreboard.g_slot.displaced_lanes to u_matcher.steps
   setup  slow      14    -45.1      -7.2  u_scoreboard.g_slot.depth to u_arrival.g_parked.stored
   setup  slow       1     -0.2      -0.2  u_matcher.broadcast to u_matcher.steps
   setup  slow       1     -0.1      -0.1  u_scoreboard.g_slot.displaced_lanes to u_reconv.g_macro.addr

The matcher's class (step registers to partner registers) has 56.0 ps to
spare, and every port and macro class meets its budget. The rounds read:

==============================  ============  ============  ============
Figure                          Round 0       Round 1       Round 2
==============================  ============  ============  ============
Setup WNS, start                -13.8 ps      -13.8 ps      -1.3 ps
Setup TNS, start                -100.1 ps     -100.1 ps     -1.4 ps
Setup WNS before routing        n/a           +3.0 ps       +3.3 ps
Setup WNS, own extraction       n/a           -12.6 ps      -8.5 ps
Setup WNS, sign-off parasitics  -13.8 ps      -1.3 ps       +2.5 ps
Hold WNS, fast / slow (start)   +1.9 / +9.1   +1.9 / +9.1   +1.9 / +9.1
Vt swaps                        0             20            64
Cells resized                   0             29            54
Cells moved                     0             5             23
Cells touched in the round      0             49            120
SLVT share                      23.9%         23.9%         23.9%
Router markers                  0             0             0
==============================  ============  ============  ============

The start of each round is read on the sign-off command's parasitics of
the round before; round 2's sign-off figure is the layout tool's timer on
the parasitics of ``signoff run --only parasitics`` of round 2. The own
extraction reads every round about 11 ps worse than the sign-off
command's, as it read the start (-22.1 against -13.8 ps). Round 2 is the
1.2 GHz database.

Sign-off
--------

Both whole runs ran on commit 3899496 (the flow of d707a93, the ECO
configuration's cell count of 7320bca and the pending list without the
1.2 GHz row) in scratch checkouts beside ``/work/main``, with ``build``
pointing to the database that ``make views`` built from commit d707a93
and to the ECO rounds described above:

- 1.15 GHz: ``make signoff-first`` (own checks, then ``signoff run
  signoff/ararat_wm.toml -j 4 --record``), from 03:11 to 05:12;
- 1.2 GHz: ``signoff run signoff/ararat_wm_eco.toml -j 3 --record -D
  flow=build/flow -D eco=build/flow/eco/round2``, started by hand at 04:14, which ended at 07:28 after 3 h 15 min.

The machine kept at least 6.4 GB of its 47 GB available with both runs
side by side (a sample every 30 s).

1.15 GHz::

   PASS  slack        36 of 36 items passed, 1347 s
   PASS  mutants      2 of 2 items passed, 5251 s
   PASS  clocks       16 of 16 items passed, 6390 s
   PASS  sdc          23 of 23 items passed, 6392 s
   OPEN  goals        4 of 6 items passed, 0 s
   figures: ... synth_cells=94836 cell_area_um2=18696 wire_length_um=1.4064e+06 power_mw=140.88 period_ns=0.8695 setup_slack_ns=0.022957 hold_slack_ns=0.001861 timed_endpoints=1.1592e+05 ...
   SIGNOFF OPEN ararat_wm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +23.0 ps at SS (``u_scoreboard.g_slot[27].depth[2]`` to
``u_reconv.g_macro[1].addr[3]``) and hold +1.9 ps at FF in both modes.
Among the passing checks: lock (2 of 2), drc (3 of 3 on 92 of 459 windows,
78,005 markers in the 13 rules that stock blocks break too), lvs (7 of 7),
rtl (7 of 7, 873 of 68,763 compare points on random cycles), equiv (6 of
6), gatesim (24 of 24), mutants (27 of 30 and 17 of 20 caught), coverage
(99.6% of lines, 97.8% of branches), ir (2.23% on VDD, 2.18% on VSS),
clocks (port registers 13.4 ps from the mean against 43.5 ps), electrical
(13 of 13), routing (6 of 6), macros (11 of 11) and the constraint audit.
The open goals are the two ingest figures listed in ``signoff/pending``:
3,917.6 and 3,954.3 lanes per 1,000 cycles against 4,000.

1.2 GHz (round 2)::

   PASS  frozen       6 of 6 items passed, 485 s
   PASS  slack        36 of 36 items passed, 2101 s
   PASS  sdc          23 of 23 items passed, 11730 s
   OPEN  goals        7 of 9 items passed, 0 s
   figures: ... power_mw=145.26 period_ns=0.8333 setup_slack_ns=0.002885 hold_slack_ns=0.001861 ... eco_touched_pct=0.14895
   SIGNOFF OPEN ararat_wm_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup is +2.9 ps at SS at 833.3 ps (``u_scoreboard.in_flight[17]`` to
``u_matcher.partner[7]``), 0.4 ps more than the layout tool's timer read on
the same parasitics, and hold +1.9 ps at FF in both modes. The frozen check
finds no change of ports, pins, pin order, outline, logic or clock tree,
and the rounds touched 0.149% of the start's 126,884 cells. Among the other
passing checks: drc (3 of 3), lvs (7 of 7), rtl (7 of 7), equiv (6 of 6),
gatesim (24 of 24), mutants (27 of 30 and 17 of 20), ir (2.29% on VDD,
2.25% on VSS), clocks (port registers 13.4 ps from the mean against
41.7 ps), electrical, routing, macros and the constraint audit. The open
goals are the same two ingest figures as at 1.15 GHz.

What was not checked
--------------------

- The trials' figures at 833.3 ps come from the flow's own extraction and
  timer, not from the sign-off command.
- The matcher with its own in-flight and reservation copies ran only the
  bench in Verilator; it had no mutants, equivalence or layout.
- The ECO rounds' scratch tree differs from commit d707a93 in writing the
  early margin as a number; its final DEF is byte for byte that of the
  committed flow, and the rounds' scripts are those of the commit.
