Swap rule, parking entries and gate enables, laid out again
============================================================

Run 027 changes the RTL after the freeze of commit e0a3356 for three
reasons, lays both steppings out again and judges them with whole sign-off
runs. The changes are:

- the four parking-store entries are registers of their own (commit
  94a3aed), because the rtl check could not read them as one array written
  under four gated clocks (run 026);
- a swap is made only when it fills a partial proceed or at a fallback pick
  (commit 5f0a33b, review row W2), because every other swap held the
  full-wave swap workload about 19% below its rate without swaps;
- the job and swap registers' clock gates open for every decision, a slot's
  lane gate opens for the decision's lender whatever the loan does, and the
  job's foreign mask no longer depends on the swap (commit c939b5b), which
  takes the proceed out of those enables, the worst ends of runs 024 and 025
  at 833.3 ps.

The flow ran with ``make views`` in ``build/flow`` at four threads on the
RTL of commit c939b5b (synthesis to hand-off views in 23 minutes), then the
own checks, ``make equiv``, ``make eco-round0 eco eco-equiv eco-views`` and
the whole sign-off runs. The flow, constraints and ECO scripts are those of
commit 3c7ddf1.

Swap rule
---------

In the full-wave swap workload (the profile's swap mode, 32-lane waves at
four pcs, results due 0 to 100 cycles late and returned four a beat in
random order, reset configuration) the earlier rule made 3.4 to 4.0 swaps
per 1000 cycles at 33 slots. Most of them came at preferred picks, either
completing a group whose last lanes the partner held ready or leaving the
picked slot stalled with borrowed lanes. Neither adds a lane to any job,
since every job carries 32 lanes with or without the swap, yet each ties
both slots to the later wave: the partner waits for the stragglers of both,
and the picked slot's next query is held until the partner's job. The held
queries filled the parking store, and ``seq_ready`` fell in 9 to 13% of
cycles at 33 slots and 25 to 35% at 64.

Experiments on the decision's swap test, each a one-line change in a
scratch copy, ran the bench and the swap workload at seeds 1 and 2 (the
four-state simulator):

==========================================================  ==================  ==============  =============================
Swap made when                                              Swap workload, 33   Sustained, s1   Bench
==========================================================  ==================  ==============  =============================
always (the earlier rule)                                   3,184 to 3,212      3,934           passes
A proceeds with it                                          3,194 to 3,201      3,971           partner and loan tests fail
A proceeds without it                                       3,944 to 3,960      3,944           workload makes no swap
A proceeds without it, or is not completed by it            3,220 to 3,321      3,953           swap, loan, core_reset fail
A proceeds without it, or proceeds partly with it, or
the pick is a fallback pick (the new rule)                  3,944 to 3,960      3,944           swap tests need new stimulus
==========================================================  ==================  ==============  =============================

Swaps that complete a group at a preferred pick and swaps with a stall each
cost most of the loss on their own. The new rule keeps the swaps that fill
a job, and at a fallback pick, where a slot in back-off has had no commit
for at least 16 cycles, it makes every valid swap, so two stuck waves at one
pc still swap within the bound of *Swaps between waiting slots*.

The swap workload on the RTL before (commit 3c7ddf1 with the parking-entry
change) and after (commit c939b5b), seeds 1 to 8, windows of 4,000 to 8,000
cycles, lanes per 1000 cycles:

=====  =====================  ==================  =====================
Slots  Before, swaps on       After, swaps on     Swaps off (both)
=====  =====================  ==================  =====================
33     3,169 to 3,216         3,939 to 3,960      3,934 to 3,958
64     3,255 to 3,604         3,976 to 3,993      3,981 to 3,989
=====  =====================  ==================  =====================

With windows of 40,000 cycles at seeds 1 to 4 (``+window=40000``) the rule
gives 3,942 to 3,951 at 33 slots against 3,938 to 3,953 with swaps off, and
3,985 to 3,988 at 64 slots against 3,985 to 3,991. The earlier rule gave
3,189 to 3,223 and 3,365 to 3,476 over the same windows. ``seq_ready`` no
longer falls, and the workload makes 0 to 3 swaps in 40,000 cycles. Its rate
is then set by the traversal side, which has fewer than four due results in
some cycles, as without swaps.

