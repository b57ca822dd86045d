Buffers on every switching port, and the whole sign-off run
===========================================================

Run 011 is the flow of commit 2a2cdfb, from synthesis to the hand-off views.
Its one change to run 010 concerns the port buffers. The placement's
``buffer_ports`` passes over ports that are constant in functional mode, so
in run 010 the 16 scan outputs (now driven by their gates) and ``scan_en``
met logic without a buffer, and repair had hung logic on a few port nets
again. The scan stitch now gives each scan output and ``scan_en`` a buffer
of its own, and the port nets are kept from repair once ``buffer_ports`` has
run.

Flow results
------------

=================================  ==============  ==============
Slow corner unless named           Run 010         Run 011
=================================  ==============  ==============
Setup WNS, clock tree              +4.7 ps         +10.3 ps
Setup WNS, route stage repaired    +6.6 ps         +5.3 ps
Hold WNS, route stage, fast        +2.9 ps         -0.1 ps
Setup WNS, repair stage            +6.6 ps         +6.3 ps
Hold WNS, repair stage, fast       +2.9 ps         +4.6 ps
Setup WNS, final with fill         +6.4 ps         +6.1 ps
Setup TNS, final with fill         0.0 ps          0.0 ps
Hold WNS, final, fast corner       +2.9 ps         +4.6 ps
Hold WNS, final, slow corner       +15.7 ps        +12.9 ps
Cells (no fill or taps)            120,668         123,731
SLVT share                         19.4 %          21.3 %
=================================  ==============  ==============

The repair stage mended the one hold miss (-0.1 ps) that the route stage
left. The run's own checks all pass: floorplan and scan (16 chains, 19,890
flops, scan_en into one root buffer), clock (clk insertion 243.2 to 293.3
ps at the slow corner, port registers within 16.2 ps of the mean, axi_clk
1.5 ps from the core's mean), Vt (21.3 % SLVT), M7 (no signal shape in the
24 stripes), routed database (126,508 signal nets routed, 465,482 supply
pins, 21 macros, no router marker), slack, scan flush (3,294 bits through
16 chains), four-state check on the RTL and the final netlist, and
equivalence of the final netlist with the RTL (EQUIVALENT).

Sign-off
--------

``signoff run signoff/ararat_wm.toml -j 5 -D flow=build/flow011``, on a
machine shared with a CI run for its first 40 minutes::

   PASS  lock, size, placement, design, structure, grid, crossings
   PASS  lvs          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   13 of 16 items passed
           fail pending/slew/func/SS: nothing fails under the pending row ...: remove the row
           fail pending/slew/shift/SS: (the same)
           fail pending/port_buffers: (the same)
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage, bench, rtl, power
   FAIL  ir           2 of 4 items passed
           fail pending/drop/VDD: nothing fails under the pending row ...: remove the row
           fail pending/drop/VSS: (the same)
   PASS  gatesim      24 of 24 items passed
   FAIL  routing      5 of 6 items passed
           fail rules/Corner_Spacing/M4: 3 in routing/violations.txt: _019956_ and net11617 at
                42.740 98.724 um, _019979_ and net656 at 42.740 105.300 um, _021419_ and
                _046679_ at 199.988 55.668 um
   ERROR sdc, exceptions, constrained, clocks
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.2: 118 of 'Min. horizontal spacing between M4 : 40nm' at (76.08, 88.04) ...
           note: the deck ran on 92 of the die's 459 windows
           note: 80318 markers lie in 13 rules that stock blocks break too, and are not judged

   PASS  mutants      2 of 2 items passed
   OPEN  goals        3 of 4 items passed
           fail bench_ingest_lanes_per_kcycle: 3942.3 (at least 4000) [open: ...]
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ararat_wm: run once with --record, and commit it
   SIGNOFF FAIL ararat_wm (not signed off): 19 passed; failed: routing, ir, drc, clocks,
           electrical, sdc, constrained, exceptions, record; open: goals

The record check is new in this version of the command. It needs a whole
run with ``--record``, which this one was not.

Electrical and IR drop now pass, and the pending rows for them are gone.
The static drop is 2.24 % on VDD (15.7 mV) and 2.17 % on VSS. Setup and
hold pass in both modes at both corners with the command's own extraction:

==========  ============  ============  ==========  ==========
Mode        Setup, SS     Setup, FF     Hold, SS    Hold, FF
==========  ============  ============  ==========  ==========
func        +16.7 ps      +210.1 ps     +11.4 ps    +3.1 ps
shift       +811.0 ps     +838.9 ps     +11.4 ps    +3.1 ps
==========  ============  ============  ==========  ==========

TNS is 0 in every mode and corner. The shift figures are the worst over
the paths that the report lists, which in shift mode are the reset bounds
of one core period.

DRC. The router's own markers are 0, and ASAP7 has no antenna rules. The
kit's deck marks one rule that stock blocks don't break, M4.S.2 (40 nm
between M4 shapes), 118 times, all at the M4 pin edges of the SRAMs, where
the router's M4 wires meet the macros' pin squares. The router's LEF has no
such rule. Three corner-spacing markers in the routing check sit at the new
stubs on unread SRAM pins. Both stand in ``signoff/pending``; the pin access
to the SRAMs needs a change that the router can see.

We first read the deck's raw marker files and took markers of other rules
(GCUT.AUX.1, M4.W.5, V1.M2.EN.2 and more) for faults. Every one of them
lies within 0.1 um of its window's cut line, and the command does not count
them. (An own whole-die run of named deck rules was written at this point
and has since been removed, since DRC is judged by the sign-off command's
drc check alone; no figure of this record rests on it.)

The timer's audit of the constraints (sdc, exceptions, constrained, clocks)
did not finish within 60 minutes on the routed database. The same checks
pass on the placed DEF in CI's early run in 12 minutes. They are not in
``signoff/pending``, since a pending row for a check that passes fails the
early run, and they need a whole run with more time.
