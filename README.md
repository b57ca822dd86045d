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

The block is **not signed off yet**. The RTL, testbench, constraints and the
flow through routing, GDS and hand-off views are complete, and the routed
database meets setup and hold at 1.15 GHz in both modes at the slow and fast
corners. The first whole sign-off run (runs/008) still fails the static IR
drop, the slew of two pins and the port buffers, which stand in
`signoff/pending` with their causes.

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, and hold also at the fast corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, 1.15 GHz | no negative slack after routing | setup WNS +2.6 ps (slow), hold WNS +2.2 ps (fast); sign-off slack check passes in func and shift | runs/007, runs/008 |
| Core clock, 1.2 GHz after ECO | no negative slack | not started | |
| Cells | about 80,000 | 88,784 at `WAVE_SLOTS` = 33 (+10.7%) | runs/005, synthesis |
| SRAM macros | 21 | 21 (16 + 3 + 2) | runs/005 |
| Ingest | at least 4,000 lanes per 1,000 cycles | 3,942.3 (open) | bench `workload` |
| Decisions | at least 1,000 per 1,000 cycles | 1,000 | bench `workload` |
| Write-back burst | at least 8,000 lanes per 1,000 cycles | 8,000 | bench `workload` |
| Decision latency | at most 10 cycles | 9 (10 after a return) | bench `latency`, `reconv` |
| SLVT share | at most 35% (25% at 1.15 GHz) | 19.7% of cells | runs/007 |
| Outline | about 1.6:1 from 60% utilization | 259.20 x 162.00 um core, 60.1% at floorplan, 66.8% routed | runs/005, runs/007 |
| M7 reservation | a third of the tracks | 24 stripes, no signal shape inside | runs/007 |
| Static IR drop | at most 3% per rail | 6.0% VDD, 5.9% VSS (open) | runs/008 |
| Router DRC | none | 0 markers | runs/007 |
| LVS | clean | passes | runs/008 |
| Gate simulation | every run on both netlists | passes (24 of 24) | runs/008 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | CI |
| Coverage | 90% of lines and branches | passes | runs/008 |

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
| `scripts/` | own checks: cell count, floorplan and scan targets |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutants checks beside
the flow at full size through placement, then the early sign-off run on the
placed DEF, the equivalence check of the placed netlist against the RTL, the
floorplan and scan check, the scan flush through all 16 chains, and the
four-state check of the control outputs after reset on the RTL and on the
synthesized netlist. `make views` builds the whole back end (clock trees,
routing, fill, GDS, LEF, Liberty per corner, netlist, SPEF, SDC) and
`make check_backend` holds it to the clock, Vt and M7 checks. `make signoff`
does all of that and then runs the whole sign-off. `build/` may be a link to
a folder outside the checkout.

The project needs the installed sign-off command `signoff`, which is the
only judge of sign-off: only SIGNOFF PASS is signed off. The block is one
flat level, so there is no hierarchy to time flat. The design tools and their
versions are listed in `tools/README.rst`. The tools run on ASAP7 as
installed under `$FLOW_HOME/platforms/asap7`, and nothing of the kit is
copied into the repository.

## Open items

- Static IR drop (6.0% against 3%), the slew of two pins after routing and
  the port buffers, from the first whole sign-off run (runs/008).
- The rest of that run (drc, clocks and the constraint checks) had not
  reported when runs/008 was written.
- CI runs the flow through placement only; the back end is not yet in CI.
- RTL freeze and the frozen outline.
- The ingest figure of the sustained workload (3,942.3 against 4,000).
- Mutants 23 and 24 touch write-back queue position 7, which the job-room
  rule never fills, and mutant 11 only delays a map update, for which the
  specification gives no cycle count. The bench's earlier partner-tie cases
  never formed a real tie. A true tie is now tested in `swap`.
- The equivalence check treats an X of the reference (multiplexer defaults
  in register enables) as free.
- The 1.2 GHz timing ECO.
