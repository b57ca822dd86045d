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

![Floorplan view of the routed Ararat-WM, run 024: macros by group, logic shaded by unit, the reserved M7 stripes and the pins by edge](runs/ararat_wm_layout.png)

Five faults found at the ports after release 1.0 changed the RTL, so both
steppings were laid out again from synthesis (run 024). The mends are a
lender that is never a partner twice, a bank write only for results that
pass the lane check, an AXI slave that looks at its valids, assertions off
in shift mode and a pick rule under which two waiting waves at one pc swap
within 33 cycles. The arrival unit gained a four-entry parking store. The
same rebuild derates the macros' setup and hold checks, times `scan_en` in
shift mode and gives the parent 1,392 of the 4,118 M7 tracks (33.8%).

Neither database is signed off (only SIGNOFF PASS is). Run 026 judged
both databases of run 024 with whole sign-off runs (`--record`, commit
8d1f493). The 1.15 GHz run gave SIGNOFF FAIL with 25 checks passed,
among them slack (setup +11.8 ps at SS, hold +0.7 ps at FF), drc and the
whole constraint audit. It failed on two checks, gate simulation and the
rtl check, and its ingest goals stay open. The 1.2 GHz run (ECO round 2) gave SIGNOFF FAIL with 25 checks passed, the frozen check and the whole constraint audit among them, and failed on the same two checks, with its slack and ingest goals open. Gate simulation
failed on a bench assumption about which of two waves is picked first,
which the bench no longer makes; with it, gate simulation passes 24 of 24
on both databases' netlists (commit 3349f6c). The rtl check cannot read the
parking store's four entries as written, and passes 7 of 7 with
`runs/026-parked-entries.patch`, which waits for the next layout. The 1.2
GHz database, round 2 of the scripted ECO on the first's routed database,
ends 19.6 ps short on 18 ends, on the enables of clock gates that the
frozen clock tree places early (runs/024, 025). `make` rebuilds both
databases from the committed files: the flow (about 35 minutes at four
threads to the hand-off views) and the two ECO rounds.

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
specification's uncertainty, and hold also at the fast corner. Both columns
quote the whole sign-off runs of run 026 (commit 8d1f493) on run 024's
databases, unless another run is named. Every setup and hold figure rests
on the SRAM macros' typical-only Liberty, derated by 10% in delay and in
its setup and hold checks, and is an estimate.

