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

The block is **not signed off yet**. The RTL is frozen, and the flow runs
from it through routing, repair, fill, GDS and the hand-off views, the same
result every time at four threads (CI from a clean checkout rebuilt run 012
to the same DEF). Run 012 is the database of record at 1.15 GHz. The
sign-off checks run on it so far (slack, electrical, drc, routing, lvs,
macros, size and placement) pass. Run 011, which differs from it only at the SRAM pins,
passed every other check of its whole run apart from the record check
(no recorded run yet), and the constraint audit, which had timed out in
that run, passes on it when given its time: 3 h 12 min on one thread
(runs/016). The ingest goal stays open, since the write-back rate
sets it (runs/013). Run 012's whole sign-off run with `--record` is still to
be made, and the audit makes it a run of about four and a half hours. The
1.2 GHz ECO has run on run 012 in two rounds, as a trial, and ends 3.7 ps
short on 14 paths of the matcher (runs/015).

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, and hold also at the fast corner. Sign-off
figures of run 011 come from its whole run; run 012 differs from it only in
the SRAM views' supply stripes and in the routing beside the stubs on unread
SRAM pins, and its figures come from `signoff run --only` on it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, 1.15 GHz | no negative slack after routing | sign-off slack passes 36 of 36 on run 012 (setup WNS +15.5 ps at SS, hold WNS +4.0 ps at FF; run 011: +16.7 and +3.1); the flow's own figures are +5.6 ps and +4.6 ps | runs/012 |
| Core clock, 1.2 GHz after ECO | no negative slack | not met: two rounds on run 012 take setup WNS from -26.1 to -3.7 ps and TNS from -724.9 to -18.4 ps (SS, on sign-off's parasitics), hold +3.9 ps (FF); sign-off's slack check agrees (-3.7 ps, 14 of 41,654 ends); 605 cells changed (0.49%), SLVT 21.7%; both rounds equivalent to the RTL | runs/015 |
| Cells | about 80,000 | 88,784 synthesized at `WAVE_SLOTS` = 33 (+10.7%), 123,749 after layout without fill and taps | runs/005, runs/012 |
| SRAM macros | 21 | 21 (16 + 3 + 2) | runs/005 |
| Ingest | at least 4,000 lanes per 1,000 cycles | 3,942.3 (open, set by the write-back rate at the workload's 16.55 lanes a job) | bench `workload`, runs/013 |
| Decisions | at least 1,000 per 1,000 cycles | 1,000 | bench `workload` |
| Write-back burst | at least 8,000 lanes per 1,000 cycles | 8,000 | bench `workload` |
| Decision latency | at most 10 cycles | 9 (10 after a return) | bench `latency`, `reconv` |
| SLVT share | at most 35% (25% at 1.15 GHz) | 21.3% of cells | runs/012 |
| Outline | about 1.6:1 from 60% utilization, frozen at RTL freeze | 259.20 x 162.00 um core, die 43,828.6 um2 (limit 43,829), 60.1% at floorplan, 68.5% routed | runs/012 |
| Port registers | within 5% of the period of the mean insertion | 16.8 ps (SS) from the mean | runs/012 |
| M7 reservation | a third of the tracks | 24 stripes, no signal shape inside | runs/012 |
| Static IR drop | at most 3% per rail | 2.24% VDD, 2.17% VSS | runs/011 |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits, a buffer at each switching port | pass | runs/012 |
| Router DRC | none | 0 markers in the router and in sign-off's routing check | runs/012 |
| Kit DRC | no class beyond a stock block's | passes on the sampled windows (M4.S.2 at the SRAM pins cleared) | runs/012 |
| LVS | clean | passes | runs/012 |
| Constraint audit (sdc, exceptions, constrained, clocks) | pass | passes on the routed database of run 011 (3 h 32 min) | runs/016 |
| Equivalence | final netlist equal to the RTL | passes (sign-off and own check) | runs/011, CI on run 012 |
| Gate simulation | every run on both netlists | passes (24 of 24) | runs/011 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | CI |
| Coverage | 90% of lines and branches | passes | runs/011, CI |

The bench figures come from `signoff run signoff/ararat_wm.toml --only
lock,design,bench` on commit 8d7043f and are unchanged in CI since. The
ingest figure falls short because the workload's jobs carry 16.55 lanes on
average and every job costs four write-back beats, so the write-back caps
the block at 4,137 lanes per 1,000 cycles and would have to be busy in
96.7% of cycles for 4,000; it was busy in 95.3%. `trv_ready` never fell in
the workload run (runs/013, `make ingest-profile`).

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
Vt and M7 checks. `make signoff` does all of that and then runs the whole
sign-off with `--record`, which writes `runs/signoff.csv`; commit that file
after a whole run. `build/` may be a link to a folder outside the checkout.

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

The RTL is frozen at commit 89325b9; `rtl/` and `design.json` have not
changed since. At `WAVE_SLOTS` = 33 synthesis gives 88,784 cells (19,890
flops) and 14,516.3 um2 of cells with scan flops, beside 10,714.2 um2 of
macros. At 60% and 1.6:1 that sets the core at 259.20 x 162.00 um (60.1%)
and the die at 263.52 x 166.32 um, which the flow now takes from
`frozen_core_um` (`flow/config.tcl`). An RTL change after freeze needs a
reason from a report, a review or a failing test, recorded in `runs/`.

## Open items

- The whole sign-off run of the 1.15 GHz database with `--record`. The
  constraint audit (sdc, exceptions, constrained, clocks) walks each of
  1,145 ports twice on one thread and took 3 h 12 min on run 011's routed
  database (runs/016), so `patience = 6` gives it six hours. With the flow
  in front, `make signoff` from a clean checkout needs about four and a half
  hours of a quiet machine. Until it has run, `signoff/pending` lists the
  record check.
- The ingest figure of the sustained workload (3,942.3 against 4,000), set
  by the write-back rate at the workload's job size (runs/013). It stays in
  `signoff/pending`.
- The 1.2 GHz ECO. Two rounds on run 012 leave -3.7 ps on 13 paths from
  the matcher's `partner[0]` register into the other partner registers,
  through 26 levels of SLVT logic, and one from a hit-bank record into a
  back-off register. The repair finds no size or buffer that gains, and
  what would close them (a shorter partner selection, or a later clock at
  those registers) is frozen. The rounds are a trial until the start has
  its whole sign-off run, and neither round has had one. `make eco-views`
  writes the ECO database's views, which are not checked further yet. The
  integration notes for both steppings and release 1.0 are not done.
- Mutants 23 and 24 touch write-back queue position 7, which the job-room
  rule never fills, and mutant 11 only delays a map update, for which the
  specification gives no cycle count. The bench's earlier partner-tie cases
  never formed a real tie. A true tie is now tested in `swap`.
- The bench's traversal model shuffles its results with the simulator's own
  random generator, so the workload figure depends on the simulator seed as
  well as on `+seed` (3,942.3 with sign-off's `+verilator+seed+1`, 3,893.9
  without it, runs/013).
- The equivalence check treats an X of the reference (multiplexer defaults
  in register enables) as free.
- The drc check samples 92 of the die's 459 windows; the die-wide count of
  the judged rules is not measured.