In the bench's sustained workload (reset configuration with ``TIMEOUT``
128) the rule leaves 0 to 4 swaps per run, against 20 to 30 before, and the
ingest figure moves within its spread over seeds (four-state simulator,
seeds 1 to 4: 3,908 to 3,946 before, 3,850 to 3,944 after; the simulator
that sign-off uses, seeds 1 to 3: 3,906.5 to 3,977.0 after). At seed 3 it
made no swap, and the bench's check that the workload makes a swap and a
split failed. The check now requires the splits only and prints the swap
count; the swap runs and the new ``swap_rule`` part of the hazards run test
the rule itself. On commit 3c7ddf1 ``swap_rule`` fails at its first part::

   swap rule: wave 3 issued 00000fff swap 1 partner 2 ...

The bench's tasks that relied on swaps at preferred picks now reach them at
fallback picks or as fills of partial proceeds, and the whole bench passes
12 of 12 runs in both simulators at seeds 1 to 3.

Synthesis and layout
--------------------

==========================================  ==============  ==============
Figure                                      Run 024         Run 027
==========================================  ==============  ==============
Cells after synthesis                       93,627          92,961
Registers (scan flops)                      21,245          21,245
Utilization at floorplan                    61.7%           61.7%
Setup WNS, flow's own, SS                   +6.1 ps         +0.8 ps
Hold WNS, flow's own, FF / SS               +1.7 / +7.4 ps  +4.4 / +12.2 ps
Global route overflow                       0               0
Router markers                              0               0
SLVT share of cells                         18.7%           20.8%
Placed cells, no fill or taps               128,080         135,200
Core clock insertion at SS, port registers  239.5 to 275.3  291.8 to 335.7
Routed utilization                          69.9%           71.6%
==========================================  ==============  ==============

The own checks passed (``make check_backend check_routed scan-flush xcheck
xcheck-netlist``, and ``make equiv`` proved the final netlist equal to the
RTL)::

   ok SLVT share 20.8 % against the aim of 25 %
   ok 24 stripes, 3321684 signal shapes, 96802 on M7, 0 in a stripe
   ok clk slow: 1385 port registers, insertion 291.8 to 335.7 ps, worst 29.8 ps from the mean at u_scoreboard.g_slot[2].ready[5]$_SDFF_PP0_/CLK (bound 43.5 ps)
   ok   138005 signal nets routed, none without wiring
   scan-flush: PASS, 16 chains, 21245 flops, 1538 shifts, 3379 bits compared, 7 s
   xcheck-netlist: PASS, 26 control outputs at 47 edges, 0 unknown, 1 s

The core clock tree came out about 50 ps later than run 024's, with 91,372
um of wire against 69,704 um: the tree builder reported a deep tree and
paired distant cells, and its timer puts the registers 70.6 ps apart with
derates. The same flow on run 024's RTL with the parking-entry change (a
scratch build from the same commit) built a tree of 243 to 272 ps and ended
at +6.5 ps. Two trials from the placed database of this run, a skew limit
of 55 ps and one of 50 ps with 25 ps of useful skew, built the same tree
(282 to 309 ps), found nothing to gain by skew and ended at -2.7 and +3.9
ps, within the spread that repair alone gives. A setup margin of 36.2 ps on
every repair, tried on run 024's RTL, made the routed repair take back its
work for hold and ended at -14.3 ps at 1.15 GHz, so it is not in the flow.

1.15 GHz sign-off of the first database
---------------------------------------

``signoff run signoff/ararat_wm.toml -j 4 --record`` on commit c882277
(the RTL of commit c939b5b) judged this database from 20:04, beside the ECO
rounds and, later, the trials below. Every check that reported passed but
slack::

   FAIL  slack        35 of 36 items passed, 2416 s
         fail setup/func/SS: -0.002283 ns (at least 0), u_matcher.gain[155]$_SDFF_PP0_/QN to u_matcher.partner[6]$_SDFF_PP0_/D; 3 of 44383 endpoints miss, by 0.004663 ns in all

The run ended ``SIGNOFF FAIL ararat_wm (not signed off): 26 passed; failed:
slack; open: goals``, after 2 h 17 min. Among the passing checks are drc (3
of 3, on 92 of 459 windows, 78,502 markers in the 13 rules that stock
blocks break too), lvs (7 of 7), rtl (7 of 7, 189 of 66,189 compare points
on random cycles), equiv (6 of 6), gatesim (24 of 24), mutants (27 of 30
and 17 of 20 caught), ir (2.36% on VDD, 2.17% on VSS), electrical (13 of
13), routing (6 of 6) and the constraint audit (sdc 23 of 23, exceptions 3
of 3, constrained 19 of 19, clocks 16 of 16, port registers 27.7 ps from
the mean against 43.5 ps). Goals passed 4 of 6; the two ingest goals stay
open as listed. Power read 140.9 mW. The run wrote its 22 figures to
``runs/signoff.csv``.