| Target | Specification | 1.15 GHz database | 1.2 GHz database (ECO round 2) | Runs |
|---|---|---|---|---|
| Core clock | no negative slack after routing | slack passes 36 of 36 (setup +11.8 ps at SS, hold +0.7 ps at FF, shift mode too; runs 024 and 026); the flow's own figures +6.1 and +1.7 ps | not met: setup -24.8 ps after round 2 on its own extraction (sign-off command: -19.6 ps on 18 of 44,383 ends, TNS -78.9 ps, slack 35 of 36, listed; hold +0.7 ps) | runs/024, 026 |
| ECO size | at most 3 rounds, 5% of cells touched | n/a | 2 rounds, at most 322 cells changed over both rounds of the start's 128,080 (0.25%), by the rounds' own counts; frozen check passes (6 of 6) | runs/024 |
| Cells | about 80,000 | 93,627 synthesized at `WAVE_SLOTS` = 33 (+16.8%), 128,080 placed cells after layout without fill and taps | the same count | runs/024 |
| SRAM macros | 21 | 21 (16 + 3 + 2), macros check passes (11 of 11) | the same, macros check passes (11 of 11) | runs/024, 026 |
| Ingest, sustained workload | at least 4,000 lanes per 1,000 cycles | 3,986.5, open (set by the write-back rate at about 16 lanes a job) | the same RTL | bench `workload`; runs/022, 024 |
| Ingest, full-wave swap workload | at least 4,000 lanes per 1,000 cycles | 3,202.1, open (3,950.6 with swaps off in the same run; slot turnover after swaps) | the same RTL | bench `swap_ingest`; runs/022, 024 |
| Decisions | at least 1,000 per 1,000 cycles | 1,000 in the sustained workload (bench `workload`) | the same RTL | bench `workload` |
| Write-back burst | at least 8,000 lanes per 1,000 cycles | 8,000 | the same RTL | bench `workload` |
| Decision latency | at most 10 cycles | 8 without contention, 9 for a commit in cycle 7 of the slot's own decision, 10 after a return (bench `latency` reports its worst case, 9) | the same RTL | bench `latency`, `reconv` |
| Two waves at one pc that can swap | swap within the specification's bound | 33 cycles (bound), at most 9 seen over 32 arrival gaps | the same RTL | bench `swap_bound` |
| SLVT share | at most 35% (25% at 1.15 GHz) | 18.7% of cells | 18.9% | runs/024 (own check after each round) |
| Outline | about 1.6:1 from 60% utilization, frozen at RTL freeze | 259.20 x 162.00 um core, die 43,828.6 um2 (limit 43,829), 61.7% at floorplan, 69.9% routed | frozen; frozen check passes | runs/024 |
| Port registers | within 5% of the period of the mean insertion | 20.2 ps (SS) from the mean against 43.5 ps, clock skew 29.5 ps against 60 ps (clocks check, 16 of 16); own clock check 18.9 ps | frozen clock tree; 20.2 ps from the mean against 41.7 ps, skew 29.5 ps (clocks check, 16 of 16) | runs/024, 026 |
| M7 reservation | a third of the tracks (1,373 of 4,118) | 1,392 tracks (33.8%) in 24 stripes, no signal shape inside | frozen | runs/023, 024 (own check) |
| Static IR drop | at most 3% per rail | 2.23% VDD, 2.16% VSS (ir check passes, 2 of 2) | 2.29% VDD, 2.22% VSS (ir check passes, 2 of 2) | runs/024, 026 |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits, a buffer at each switching port | pass (electrical 13 of 13) | pass (13 of 13) | runs/024, 026 |
| Router DRC | none | 0 markers in the router; sign-off's routing check passes (6 of 6) | 0 markers after each round; routing check passes (6 of 6) | runs/024, 026 |
| Kit DRC | no class beyond a stock block's | drc passes (3 of 3) on 92 of the die's 459 windows; 76,119 markers lie in 13 rules that stock blocks break too | drc passes (3 of 3), 76,114 such markers | runs/026 |
| LVS | clean | passes (7 of 7) | passes (7 of 7) | runs/026 |
| Constraint audit (sdc, exceptions, constrained, clocks) | pass | sdc 23 of 23, exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16 | sdc 23 of 23, exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16 | runs/026 |
| Equivalence | final netlist equal to the RTL | equiv passes (6 of 6) and own check; the rtl check cannot read the RTL (listed, see below), and passes 7 of 7 with `runs/026-parked-entries.patch` | equiv passes (6 of 6) and own check for both rounds; rtl check as for 1.15 GHz | runs/024, 026 |
| Frozen items | ports, pins, outline, logic, clock tree, macros | n/a | pass (sign-off, 6 of 6) | runs/024, 026 |
| Gate simulation | every run on both netlists | failed on `hazards` from seed 2 (22 of 24) on a bench assumption, run 026; 24 of 24 with the mended bench (commit 3349f6c, `--only gatesim`) | failed on the same run (22 of 24); 24 of 24 with the mended bench (commit 3349f6c, `--only gatesim`) | runs/026 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 (run 026, and commit 3349f6c) | the same RTL and bench (26 of 30, 17 of 20 in run 026) | runs/026 |
| Coverage | 90% of lines and branches | 99.6% of lines, 97.8% of branches (run 026, and commit 3349f6c) | the same | runs/026 |

The bench figures come from the whole run of run 026 and equal those of
run 024's. The sustained workload's jobs carry about 16 lanes and every job costs
four write-back beats, so the write-back is busy in 95% of cycles and the
traversal model runs dry behind it. Run 022 tried three design changes
against it: the parking store (in the RTL, 3,986.5), a job queue of 16
(3,873 to 3,924) and skipping the write-back beats without lanes (3,995.1
to 4,000.0 over four seeds, kept as a patch because it changes the
interface's four-beat rule and the bench's burst measure). In the full-wave
swap workload the store keeps `seq_ready` up in most cycles, but after a
swap the picked slot's next query waits for its partner's proceed, and the
partner waits for the stragglers of both waves, so slots turn over more
slowly than without swaps (run 022).

