Scan outputs, SRAM pin stubs and the whole sign-off run
=======================================================

Run 010 is the flow of commit 385794a from synthesis to the hand-off views,
with the repair stage running the layout tool's own routed repair. It adds
three fixes to run 009.

Scan outputs held low. The four-state check on the final netlist failed in
run 009: each ``scan_out`` is the end flop of its chain, which has no
reset, so all 16 were unknown after reset. An AND gate with ``scan_en`` now
drives each scan output, so the outputs stay low in functional mode, as the
RTL's tie does, and pass the chain's end in shift mode. The chain tracer and
the floorplan check follow the chains through these gates.

Stubs on unread SRAM outputs. Read-data bits that no logic reads (32 of each
reconvergence entry, 16 of each map word) are nets of one pin. Their M4 pin
squares, 24 nm wide, break the deck's M4 minimum width (M4.W.5) on their
own. The route stage now gives each of the 128 pins an M4 stub of the pin's
height before routing. The first try reached 24 nm out and the router
marked all 128 as under the M4 minimum area (0.002 um2); the stubs now
reach 72 nm.

Slew with scan_en free. The route stage frees ``scan_en`` for its two slew
repairs, so the scan-enable tree gets the repair that run 009 lacked.

Flow results
------------

=================================  ==============  ==============
Slow corner unless named           Run 009         Run 010
=================================  ==============  ==============
Setup WNS, placement               +45.5 ps        n/a
Setup WNS, clock tree              +30.1 ps        +4.7 ps
Setup WNS, global route repaired   -55.8 ps        -14.6 ps
Setup WNS, detailed route          -47.7 ps        -2.9 ps
Setup WNS, route stage repaired    -20.5 ps        +6.6 ps
Setup WNS, repair stage            -14.4 ps        +6.6 ps
Setup WNS, final with fill         -14.6 ps        +6.4 ps
Hold WNS, final, fast corner       +2.3 ps         +2.9 ps
Hold WNS, final, slow corner       +11.8 ps        +15.7 ps
Cells (no fill or taps)            121,051         120,668
SLVT share                         20.8 %          19.4 %
=================================  ==============  ==============

The two runs differ by the 16 scan-output gates and the stubs, and the
matcher's paths came out 20 ps apart at every stage from the clock tree on.
We read this as the spread of placement on a block with no margin at
1.15 GHz, not as the effect of either change.

Own checks on run 010: floorplan and scan (16 chains, 19,890 flops), clock
(clk insertion 260.3 to 309.1 ps at the slow corner, port registers within
27.1 ps of the mean, axi_clk 1.0 ps from the core's mean), Vt (19.4 %
SLVT), M7 (no signal shape in the 24 stripes), routed database (123,458
signal nets routed, 469,274 supply pins, 21 macros, no router marker), slack
(all four figures positive), scan flush (3,294 bits through 16 chains),
four-state check on the RTL and the final netlist (26 outputs, none
unknown), and equivalence of the final netlist with the RTL (EQUIVALENT).

Sign-off
--------

The whole sign-off run (``signoff run signoff/ararat_wm.toml -j 6 -D
flow=build/flow010``) stopped after about 70 minutes, when the machine ran out of
memory with other jobs beside it and the command was killed. The checks that
had reported by then::

   PASS  lock, design, size, placement, structure, grid, crossings
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   12 of 15 items passed
           fail pending/slew/func/SS: nothing fails under the pending row
           fail pending/slew/shift/SS: nothing fails under the pending row
           fail port_buffers: 17 ports meet logic with no buffer or pad between:
                scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 12 more
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners, bench, macros, coverage, rtl, power

So the scan-enable slew repair worked, and setup and hold pass in both
modes at both corners. The port buffering of the placement passes over
ports that are constant in functional mode: the 16 scan outputs, now driven
by their gates, and ``scan_en``. Run 011 gives them buffers of their own.
The checks drc, ir, mutants, gatesim, clocks, sdc, constrained, exceptions,
routing and goals did not report on run 010.
