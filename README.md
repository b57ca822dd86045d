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

![Routed Ararat-WM, run 011](runs/ararat_wm_routed.png)

The block is **not signed off yet**. The RTL is frozen, and the flow runs
from it through routing, repair, fill, GDS and the hand-off views, the same
result every time at four threads (CI from a clean checkout rebuilt runs
010 and 011 to the same DEF). The routed database of run 011 meets setup
and hold at 1.15 GHz in both modes at the slow and fast corners, and its
static IR drop is under 3%. What its whole sign-off run still fails is
listed under open items below and in `signoff/pending` (runs/011).

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, and hold also at the fast corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, 1.15 GHz | no negative slack after routing | sign-off slack passes 36 of 36 (setup and hold, func and shift, SS and FF): setup WNS +16.7 ps (SS), hold WNS +3.1 ps (FF); the flow's own figures are +6.1 ps and +4.6 ps | runs/011 |
| Core clock, 1.2 GHz after ECO | no negative slack | not started | |
| Cells | about 80,000 | 88,784 synthesized at `WAVE_SLOTS` = 33 (+10.7%), 123,731 after layout without fill and taps | runs/005, runs/011 |
| SRAM macros | 21 | 21 (16 + 3 + 2) | runs/005 |
| Ingest | at least 4,000 lanes per 1,000 cycles | 3,942.3 (open) | bench `workload` |
| Decisions | at least 1,000 per 1,000 cycles | 1,000 | bench `workload` |
| Write-back burst | at least 8,000 lanes per 1,000 cycles | 8,000 | bench `workload` |
| Decision latency | at most 10 cycles | 9 (10 after a return) | bench `latency`, `reconv` |
| SLVT share | at most 35% (25% at 1.15 GHz) | 21.3% of cells | runs/011 |
| Outline | about 1.6:1 from 60% utilization, frozen at RTL freeze | 259.20 x 162.00 um core, 60.1% at floorplan, 68.5% routed | runs/005, runs/011 |
| Port registers | within 5% of the period of the mean insertion | 16.2 ps (SS), 14.5 ps (FF) from the mean | runs/011 |
| M7 reservation | a third of the tracks | 24 stripes, no signal shape inside | runs/011 |
| Static IR drop | at most 3% per rail | 2.24% VDD, 2.17% VSS | runs/011 |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits, a buffer at each switching port | pass | runs/011 |
| Router DRC | none | 0 markers in the router; 3 corner-spacing markers at SRAM pin stubs in the sign-off routing check (open) | runs/011 |
| Kit DRC | no class beyond a stock block's | M4.S.2 at the SRAM pin edges, 118 markers in 92 of 459 windows (open) | runs/011 |
| LVS | clean | passes | runs/011 |
| Equivalence | final netlist equal to the RTL | passes (sign-off and own check) | runs/011 |
| Gate simulation | every run on both netlists | passes (24 of 24) | runs/011 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | CI |
| Coverage | 90% of lines and branches | passes | runs/011, CI |

The bench figures come from `signoff run signoff/ararat_wm.toml --only
lock,design,bench` on commit 8d7043f. The ingest figure falls short because
the workload's groups carry about 16 lanes on average, and every proceed
costs a whole four-beat write-back job, so the write-back bus is busy in
about 95% of cycles and slots wait for their jobs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ararat_wm` |
| `tb/` | self-checking testbench, reference model, own SRAM models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout scripts by stage (OpenROAD commands) |
| `tools/` | everything that names the team's EDA tools: the make include, the synthesis script, the equivalence job, versions |
| `scripts/` | own checks: cell count, floorplan and scan targets, clock, Vt, M7 stripes, routed database, slack against the pending list |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture |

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
sign-off. `build/` may be a link to a folder outside the checkout.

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

- The whole sign-off run on run 011 still fails the kit DRC rule M4.S.2
  at the SRAM pin edges and three corner-spacing markers at the stubs on
  unread SRAM pins, which stand in `signoff/pending`, and so does the new
  record check, which wants a whole run with `--record`. The audit of the
  constraints (sdc, exceptions, constrained, clocks) did not finish within
  60 minutes on the routed database. It is not in `signoff/pending`,
  because the same checks pass on the placed DEF in CI's early run, where a
  pending row would then fail.
- The matcher's path from the gain registers to the partner registers has
  26 logic levels and sets the clock: run 011 meets 1.15 GHz by 6.1 ps in
  the flow and 16.7 ps in sign-off, and runs 009 to 011 came out 20 ps apart on it from
  placement noise alone. At 1.2 GHz the period is 36.2 ps shorter, so with
  run 011's sign-off slack of +16.7 ps the path would miss by about 20 ps
  before the ECO.
- The ingest figure of the sustained workload (3,942.3 against 4,000).
- Mutants 23 and 24 touch write-back queue position 7, which the job-room
  rule never fills, and mutant 11 only delays a map update, for which the
  specification gives no cycle count. The bench's earlier partner-tie cases
  never formed a real tie. A true tie is now tested in `swap`.
- The equivalence check treats an X of the reference (multiplexer defaults
  in register enables) as free.
- The 1.2 GHz timing ECO.