The 1.2 GHz database is round 2 of the ECO on run 024's database and is
not signed off. The rounds are read by the ECO's own timer, at the start on
the sign-off command's parasitics and after the round on its own
extraction (`doc/eco.rst`, runs/024).

| Round | Setup WNS (SS), start / after | Setup TNS, start / after | Hold WNS (FF / SS) | Cells changed | SLVT |
|---|---|---|---|---|---|
| 0, the 1.15 GHz database at 833.3 ps | -24.8 ps | -464.5 ps | +0.6 / +6.9 ps | 0 | 18.7% |
| 1 | -24.8 / -25.5 ps | -464.5 / -436.0 ps | +1.7 / +7.4 ps | 189 (177 Vt swaps, 12 resizes, 5 moves) | 18.8% |
| 2 | -20.4 / -24.8 ps | -120.9 / -253.1 ps | +1.7 / +7.4 ps | 133 (131 Vt swaps, 2 resizes, 1 move) | 18.9% |

The worst ends are the enables of the slots' clock gates behind the swap
decision, which sit 101 ps early in the frozen clock tree. Run 025 keeps a
flow change for the next layout that times those enables at the ECO's
period, which moves the ECO's limit to the matcher's partner registers at
about -17 ps.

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
at commit e0a3356, from which run 024 laid the block out. Synthesis now
gives 93,627 cells (21,245 flops), and the frozen outline holds them at
61.7% at the floorplan. An RTL change after this freeze needs a reason from
a report, a review or a failing test, recorded in `runs/`.

## Open items

- The ingest figure of the sustained workload, 3,986.5 against 4,000, set
  by the write-back rate at the workload's job size (runs/013, 022). Of the
  three design changes in run 022, only skipping the write-back beats
  without lanes reaches 4,000 (3,995.1 to 4,000.0 over four seeds), and it
  changes the interface's four-beat rule and the bench's burst measure, so
  it is kept as a patch. The goal stays in `signoff/pending` for both
  configurations.
- The ingest figure of the full-wave swap workload (bench `swap_ingest`),
  3,202.1 against 4,000 and against 3,950.6 with swaps off in the same run.
  The parking store removed most of the port blocking, and the rest of the
  loss is the slower slot turnover after swaps (run 022). The bench run
  prints the figure and sign-off's goal on it fails, listed in
  `signoff/pending` for both configurations.
- The 1.2 GHz ECO ends at -24.8 ps after round 2 (sign-off command: -19.6 ps on 18 of 44,383 ends, TNS -78.9 ps, slack 35 of 36; hold +0.7 ps). The worst ends
  are the slots' clock-gate enables behind the swap decision, which sit
  early in the frozen clock tree (`doc/eco.rst`, runs/025). A third round
  was not made, since the repair finds no change on those ends that
  survives routing, and run 025's flow change is for the next layout. The
  miss stays in `signoff/pending`.
- The rtl check cannot read the RTL (run 026). The four parking-store
  entries of `wm_arrival` are one unpacked array whose entries are written
  under four gated clocks, which its reader takes for one memory that it
  cannot map, and its second reader stops at the first assertion. With one
  register per generate block (`runs/026-parked-entries.patch`) it passes 7
  of 7 against run 024's final netlist. The patch waits for the next layout,
  since `make` rebuilds the layout from the committed RTL. The item is
  listed in `signoff/pending` for both configurations, and the equiv check
  and the project's own equivalence job pass.
- Gate simulation has no whole-run verdict with the mended bench. Run
  026's whole runs failed it on the bench's `swap_and_proceed`, which
  expected one of two waves to be picked first where the order of the
  results decides; the bench of commit 3349f6c accepts either, and `--only
  gatesim` on it passes 24 of 24 for each configuration.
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
- With the patch, the rtl check rests 182 of 66,189 compare points on random cycles rather than a proof (run 026). The project's own equivalence job proves the final netlist of each database equal to the RTL by proof alone, with `scan_en` held at 0, the scan outputs left out and the 21 macros compared at their pins (run 024, both rounds of the ECO too).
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
