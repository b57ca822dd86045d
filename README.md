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

![Floorplan view of the routed Ararat-WM, run 012: macros by group, logic shaded by unit, the reserved M7 stripes and the pins by edge](runs/ararat_wm_layout.png)

The 1.15 GHz database is closed as far as the specification allows: its
whole sign-off run with `--record` (run 019, commit 867880a) gives SIGNOFF
OPEN with 27 checks passed and only the ingest goal open (runs/013 profiles
it, runs/022 measures three design changes against it). It is therefore
**not signed off** (only SIGNOFF PASS is). `make` rebuilds both
databases from the committed files: the 1.15 GHz database of the first
stepping (the flow, about 20 minutes at four threads) and the 1.2 GHz
database of the second (two scripted ECO rounds on the first's routed
database). The ECO ends 3.7 ps short at 1.2 GHz: the whole sign-off run
of round 2 with `--record` (run 020, commit c5c684d) gives SIGNOFF OPEN
with 27 checks passed and only that slack and the same ingest goal open
(runs/015 and 018 for the slack, runs/022 for the ingest). The 1.2 GHz database
is therefore released as its best round and is **not signed off** either.
The release runs (`--release`, under which an open item fails, run 021)
give SIGNOFF FAIL on both databases, with 28 checks passed each and
nothing failed but those listed items.

## Release 1.0

Release 1.0 is the commit that adds this section (tagged `v1.0` where
the tag is carried). Its design inputs (`rtl/`, `tb/`, `constraints/`,
`flow/`, `eco/`, `scripts/`, `signoff/`, `tools/`, `Makefile`,
`design.json`) are those of commit c5c684d; the commits after it change
only documents and `runs/`. It holds both databases as the runs below
leave them:

| Database | Whole run with `--record` | Run with `--release` | Open |
|---|---|---|---|
| 1.15 GHz (first stepping) | SIGNOFF OPEN, 27 passed (run 019, 867880a) | SIGNOFF FAIL, 28 passed, only goals failed (run 021, b381ec5) | ingest 3,942.3 against 4,000 |
| 1.2 GHz (ECO round 2) | SIGNOFF OPEN, 27 passed (run 020, c5c684d) | SIGNOFF FAIL, 28 passed, only slack and goals failed (run 021, c5c684d) | setup -3.7 ps on 14 ends; ingest 3,942.3 |

Neither database is signed off. Closed: every other check of both
configurations, among them hold, electrical rules, routing, DRC on the
sampled windows, LVS, equivalence, gate simulation, power, IR drop, the
constraint audit, mutants, coverage, the ECO's frozen items and its 5%
and SLVT limits, and the record check of each release run against
`runs/signoff.csv`. Open: the two items in the table and the notes under
Open items below.

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, and hold also at the fast corner. The 1.15 GHz
database of run 012 and the one that run 017 rebuilt have the same flow
figures and ECO counts. The 1.15 GHz column quotes the whole sign-off run
019 on commit 867880a, and the 1.2 GHz column the whole sign-off run 020
of ECO round 2 on commit c5c684d, unless another run is named. Both
databases are those of run 017's clean checkout; the commits between
867880a and c5c684d change no input of the flow or the ECO.

