# Ararat-WM

Ararat-WM is the divergent ray-query wave manager of a GPU shader core. Ray
queries return lane by lane from the traversal unit, and in every cycle the
block picks one partly returned wave and decides whether it stalls, proceeds
with the lanes it has, or first swaps lanes with another wave at the same
program counter so that it proceeds fuller. Swaps keep every lane at its own
position, and the block tells the register file which wave's registers a lane
now uses. It is one flat block in ASAP7, with 33 wave slots and 21 SRAM
macros, signed off at 1.15 GHz and later taken to 1.2 GHz by timing ECO on the
same routed database.

![Floorplan view of the routed Ararat-WM, run 028 (flow of commit d707a93, RTL of commit da77d1a): macros by group, logic shaded by unit, the reserved M7 stripes and the pins by edge](runs/ararat_wm_layout.png)

Five faults found at the ports after release 1.0 changed the RTL, so both
steppings were laid out again from synthesis (run 024). The mends are a
lender that is never a partner twice, a bank write only for results that
pass the lane check, an AXI slave that looks at its valids, assertions off
in shift mode and a pick rule under which two waiting waves at one pc swap
within 33 cycles. The arrival unit gained a four-entry parking store. The
same rebuild derates the macros' setup and hold checks, times `scan_en` in
shift mode and gives the parent 1,392 of the 4,118 M7 tracks (33.8%).

Run 027 changed the RTL again and laid the block out once more. A swap is
now made only when it fills a partial proceed or at a fallback pick, which
brings the full-wave swap workload to its rate without swaps (3,939 to
3,960 lanes per 1,000 cycles at 33 slots, against 3,169 to 3,216 before).
The parking store's entries are registers of their own, so the rtl check
reads them. The decision's clock gates no longer wait for the proceed, and
the matcher registers each slot's gain as a thermometer, which takes a
compare out of its one-cycle loop.

Run 028 changed the flow and not the RTL. The clock trees are built of
SLVT buffers, and the repairs at placement, after the tree and on global
routes keep 30 ps of setup in hand. The core tree's insertion delay fell
from 302 to 322 ps to 210 to 235 ps, so the 5% derates take less from paths
whose launch and capture clocks part early. The 1.15 GHz database ends at
+14.1 ps in the flow's own timing (+5.4 ps before), and at 833.3 ps the
ECO now starts 13.8 ps short on 21 ends (TNS -100.1 ps) instead of 32.5 ps
short with a TNS of -2,704.7 ps. Its round 2 meets 833.3 ps.

Both databases had whole sign-off runs with `--record` on them (runs/028):
the 1.15 GHz database gives SIGNOFF OPEN with 27 checks passed (setup +23.0 ps at SS, hold +1.9 ps at FF), and the 1.2 GHz database, round 2 of the ECO, SIGNOFF OPEN with 28 checks passed (setup +2.9 ps at SS at 833.3 ps, hold +1.9 ps at FF, frozen 6 of 6). In both only the two ingest goals are open, and both are listed in `signoff/pending` with their figures and causes. Only SIGNOFF PASS is signed off. `make` rebuilds both databases
from the committed files: the flow (about 20 minutes at four threads to the
hand-off views) and the ECO rounds.

## Release 1.0

Release 1.0 (tag `v1.0` on commit aa53392, where the tag is carried) holds
the databases of the RTL before these mends. Its whole sign-off runs gave
SIGNOFF OPEN on both (runs 019 and 020) and its release runs SIGNOFF FAIL
on the listed items alone (run 021). Neither database was signed off, and
both are superseded by run 024, whose RTL no longer has the faults above.
The ECO scripts in `eco/` ran on release 1.0's database at commit c5c684d
and run unchanged on run 024's and run 028's.

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, and hold also at the fast corner. Both columns
give the whole sign-off runs with `--record` of run 028 (the flow of commit
d707a93 on the RTL of commit da77d1a, the configuration of commit 3899496)
unless another run is named. Every setup and hold figure rests on the SRAM
macros' typical-only Liberty, derated by 10% in delay and in its setup and
hold checks, and is an estimate.

