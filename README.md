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

![Floorplan view of the routed Ararat-WM, run 027 (RTL of commit da77d1a): macros by group, logic shaded by unit, the reserved M7 stripes and the pins by edge](runs/ararat_wm_layout.png)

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

Neither database is signed off (only SIGNOFF PASS is), and the database
that `make` builds at this commit has no whole sign-off run yet. On it
(run 027, the RTL of commit da77d1a) the sign-off command's checks that
ran pass: slack (36 of 36, setup +4.1 ps at SS, hold +3.4 ps at FF), lock,
design, bench, coverage, mutants, gatesim, rtl and equiv. The whole run
with `--record` in run 027 judged the previous database, from commit
c939b5b, whose RTL lacks only the thermometer. It gave SIGNOFF FAIL with 26
checks passed, among them drc, lvs, ir and the whole constraint audit, and
its ingest goals open. Slack failed by 2.3 ps on three ends of the
matcher's loop from the gain registers to the partner registers, the loop
that the thermometer shortens. The 1.2 GHz ECO's round 1 ends at -40.5 ps on the new
database and at -35.5 ps on the previous one, whose clock trees came out
about 50 ps later than run 024's (runs/027). `make` rebuilds
both databases from the committed files: the flow (about 25 minutes at four
threads to the hand-off views) and the ECO rounds.

## Release 1.0