The flow's own figure was +0.8 ps, so sign-off's extraction costs this
path about 3 ps. The path is the matcher's cycle-6 loop from the gain
registers through the thermometer, the largest gain and the oldest partner
to the partner registers, launched at 327.7 ps and captured at 276.8 ps in
the flow's report. No ECO round can shorten it, since its cells are SLVT
already.

The 1.2 GHz rounds on this database read -38.5 ps at the start (TNS
-7,113.9 ps on the sign-off parasitics). Round 1 swapped 1,580 cells to
SLVT (SLVT 22.0%) and ended at -35.5 ps on its own extraction, TNS
-7,218.9 ps. Round 2 stopped at ``invalid command name "NULL"`` in its
first Vt pass, where an end's path had gone after an earlier swap; with
the swap procedures skipping such ends (commit 6347714) it swapped 698
cells and 293 registers and reached -38.6 ps before routing, and it was
stopped during its extraction once the second database below replaced
this one.

Registered thermometer
----------------------

Two trials on this database's RTL looked for the 3 ps. The clock tree with
a skew limit of 50 ps and 25 ps of useful skew ended at +3.9 ps in the
flow but at -2.0 ps in sign-off's slack check (``--only slack``), on the
same loop. Registering each slot's gain in cycle 5 as its thermometer of 32
steps (commit da77d1a) takes the compare out of the loop. The flow then
ended at +5.4 ps with the worst ends spread over several classes at +5.4 to
+5.7 ps, and sign-off's slack check on that database read::

      PASS  slack        36 of 36 items passed, 3452 s
   figures: period_ns=0.8695 setup_slack_ns=0.004129 hold_slack_ns=0.003391

The steps add 858 flops (22,103) and 1,875 cells after synthesis
(94,836), the floorplan utilization rises to 62.7%, the SLVT share to
24.2%, and the stitch gives chains of 1,466 and 1,467 flops. On this
database ``signoff run ... --only lock,design,bench,mutants,coverage,gatesim,rtl,equiv``
passed::

      PASS  design       14 of 14 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  bench        16 of 16 items passed, 712 s
   PASS  coverage     3 of 3 items passed, 758 s
   PASS  gatesim      24 of 24 items passed, 1022 s
   PASS  rtl          7 of 7 items passed, 1216 s
   PASS  mutants      2 of 2 items passed, 1608 s

and the own checks passed::

      ok SLVT share 24.2 % against the aim of 25 %
   ok 24 stripes, 3314605 signal shapes, 90912 on M7, 0 in a stripe
   ok clk slow: 1384 port registers, insertion 300.4 to 338.6 ps, worst 23.3 ps from the mean at u_scoreboard.g_slot[28].ready[2]$_SDFF_PP0_/CLK (bound 43.5 ps)
   Verdict: EQUIVALENT (exit 0)

Round 0 of the ECO (``make eco-round0``) times it at 833.3 ps on the
sign-off parasitics: -32.5 ps, TNS -2,704.7 ps, against -38.5 and -7,113.9
ps on the first database. The worst ends are now the partner registers'
loop through the reservation (-32.5 ps) and from ``in_flight`` (-28.0 ps),
and the step registers are 48 ps clear of the partner registers. Round 1
swapped 382 cells to SLVT and resized or buffered 28, reaching -30.7 ps
before routing and -40.5 ps (TNS -6,241.3 ps) on its own extraction, so it
gives no 1.2 GHz database. No whole sign-off run ran on this database in
run 027.

What was not checked
--------------------

- The second database has no whole sign-off run, so its drc, lvs, ir,
  power, electrical, routing, macros, clocks and constraint audit checks
  did not run on it; their figures in the README are those of the first
  database.
- The 1.2 GHz stepping has no database from this RTL: rounds 0 and 1 of
  the ECO ran on it and end short.
- The sustained workload's swap count fell to 0 to 4 a run, so that run no
  longer exercises swaps.