| Target | Specification | 1.15 GHz database | 1.2 GHz database (ECO round 2) | Runs |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed, the two ingest goals open and listed | SIGNOFF OPEN: 28 checks passed, the two ingest goals open and listed | runs/028 |
| Core clock | no negative slack after routing | setup +23.0 ps at SS, hold +1.9 ps at FF (slack 36 of 36, both modes); the flow's own +14.1 ps and +1.6 ps | setup +2.9 ps at SS at 833.3 ps (`u_scoreboard.in_flight[17]` to `u_matcher.partner[7]`), hold +1.9 ps at FF (slack 36 of 36, both modes) | runs/028 |
| ECO size | at most 3 rounds, 5% of cells touched | n/a | 2 rounds, 0.149% of 126,884 cells touched (goal `eco_touched_pct`) | runs/028 |
| Cells | about 80,000 | 94,836 synthesized at `WAVE_SLOTS` = 33 (+18.5%), 22,103 flops, 126,884 placed cells without fill and taps | the same netlist, sized and swapped | runs/028 |
| SRAM macros | 21 | 21 (16 + 3 + 2); macros 11 of 11 | macros 11 of 11; in place (own check) | runs/028 |
| Ingest, sustained workload | at least 4,000 lanes per 1,000 cycles | 3,917.6 in sign-off's bench, open (set by the write-back rate at about 16 lanes a job) | the same RTL | bench `workload`; runs/022, 028 |
| Ingest, full-wave swap workload | at least 4,000 lanes per 1,000 cycles | 3,954.3 in sign-off's bench, open, against 3,917.9 with swaps off in the same run (the workload's own supply) | the same RTL | bench `swap_ingest`; runs/027, 028 |
| Decisions | at least 1,000 per 1,000 cycles | 1,000 in the sustained workload | the same RTL | bench `workload` |
| Write-back burst | at least 8,000 lanes per 1,000 cycles | 8,000 | the same RTL | bench `workload` |
| Decision latency | at most 10 cycles | 8 without contention, 9 for a commit in cycle 7 of the slot's own decision, 10 after a return (bench `latency` reports its worst case, 9) | the same RTL | bench `latency`, `reconv` |
| Two waves at one pc that can swap | swap within the specification's bound | 33 cycles (bound), at most 32 seen over 32 arrival gaps | the same RTL | bench `swap_bound` |
| SLVT share | at most 35% (25% at 1.15 GHz) | 23.9% of cells (own check) | 23.9% (own check) | runs/028 |
| Outline | about 1.6:1 from 60% utilization, frozen at RTL freeze | 259.20 x 162.00 um core, die 43,828.6 um2 (limit 43,829), 62.7% at floorplan, 70.5% placed | frozen | runs/028 |
| Port registers | within 5% of the period of the mean insertion | 13.4 ps from the mean against 43.5 ps at SS (clocks 16 of 16); own check 13.6 ps | frozen clock tree; port registers 13.4 ps from the mean against 41.7 ps (clocks 16 of 16) | runs/028 |
| M7 reservation | a third of the tracks (1,373 of 4,118) | 1,392 tracks (33.8%) in 24 stripes, no signal shape inside (own check) | frozen | runs/023, 028 |
| Static IR drop | at most 3% per rail | 2.23% VDD, 2.18% VSS (ir 2 of 2) | 2.29% VDD, 2.25% VSS (ir 2 of 2) | runs/028 |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits, a buffer at each switching port | electrical 13 of 13 | electrical 13 of 13 | runs/028 |
| Router DRC | none | routing 6 of 6, 0 markers in the router (own check) | routing 6 of 6, 0 router markers in both rounds | runs/028 |
| Kit DRC | no class beyond a stock block's | drc 3 of 3 (92 of 459 windows) | drc 3 of 3 | runs/028 |
| LVS | clean | lvs 7 of 7 | lvs 7 of 7 | runs/028 |
| Constraint audit (sdc, exceptions, constrained, clocks) | pass | sdc 23 of 23, exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16 | sdc 23 of 23, exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16 | runs/028 |
| Equivalence | final netlist equal to the RTL | equiv 6 of 6, rtl 7 of 7; own check EQUIVALENT | equiv 6 of 6, rtl 7 of 7; own check EQUIVALENT on both rounds | runs/028 |
| Frozen items | ports, pins, outline, logic, clock tree, macros | n/a | frozen 6 of 6; macros in place (own check) | runs/028 |
| Gate simulation | every run on both netlists | gatesim 24 of 24 | gatesim 24 of 24 | runs/028 |
| Mutants | 85% of all, 70% of control mutants | 27 of 30 and 17 of 20 caught | 27 of 30 and 17 of 20 caught | runs/028 |
| Coverage | 90% of lines and branches | 99.6% of lines, 97.8% of branches | the same RTL and bench | runs/028 |