Release 1.0 (tag `v1.0` on commit aa53392, where the tag is carried) holds
the databases of the RTL before these mends. Its whole sign-off runs gave
SIGNOFF OPEN on both (runs 019 and 020) and its release runs SIGNOFF FAIL
on the listed items alone (run 021). Neither database was signed off, and
both are superseded by run 024, whose RTL no longer has the faults above.
The ECO scripts in `eco/` ran on release 1.0's database at commit c5c684d
and run unchanged on run 024's.

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, and hold also at the fast corner. The 1.15 GHz
column gives the database that `make` builds at this commit (run 027, RTL
of commit da77d1a) where a check ran on it, and otherwise the whole
sign-off run of run 027 on the previous database (commit c939b5b, the same
RTL without the matcher's thermometer), named as such. Every setup and hold
figure rests on the SRAM macros' typical-only Liberty, derated by 10% in
delay and in its setup and hold checks, and is an estimate.

| Target | Specification | 1.15 GHz database | 1.2 GHz database (ECO) | Runs |
|---|---|---|---|---|
| Core clock | no negative slack after routing | sign-off slack check: setup +4.1 ps at SS and hold +3.4 ps at FF in func mode, shift mode too (slack passes 36 of 36); the flow's own +5.4 ps and +3.6 ps. The database of c939b5b missed setup by 2.3 ps on 3 of 44,383 ends (slack 35 of 36) | round 0 reads -32.5 ps (TNS -2,704.7 ps), and round 1 (382 Vt swaps, 28 cells placed) ends at -40.5 ps on its own extraction; on c939b5b's, -38.5 ps at the start and -35.5 ps after round 1 on its own extraction; listed | runs/027 |
| ECO size | at most 3 rounds, 5% of cells touched | n/a | not run on this database; on c939b5b's, round 1 swapped the Vt of 1,580 of 135,200 cells (1.2%) | runs/027 |
| Cells | about 80,000 | 94,836 synthesized at `WAVE_SLOTS` = 33 (+18.5%), 22,103 flops, 131,478 placed cells without fill and taps | the same netlist before the ECO | runs/027 |
| SRAM macros | 21 | 21 (16 + 3 + 2); macros check passes on c939b5b's database (11 of 11) | the same | runs/027 |
| Ingest, sustained workload | at least 4,000 lanes per 1,000 cycles | 3,917.6 in sign-off's bench, open (set by the write-back rate at about 16 lanes a job) | the same RTL | bench `workload`; runs/022, 027 |
| Ingest, full-wave swap workload | at least 4,000 lanes per 1,000 cycles | 3,954.3 in sign-off's bench, open, against 3,917.9 with swaps off in the same run (the workload's own supply) | the same RTL | bench `swap_ingest`; runs/027 |
| Decisions | at least 1,000 per 1,000 cycles | 1,000 in the sustained workload | the same RTL | bench `workload` |
| Write-back burst | at least 8,000 lanes per 1,000 cycles | 8,000 | the same RTL | bench `workload` |
| Decision latency | at most 10 cycles | 8 without contention, 9 for a commit in cycle 7 of the slot's own decision, 10 after a return (bench `latency` reports its worst case, 9) | the same RTL | bench `latency`, `reconv` |
| Two waves at one pc that can swap | swap within the specification's bound | 33 cycles (bound), at most 32 seen over 32 arrival gaps | the same RTL | bench `swap_bound` |
| SLVT share | at most 35% (25% at 1.15 GHz) | 24.2% of cells (own check) | not run | runs/027 |
| Outline | about 1.6:1 from 60% utilization, frozen at RTL freeze | 259.20 x 162.00 um core, die 43,828.6 um2 (limit 43,829), 62.7% at floorplan | frozen | runs/027 |
| Port registers | within 5% of the period of the mean insertion | own clock check 23.3 ps (SS) from the mean against 43.5 ps; sign-off's clocks check passes on c939b5b's database (clocks 16 of 16, port registers 27.7 ps from the mean against 43.5 ps) | frozen clock tree | runs/027 |
| M7 reservation | a third of the tracks (1,373 of 4,118) | 1,392 tracks (33.8%) in 24 stripes, no signal shape inside (own check) | frozen | runs/023, 027 |
| Static IR drop | at most 3% per rail | not run on this database; 2.36% VDD, 2.17% VSS on c939b5b's (ir check passes, 2 of 2) | not run | runs/027 |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits, a buffer at each switching port | not run on this database; electrical passes on c939b5b's (13 of 13) | not run | runs/027 |
| Router DRC | none | 0 markers in the router (own check); routing passes on c939b5b's (6 of 6) | not run | runs/027 |
| Kit DRC | no class beyond a stock block's | not run on this database; drc passes on c939b5b's (3 of 3) | not run | runs/027 |
| LVS | clean | not run on this database; lvs passes on c939b5b's (7 of 7) | not run | runs/027 |
| Constraint audit (sdc, exceptions, constrained, clocks) | pass | not run on this database; sdc 23 of 23, exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16 on c939b5b's | not run | runs/027 |
| Equivalence | final netlist equal to the RTL | equiv passes (6 of 6), rtl passes (7 of 7), own check passes | not run | runs/027 |
| Frozen items | ports, pins, outline, logic, clock tree, macros | n/a | not run | runs/026 |
| Gate simulation | every run on both netlists | 24 of 24 | not run | runs/027 |
| Mutants | 26 of 30, 14 of 20 | mutants passes (2 of 2) | the same RTL and bench | runs/027 |
| Coverage | 90% of lines and branches | coverage passes (3 of 3) | the same | runs/027 |

The bench figures are those of sign-off's bench on the RTL of commit
da77d1a. The sustained workload's jobs carry about 16 lanes and every job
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

