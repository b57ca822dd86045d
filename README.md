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

![Placed Ararat-WM, run 005](runs/ararat_wm_place.png)

The block is **not signed off yet**. The RTL, testbench, constraints and flow
are complete through placement. The clock tree, routing, GDS and the whole
sign-off run are the next work.

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty. Placement figures use ideal clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, 1.15 GHz | no negative slack after routing | placed setup WNS +42.9 ps, TNS 0 | runs/005, placed |
| Core clock, 1.2 GHz after ECO | no negative slack | not started | |
| Hold (FF corner too) | no negative slack | not run (no clock tree yet) | |
| Cells | about 80,000 | 88,784 at `WAVE_SLOTS` = 33 (+10.7%) | runs/005, synthesis |
| SRAM macros | 21 | 21 (16 + 3 + 2) | runs/005 |
| Ingest | at least 4,000 lanes per 1,000 cycles | 3,942.3 | bench `workload`, sign-off bench check |
| Decisions | at least 1,000 per 1,000 cycles | 1,000 | bench `workload` |
| Write-back burst | at least 8,000 lanes per 1,000 cycles | 8,000 | bench `workload` |
| Decision latency | at most 10 cycles | 9 (10 after a return) | bench `latency`, `reconv` |
| SLVT share | at most 35% (25% at 1.15 GHz) | 20.8% of placed cells | runs/005 |
| Outline | about 1.6:1 from 60% utilization | 259.20 x 162.00 um core, 60.1% at floorplan, 62.9% placed | runs/005 |
| M7 reservation | a third of the tracks | 24 stripes of 3.584 um every 10.752 um | runs/005 |
| Static IR drop | at most 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

The bench figures come from `signoff run signoff/ararat_wm.toml --only
lock,design,bench` on commit 396980f. The ingest figure falls short because
the workload's groups carry about 16 lanes on average, and every proceed
costs a whole four-beat write-back job, so the write-back bus is busy in
about 95% of cycles and slots wait for their jobs. It is listed in
`signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ararat_wm` |
| `tb/` | self-checking testbench, reference model, own SRAM models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout scripts by stage (OpenROAD commands) |
| `tools/` | everything that names the team's EDA tools: the make include, the synthesis script, the equivalence job, versions |
| `scripts/` | own checks: cell count, floorplan and scan targets |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks, the flow at
full size through placement, the early sign-off run on the placed DEF, the
equivalence check of the placed netlist against the RTL, and the floorplan
check. `make report` builds the flow through placement alone, and
`make picture` refreshes the picture above. `build/` may be a link to a
folder outside the checkout.

The project needs the installed sign-off command `signoff`, which is the
only judge of sign-off: only SIGNOFF PASS is signed off. The design tools and
their versions are listed in `tools/README.rst`. The tools run on ASAP7 as
installed under `$FLOW_HOME/platforms/asap7`, and nothing of the kit is
copied into the repository.

## Open items

- Clock tree, hold repair, routing, GDS, hand-off views and a whole sign-off
  run in both modes.
- RTL freeze and the frozen outline.
- Mutant score of the bench (see `signoff/pending`).
- The ingest figure of the sustained workload (3,942.3 against 4,000).
- The 1.2 GHz timing ECO.