The bench figures are those of sign-off's bench on the RTL of commit
da77d1a (run 028). The sustained workload's jobs carry about 16 lanes and every job
costs four write-back beats, so the write-back is busy in 95% of cycles and
the traversal model runs dry behind it. Run 022 tried three design changes
against it: the parking store (in the RTL), a job queue of 16 (3,873 to
3,924) and skipping the write-back beats without lanes (3,995.1 to 4,000.0
over four seeds, kept as a patch because it changes the interface's
four-beat rule and the bench's burst measure). Under the swap rule of run
027 the sustained workload makes 0 to 4 swaps a run. In the full-wave swap
workload the rate with swaps on equals that with swaps off at 33 and 64
slots over seeds 1 to 8 and over windows of 40,000 cycles, and both fall
short of 4,000 where the workload has fewer than four results due.

The 1.2 GHz stepping is round 2 of the ECO on the 1.15 GHz database. The
ECO's own timer reads each round at its start on the sign-off command's
parasitics of the round before, and after the round on its own extraction,
which reads about 11 ps worse (`doc/eco.rst`, runs/028).

| Round | Setup WNS (SS), start / own extraction | Setup TNS, start | Hold WNS at the start (FF / SS) | Cells touched | SLVT |
|---|---|---|---|---|---|
| 0, the 1.15 GHz database at 833.3 ps | -13.8 ps | -100.1 ps on 21 ends | +1.9 / +9.1 ps | 0 | 23.9% |
| 1 | -13.8 / -12.6 ps | -100.1 ps | +1.9 / +9.1 ps | 49 (20 Vt swaps) | 23.9% |
| 2 | -1.3 / -8.5 ps | -1.4 ps | +1.9 / +9.1 ps | 120 (64 Vt swaps) | 23.9% |

On the sign-off command's parasitics of round 2 the ECO's timer reads
+2.5 ps at SS and +1.9 ps of hold at FF. The ends that round 0 finds short
run from the slots' depth registers into the reconvergence stacks' address
registers and the parking store, and from the displaced-lane registers
into the matcher's step registers; the matcher's loop through the partner
registers, the worst class of run 027, has 56 ps to spare.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ararat_wm` |
| `tb/` | self-checking testbench, reference model, own SRAM models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout scripts by stage (OpenROAD commands) |
| `tools/` | everything that names the team's EDA tools: the make include, the synthesis script, the equivalence job, versions |
| `scripts/` | own checks: cell count, floorplan and scan targets, clock, Vt, M7 stripes, routed database, slack against the pending list, macros kept in place by the ECO; the layout picture |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `eco/` | the 1.2 GHz timing ECO rounds and their make include |
| `runs/` | run table, run records, layout pictures |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks beside the flow at full size through detailed routing, the repair on
the routed database and fill. The flow's side then runs the early sign-off
run on the placed DEF, the floorplan and scan check, the routed-database
check (`scripts/check_routed.tcl`: no unrouted net, every supply pin on its
net, macros fixed and apart, no router marker), the slack check
(`scripts/check_slack.py`: no negative WNS that `signoff/pending` doesn't
list), the equivalence check of the final netlist against the RTL, the scan
flush through all 16 chains, and the four-state check of the control outputs
after reset on the RTL and on the final netlist. `make views` builds the
whole back end (clock trees, routing, repair, fill, GDS, LEF, Liberty per
corner, netlist, SPEF, SDC) and `make check_backend` holds it to the clock,
Vt and M7 checks. `make signoff` does all of that, builds the ECO rounds,
their equivalence and views beside it, and runs the whole sign-off of both
configurations with `--record`, which writes `runs/signoff.csv`; commit that
file after a whole run. A whole run of the 1.15 GHz database took 3 h 26 min
alone on the machine at four jobs (run 019), 2 h 32 min of it the
constraint audit, and the machine's memory in use peaked at 23.5 GB during
its timing jobs. The ECO's whole run took 2 h 46 min (run 020), 2 h 12 min
of it the audit, and left at least 19.3 GB of 47 GB available while it
ran alone. So on a 47 GB machine the ECO's run starts only when the first
has left that phase (`scripts/wait_memory.py`). In run 024 the kernel ended
the 1.15 GHz whole run's own process for memory while ECO rounds, a CI run
and another flow shared the machine, so a whole run should have the
machine to itself. In run 026 the 1.15 GHz run took 1 h 57 min at four jobs
and the ECO's run 3 h 15 min at three jobs, started by hand 70 minutes
after the first, and the two ran side by side without running short of
memory. In run 028 the 1.15 GHz run took 2 h 1 min at four jobs and the
ECO's run 3 h 15 min at three jobs, started by hand an hour after the first;
the machine kept at least 6.4 GB available. Each make process writes its content stamps through a temporary
file of its own, since in run 026 the two runs that `make signoff` starts
raced on one file and the second stopped. `make signoff-first` and
`make signoff-second` run each alone. `make release` then runs both
configurations with `--release`, one after the other: 2 h 26 min for the
1.15 GHz database alone at four jobs and 2 h 49 min for the 1.2 GHz one,
alone for all but its first 14 minutes (run 021). `build/` may be a link to a folder outside
the checkout.

The 1.2 GHz timing ECO works on the routed database that `make views`
leaves in `build/flow/final`. `make eco-round0` times it at 833.3 ps with
the sign-off command's parasitics and sorts the worst paths by class, `make
eco` runs the rounds in `eco/` in order, each a stage with its own content
stamp, `make eco-equiv` proves each round's netlist equal to the RTL, and
`make eco-views` writes the hand-off views of the last round. The ECO's
sign-off configuration is `signoff/ararat_wm_eco.toml`
(`-D eco=build/flow/eco/roundN`). `doc/eco.rst` explains the rounds.

The project needs the installed sign-off command `signoff`, which is the
only judge of sign-off: only SIGNOFF PASS is signed off. DRC is judged by its
drc check alone. The block is one
flat level, so there is no hierarchy to time flat. The design tools and their
versions are listed in `tools/README.rst`. The tools run on ASAP7 as
installed under `$FLOW_HOME/platforms/asap7`, and nothing of the kit is
copied into the repository.

## RTL freeze

The RTL was first frozen at commit 89325b9, where at `WAVE_SLOTS` = 33
synthesis gave 88,784 cells (19,890 flops) and 14,516.3 um2 of cells with
scan flops, beside 10,714.2 um2 of macros. At 60% and 1.6:1 that set the
core at 259.20 x 162.00 um and the die at 263.52 x 166.32 um, which the flow
takes from `frozen_core_um` (`flow/config.tcl`) and which never grows. The
RTL changed after that freeze for the five faults and the parking store
named at the top, each with a bench run that failed before its mend
(`lent_records`, `swap_bound`, `duplicate_result`, `axi_withdrawn`,
`shift_assertions`, and `swap_ingest` for the store), and is frozen again
at commit e0a3356, from which run 024 laid the block out. It changed after
that freeze for four reasons, each recorded in runs/027: the parking
store's entries, which the rtl check could not read (run 026); the swap
rule, against the full-wave swap workload's rate (bench `swap_ingest` and
the new `swap_rule` part of the hazards run, which fails on the earlier
rule); the decision's gate enables, from the 1.2 GHz paths of runs 024 and
025; and the matcher's thermometer, from the 1.15 GHz slack miss of run
027's first database. The RTL is frozen again at commit da77d1a. Synthesis
now gives 94,836 cells (22,103 flops), and the frozen outline holds them at
62.7% at the floorplan. An RTL change after this freeze needs a reason
from a report, a review or a failing test, recorded in `runs/`.
Run 028 changed the flow alone, and the RTL stays frozen at da77d1a.

## Open items

- The ingest figure of the sustained workload, 3,917.6 against 4,000 in
  sign-off's bench, set by the write-back rate at the workload's job size
  (runs/013, 022). Of the three design changes in run 022, only skipping
  the write-back beats without lanes reaches 4,000 (3,995.1 to 4,000.0 over
  four seeds), and it changes the interface's four-beat rule and the
  bench's burst measure, so it is kept as a patch. The goal stays in
  `signoff/pending` for both configurations.
- The ingest figure of the full-wave swap workload (bench `swap_ingest`),
  3,954.3 against 4,000 and against 3,917.9 with swaps off in the same run.
  With the swap rule of run 027 swaps no longer slow the slots' turnover,
  and what is left is the workload's own supply of due results. Sign-off's
  goal on it stays open, listed in `signoff/pending` for both
  configurations.
- Under the swap rule the bench's sustained workload makes 0 to 4 swaps a
  run (none at some seeds), so it no longer exercises swaps, and its check
  requires splits only. The swap, hazards and core_reset runs cover the
  swap paths.
- The bench's `swap_bound` run fails only past 200 cycles, while the
  specification's bound is 33; the longest wait it saw is 32 cycles.
- The `swap_rule` test's first part relies on windows of 5 to 7 cycles
  between the lender's and the picked slot's results, so a change of the
  pipeline's timing could let it pass without testing its case.
- Six mutants of run 028's draw survive: 11 (a delayed map update, for
  which the specification gives no cycle count), 26 and 27 (the write-back
  queue's map-wait sum: the entry load at queue position 7, which the
  job-room rule never fills, and the swap term), and 97, 103 and 105 of
  the control draw. Mutants 27, 97, 103 and 105 were not analysed. Mutant
  13 (a clock gate's test enable stuck at 0, which only shift mode shows)
  is set aside by the command's rule.
- Shift mode times `scan_en` to `scan_out` over two shift periods, on the
  tester rule of *Ararat-WM interface*, *Scan*, which the scan flush bench
  asserts.
- The sdc check holds the ECO's SDC periods to the design's 1.15 GHz
  targets (0.8695 and 1.739 ns), not to the ECO configuration's clock
  entries (runs 017 and 020). The goals on `period_ns` and
  `period_axi_clk_ns`, at most 0.8333 and 1.6666 ns, stand in and pass.
  The item passes, so it cannot be listed in `signoff/pending`.
- The rtl check rests 873 of 68,763 compare points on random cycles rather than a proof (run 028). The project's own equivalence job proves the final netlist of each database equal to the RTL by proof alone, with `scan_en` held at 0, the scan outputs left out and the 21 macros compared at their pins (run 028, both rounds of the ECO too).
- Round 2's register swap takes the end register of each path twice and
  never its start, since OpenSTA lists a path from its end (`doc/eco.rst`).
- The block's own static drop (2.23% on VDD in run 028) is larger than the 1.5% that the plan gave it, so the compute unit keeps 0.77% of the 3% limit (doc/integration.rst, Power). It assumes straps fed along their whole length.
- Two weaknesses of the bench were found on release 1.0's draw by planting
  faults by hand: a dropped swap in `wb_home` at write-back queue position
  4 or 6, and level 32 of the matcher's thermometer, which no bench run
  reaches.
- The bench's traversal model shuffles its results with the simulator's own
  random generator, so the workload figures depend on the simulator seed as
  well as on `+seed` (runs/013).
- The equivalence check treats an X of the reference (multiplexer defaults
  in register enables) as free.
- The drc check samples windows of the die: it judged 92 of 459 in run 026.
