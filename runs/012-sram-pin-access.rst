SRAM pin access: M4 spacing at the pins and corners at the stubs
===============================================================

Run 012 is the flow of the commit that carries this record, from synthesis to
the hand-off views, in ``build/flow012``. It takes on the two layout classes
that run 011's whole sign-off run failed: the kit deck's rule M4.S.2 at the
SRAMs' pin edges and three corner-spacing markers in the routing check at the
stubs on unread SRAM pins.

M4.S.2 at the SRAM pins
-----------------------

Run 011's drc check reported::

   fail rule/M4.S.2: 118 of 'Min. horizontal spacing between M4 : 40nm' at
   (76.08, 88.04) in ararat_wm, (76.06, 88.04) in ararat_wm, (76.08, 86.89)
   in ararat_wm and 115 more; stock blocks have none

Every marker is an edge pair 24 nm tall at one pin, for example x = 42.592
and 42.616 um at y = 98.400 um on the east edge of the first reconvergence
stack. Reading the final GDS at that place showed that the router's wire is
not one of the two shapes. The pair is the end of the SRAM's own VSS stripe
(25.968 to 42.592 um) and its signal pin square (42.616 to 42.640 um), 24 nm
apart on the same track. Both come from the kit's LEF view, which is also the
SRAM's layout in our GDS, since the kit has no GDS for its fakeram macros. In
that view each supply stripe starts at x = 0.048 um and each signal pin
covers x = 0 to 0.024 um, and every fourth pin lies on a stripe's track: 67
pins of each fakeram_256x128 and 34 of each fakeram7_128x64. The technology
LEF has no rule that the gap breaks, so neither the router nor the GDS merge
sees a fault. The 118 markers cover only the stripe-track pins that fell in
the sampled windows (9, 8, 27 and 15 pins on four macro edges); the others
are the same geometry.

The fix gives the layout a view in which the rule holds.
``flow/macro_views.py`` copies the two SRAM LEFs from the kit into the run's
folder (``build/flow012/macros``) and ends each supply stripe that shares a
track with a signal pin 40 nm from that pin (0.064 instead of 0.048 um):
67 rectangles of fakeram_256x128 and 34 of fakeram7_128x64. Size, pins,
obstructions and the stripes' inner parts, where the M5 straps' vias land,
are unchanged. Every stage, the GDS merge and the sign-off configuration
(``[[macro]] lef``) read the copies, which are never committed.

Corner spacing at the stubs
---------------------------

Run 011's routing check reported::

   fail rules/Corner_Spacing/M4: 3 in .../routing/violations.txt: _019956_ and
   net11617 at 42.740 98.724 um, _019979_ and net656 at 42.740 105.300 um,
   _021419_ and _046679_ at 199.988 55.668 um

The first of these is the stub of ``rd_out[65]`` of the first stack, a
special wire from 42.616 to 42.712 um, and the M4 enclosure of a via of
net11617 on the next track up, which starts at 42.757 um. The router keeps
its wires clear of a special wire's sides but did not hold the LEF's
CORNERSPACING to its tip. The route stage now puts a blockage of one track
(24 nm) on each neighbouring track beside every stub tip, from 24 nm inside
the tip to 48 nm beyond it, while the detailed router runs, and removes it
afterwards. Router wires then end at least 72 nm beyond the tip, and the
blockage meets the stub side by side, not corner to corner.

A first try placed the 256 blockages before global routing. The global
router took each one as a whole track lost in its gcell, and setup at global
route fell from -70.4 to -102.2 ps, and to -218.5 ps after repair, so the
stage stopped at its gate. The blockages now stand only during detailed
routing.

Flow results
------------

Placement and clock trees came out identical to run 011's (the same figures
to 0.1 ps), since nothing before routing changed but the supply stripes'
ends inside the SRAMs.

=================================  ==============  ==============
Slow corner unless named           Run 011         Run 012
=================================  ==============  ==============
Setup WNS, global route repaired   -7.2 ps         -7.2 ps
Setup WNS, route stage repaired    +5.3 ps         +5.0 ps
Hold WNS, route stage, fast        -0.1 ps         +4.5 ps
Setup WNS, repair stage            +6.3 ps         +5.7 ps
Setup WNS, final with fill         +6.1 ps         +5.6 ps
Setup TNS, final with fill         0.0 ps          0.0 ps
Hold WNS, final, fast corner       +4.6 ps         +4.6 ps
Hold WNS, final, slow corner       +12.9 ps        +13.1 ps
Cells (no fill or taps)            123,731         123,749
SLVT share                         21.3 %          21.3 %
Router markers                     0               0
=================================  ==============  ==============

Sign-off
--------

``signoff run signoff/ararat_wm.toml -j 4 --only drc,routing,macros,lvs
-D flow=build/flow012``::

   PASS  lvs          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   FAIL  routing      6 of 7 items passed
           fail pending/rules/Corner_Spacing/M4: nothing fails under the
           pending row ararat_wm:routing:rules/Corner_Spacing/M4: remove the row

The routing check finds no marker, so its pending row goes. ``macros`` and
``lvs`` pass on the copied views. The drc check of the same run, on the same
92 windows as run 011's (the default draw)::

   FAIL  drc          3 of 4 items passed, 3895 s
           fail pending/rule/M4.S.2: nothing fails under the pending row
           ararat_wm:drc:rule/M4.S.2: remove the row
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 80331 markers lie in 13 rules that stock blocks break too,
           and are not judged

The windows that held all 118 markers of run 011 now hold none, and no
judged rule fails, so the pending row goes too. The sampled stock-class
count is 80,331 against 80,318. A second draw of 92 windows
(``--only drc --seed 2``) also passes::

   PASS  drc          3 of 3 items passed, 2673 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 81959 markers lie in 14 rules that stock blocks break too,
           and are not judged

The check samples windows, so the die-wide count is not measured; the fix
is the same at every one of the 3,285 SRAM pin squares, since it changes
the views and not the routing.

``--only slack,electrical`` on the same database::

   PASS  electrical   13 of 13 items passed, 2200 s
   PASS  slack        36 of 36 items passed, 2204 s
   figures: period_ns=0.8695 setup_slack_ns=0.015503 hold_slack_ns=0.003969

Setup is +15.5 ps at the slow corner and hold +4.0 ps at the fast one (run
011: +16.7 and +3.1 ps), so sign-off's hold stays positive with the flow's
+4.6 ps.

``--only size,placement`` on the same database: 123,749 placed cells,
17,838.7 um2 of cells, 68.5 % utilization, die 43,828.6 um2.

CI (``.ci/run`` from a clean clone of this commit, with an empty HOME)
passed in 35.8 minutes, and its final DEF is byte-identical to run 012's.