| Target | Specification | 1.15 GHz database | 1.2 GHz database (ECO round 2) | Runs |
|---|---|---|---|---|
| Core clock | no negative slack after routing | slack passes 36 of 36 (setup +15.5 ps at SS, hold +4.0 ps at FF, estimates); the flow's own figures +5.6 and +4.6 ps | not met: setup -3.7 ps on 14 of 41,654 ends, TNS -18.7 ps (slack 35 of 36); hold +4.0 ps at FF (estimates) | runs/019, 020; 015 |
| ECO size | at most 3 rounds, 5% of cells touched | n/a | 2 rounds, 605 of 123,749 cells (0.49%): 575 resized, 30 moved; frozen check passes | runs/020; 015 |
| Cells | about 80,000 | 88,784 synthesized at `WAVE_SLOTS` = 33 (+10.7%), 123,749 after layout without fill and taps | the same count, 605 resized or moved | runs/019, 020; 005, 012 |
| SRAM macros | 21 | 21 (16 + 3 + 2), macros check passes | the same, in place; macros check passes | runs/019, 020 |
| Ingest | at least 4,000 lanes per 1,000 cycles | 3,942.3 (open, set by the write-back rate at the workload's 16.55 lanes a job) | 3,942.3, the same RTL (open) | bench `workload`, runs/019, 020, 013 |
| Decisions | at least 1,000 per 1,000 cycles | 1,000 in the sustained workload (bench `workload`) | the same RTL | bench `workload` |
| Write-back burst | at least 8,000 lanes per 1,000 cycles | 8,000 | the same RTL | bench `workload` |
| Decision latency | at most 10 cycles | 8 without contention, 10 after a return (bench `latency` reports its worst case, 9) | the same RTL | bench `latency`, `reconv` |
| SLVT share | at most 35% (25% at 1.15 GHz) | 21.3% of cells | 21.7% | runs/019 (own check); 015, 017 (own check after each round) |
| Outline | about 1.6:1 from 60% utilization, frozen at RTL freeze | 259.20 x 162.00 um core, die 43,828.6 um2 (limit 43,829), 60.1% at floorplan, 68.5% routed | frozen; frozen check passes | runs/019, 020; 012 |
| Port registers | within 5% of the period of the mean insertion | 16.8 ps (SS) from the mean; clocks check passes | 16.9 ps (SS) against 41.7 ps; clocks check passes | runs/019, 020 |
| M7 reservation | a third of the tracks (1,373 of 4,118) | not met: 24 stripes hold 1,344 tracks (32.6%), no signal shape inside; the floorplan now gives 1,392 (33.8%, specification *M7 reservation*) | frozen at 1,344 (32.6%), not met | runs/019 (own check); 012, 017 |
| Static IR drop | at most 3% per rail | 2.24% VDD, 2.17% VSS at 138.0 mW (TT) | 2.30% VDD, 2.23% VSS at 142.3 mW (TT, workload at 833.3 ps) | runs/019, 020 |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits, a buffer at each switching port | pass | pass | runs/019, 020 |
| Router DRC | none | 0 markers in the router and in sign-off's routing check | the same | runs/019, 020 |
| Kit DRC | no class beyond a stock block's | passes on the sampled windows (92 of 459) | the same | runs/019, 020 |
| LVS | clean | passes | passes | runs/019, 020 |
| Constraint audit (sdc, exceptions, constrained, clocks) | pass | passes (2 h 32 min, 84,730 timed ends, 6 exceptions on 8 ends) | passes (2 h 12 min, the same counts); the sdc check's period bar is the 1.15 GHz one, see Open items | runs/019, 020 |
| Equivalence | final netlist equal to the RTL | passes (sign-off and own check) | passes (sign-off and own check for both rounds) | runs/019, 020 |
| Frozen items | ports, pins, outline, logic, clock tree, macros | n/a | pass (sign-off, 6 of 6, and the own macro check) | runs/020; 015 |
| Gate simulation | every run on both netlists | passes (24 of 24) | passes (24 of 24) | runs/019, 020 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 on commit 3474bcb (run 019 on 867880a: 27 and 15); the five left cannot be seen at the ports | 27 of 30, 18 of 20 | runs/019, 020; `--only lock,design,bench,mutants,coverage` on 3474bcb |
| Coverage | 90% of lines and branches | 99.6% of lines, 97.8% of branches | the same | runs/019, 020, CI |

Every setup and hold figure in this README rests on the SRAM macros'
typical-only Liberty, derated by 10%, and is an estimate. Runs 019 and 020
derate the macros' delays but not their setup and hold checks (50 ps where
the specification's *Stage budget* takes 55 ps). Both modes' constraints now
derate the checks too, and shift mode times `scan_en`, which neither run did.

The bench figures come from `signoff run signoff/ararat_wm.toml --only
lock,design,bench` on commit 8d7043f, are unchanged in CI since, and runs
019 and 020 give the same. The
ingest figure falls short because the workload's jobs carry 16.55 lanes on
average and every job costs four write-back beats, so the write-back caps
the block at 4,137 lanes per 1,000 cycles and would have to be busy in
96.7% of cycles for 4,000; it was busy in 95.3%. `trv_ready` never fell in
the workload run (runs/013, `make ingest-profile`).

The 1.2 GHz database is released as the best of its rounds, round 2, and is
not signed off. Two rounds and a probe for a third (runs/015, runs/018)
found no change that the frozen design allows and that gains on the
matcher's partner paths.

| Round | Setup WNS (SS) | Setup TNS | Hold WNS (FF / SS) | Cells changed | Touched in all | SLVT |
|---|---|---|---|---|---|---|
| 0, the 1.15 GHz database at 833.3 ps | -26.1 ps | -724.9 ps | +3.9 / +11.7 ps | 0 | 0 | 21.3% |
| 1 | -5.7 ps | -56.5 ps | +3.9 / +11.7 ps | 433 | 433 (0.35%) | 21.6% |
| 2 | -3.7 ps | -18.4 ps | +3.9 / +9.9 ps | 155 | 605 (0.49%) | 21.7% |

These are read by the ECO's own timer on the sign-off command's parasitics
of each round (runs/015, rebuilt with the same counts in run 017). The whole
sign-off run of round 2 (run 020) reads the same WNS, -3.7 ps, with TNS
-18.7 ps and hold +4.0 ps at FF and +10.0 ps at SS.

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
has left that phase (`scripts/wait_memory.py`). Together they should take
about five hours, which has not been measured; `make signoff-first` and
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

The RTL was frozen at commit 89325b9 for release 1.0. After it the arrival
unit's parking register became a four-entry parking store (runs/022), which
synthesizes to 91,212 cells (20,109 flops), and the layout has not been
rebuilt from it. At the freeze, at `WAVE_SLOTS` = 33 synthesis gives 88,784 cells (19,890
flops) and 14,516.3 um2 of cells with scan flops, beside 10,714.2 um2 of
macros. At 60% and 1.6:1 that sets the core at 259.20 x 162.00 um (60.1%)
and the die at 263.52 x 166.32 um, which the flow now takes from
`frozen_core_um` (`flow/config.tcl`). An RTL change after freeze needs a
reason from a report, a review or a failing test, recorded in `runs/`.

## Open items

- The ingest figure of the sustained workload (3,942.3 against 4,000 on the
  release RTL, 3,986.5 with the parking store), set by the write-back rate
  at the workload's job size (runs/013, 022). Of the three design changes in
  run 022, only skipping the write-back beats without lanes reaches 4,000
  (3,995.1 to 4,000.0 over four seeds), and it changes the interface's
  four-beat rule and the bench's burst measure, so it is kept as a patch.
  The goal stays in `signoff/pending` for both configurations.
- The 1.2 GHz ECO leaves -3.7 ps on 13 paths from the matcher's `partner[0]`
  register into the other partner registers, through 26 levels of SLVT
  logic, and on one from a hit-bank record into a back-off register. The
  repair and the probe for a third round find no size (registers and logic,
  on sign-off's parasitics), buffer, move or wider wire that gains on the
  worst path, and what would close them (a shorter partner selection,
  or a later clock at those registers) is frozen. It stays in
  `signoff/pending`. Round 1 had no sign-off run of its own beyond slack,
  frozen and electrical (runs/015).
- The sdc check holds the ECO's SDC periods to the design's 1.15 GHz
  targets (0.8695 and 1.739 ns), not to the ECO configuration's clock
  entries: its items `target/clk` and `target/axi_clk` read "0.8333 ns (at
  most 0.8695)" and "1.6666 ns (at most 1.739)" in the whole run 020, as
  in run 017's early run. The goals on `period_ns` and
  `period_axi_clk_ns`, at most 0.8333 and 1.6666 ns, stand in and pass.
  The item passes, so it cannot be listed in `signoff/pending`.
- The sign-off command's rtl check passes with the note that 181 of its
  62,124 compare points (`u_decide.second[12]` and others) rest on 20,000
  random cycles rather than a proof, in runs 019 and 020 alike. The
  project's own equivalence job (`make equiv`, `make eco-equiv`) proves the
  final netlist of each database equal to the RTL by proof alone, with
  `scan_en` held at 0, the scan outputs left out and the 21 macros compared
  at their pins (run 020's target ran it for both rounds).
- Round 2's register swap takes the end register of each path twice and
  never its start, since OpenSTA lists a path from its end (`doc/eco.rst`).
  It costs nothing: the probe lists the registers at both ends of every
  short path, and all are SLVT already, the hit-bank path's start register
  too (runs/018, on run 017's round 2).
- The block's own static drop (2.24%, and 2.30% at 1.2 GHz) is larger than
  the 1.5% that the plan gave it, so the compute unit keeps 0.70% of the 3%
  limit
  (doc/integration.rst, Power). It assumes straps fed along their whole
  length.
- Five mutants of the sign-off draw cannot be seen at the ports, so the
  bench has no test for them. Mutants 23 and 24 touch write-back queue
  position 7, which the job-room rule never fills, because a proceed needs
  two free entries and proceeds come at most every other cycle. Both sit in
  the logic of position 7 in sign-off's mutated netlist of run 019 (the
  eighth copy of the map-wait sum, loaded under `!(7 < kept)`). Mutant 11
  only delays a map update, for which the specification gives no cycle
  count (*Ararat-WM specification*, Lane-to-home map). Mutants 97 and 103
  open a slot's clock gate in extra cycles, in which every flop of the slot
  loads the value it already holds (*Ararat-WM specification*, Modes, scan
  and clock gating).
- Two weaknesses of the bench were found by planting the same faults by
  hand at other places. Mutant 24's fault at queue position 4 or 6 would
  drop a job's own swap from `wb_home`, and no bench run catches it there,
  because no swap with a proceed enters the queue behind four or six jobs.
  Mutant 106 at level 32 of the matcher's thermometer survives too
  (planted at slot 12), and 104 at level 32 is expected to (not planted),
  because a gain of 32 needs a candidate whose whole group is ready, and
  such a slot proceeds as soon as it is picked. The
  `swap` test's gain sweep catches them at every level from 1 to 31.
- The bench's earlier partner-tie cases never formed a real tie. A true tie
  is now tested in `swap`.
- The bench's traversal model shuffles its results with the simulator's own
  random generator, so the workload figure depends on the simulator seed as
  well as on `+seed` (3,942.3 with sign-off's `+verilator+seed+1`, 3,893.9
  without it, runs/013).
- The equivalence check treats an X of the reference (multiplexer defaults
  in register enables) as free.
- The drc check samples 92 of the die's 459 windows; the die-wide count of
  the judged rules is not measured.