The 1.2 GHz stepping has no database at this commit. On the new database
round 0 of the ECO reads -32.5 ps at 833.3 ps (TNS -2,704.7 ps, on the
partner registers' loop through the reservation), and round 1 ends at
-40.5 ps on its own extraction. On the database of commit c939b5b the
rounds were read by the ECO's own timer, at the start on the sign-off
command's parasitics and after the round on its own extraction
(`doc/eco.rst`, runs/027).

| Round | Setup WNS (SS), start / after | Setup TNS, start / after | Hold WNS (FF / SS) | Cells changed | SLVT |
|---|---|---|---|---|---|
| 0, the 1.15 GHz database at 833.3 ps | -38.5 ps | -7,113.9 ps | +3.9 / +13.5 ps | 0 | 20.8% |
| 1 | -38.5 / -35.5 ps | -7,113.9 / -7,218.9 ps | +4.4 / +12.2 ps | 1,580 Vt swaps | 22.0% |

Round 2 reached -38.6 ps before routing and was stopped, since the new
database replaced this one. The worst ends are the matcher's loop from the
gain registers to the partner registers, whose launch and capture clocks
lie 47 ps apart in that layout's tree, and the slot registers behind the
swap decision. The tree came out about 50 ps later than run 024's (291.8 to
335.7 ps at the port registers, against 239.5 to 275.3 ps), which costs
these paths most of their margin at 833.3 ps.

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
memory. Each make process writes its content stamps through a temporary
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

## Open items

- Both steppings need whole sign-off runs with `--record` on the database
  that `make` builds at this commit, and the 1.2 GHz stepping needs its ECO
  rounds on it first. Run 027's whole run judged the previous database
  (commit c939b5b), which missed the 1.15 GHz setup by 2.3 ps.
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
- The 1.2 GHz stepping misses setup. On the database of commit c939b5b its
  round 1 ended at -35.5 ps, worse than run 024's -19.6 ps, because that
  layout's clock tree came out about 50 ps later and its matcher loop and
  the slot registers behind the swap decision lost their margin (runs/027).
  The clock tree builder reports the tree as deep and pairs distant cells;
  a skew limit of 50 or 55 ps and useful skew left it unchanged. The gate
  enables of runs 024 and 025 are out of that class now. The miss stays
  in `signoff/pending` with run 024's figure until the new database's
  rounds have run.
- Under the swap rule the bench's sustained workload makes 0 to 4 swaps a
  run (none at some seeds), so it no longer exercises swaps, and its check
  requires splits only. The swap, hazards and core_reset runs cover the
  swap paths.
- The bench's `swap_bound` run fails only past 200 cycles, while the
  specification's bound is 33; the longest wait it saw is 32 cycles.
- The `swap_rule` test's first part relies on windows of 5 to 7 cycles
  between the lender's and the picked slot's results, so a change of the
  pipeline's timing could let it pass without testing its case.
- Seven mutants of the current draw survive: 11 (a delayed map update, for
  which the specification gives no cycle count), 13 (a clock gate's test
  enable stuck at 0, which only shift mode shows and the RTL bench has no
  chains for), 25 and 26 (the write-back queue's map-wait sum, 25 at queue
  position 7, which the job-room rule never fills), and 97, 103 and 105 of
  the control draw. Mutants 26, 97, 103 and 105 were not analysed.
- Shift mode times `scan_en` to `scan_out` over two shift periods, on the
  tester rule of *Ararat-WM interface*, *Scan*, which the scan flush bench
  asserts.
- The sdc check holds the ECO's SDC periods to the design's 1.15 GHz
  targets (0.8695 and 1.739 ns), not to the ECO configuration's clock
  entries (runs 017 and 020). The goals on `period_ns` and
  `period_axi_clk_ns`, at most 0.8333 and 1.6666 ns, stand in and pass.
  The item passes, so it cannot be listed in `signoff/pending`.
- The rtl check rests 189 of 66,189 compare points on random cycles rather than a proof (run 027, on the database of commit c939b5b). The project's own equivalence job proves the final netlist of each database equal to the RTL by proof alone, with `scan_en` held at 0, the scan outputs left out and the 21 macros compared at their pins (run 024, both rounds of the ECO too).
- Round 2's register swap takes the end register of each path twice and
  never its start, since OpenSTA lists a path from its end (`doc/eco.rst`).
- The block's own static drop (2.23% on VDD in run 024) is larger than the 1.5% that the plan gave it, so the compute unit keeps 0.77% of the 3% limit (doc/integration.rst, Power). It assumes straps fed along their whole length.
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
