Placed database at 33 wave slots
================================

At 48 slots synthesis gave 113,019 to 114,811 cells (run 004 and the RTL
after it), 41 to 43 % over the planned 80,000, and the sign-off command only
fits about 110,000 cells on this machine. ``WAVE_SLOTS`` is the one sizing
parameter. Trial syntheses of the RTL as it stood at 17:21 gave:

===========  ========  =========  ==========
Wave slots   Cells     Registers  Off target
===========  ========  =========  ==========
33           85,591    19,436     +6.7 %
36           89,407    n/a        +11.5 %
40           95,895    n/a        +19.6 %
===========  ========  =========  ==========

Three ``fakeram_256x128``, and so the 21 macros of the requirements, need at
least 33 slots, so 33 is the nearest legal size. The top's default is now 33,
and the Makefile takes ``WAVE_SLOTS`` from it, so the bench, sign-off and the
flow use one value.

The RTL of this run (commit 89325b9 plus the empty-mask check in
``wm_arrival``) was taken through the whole flow with ``make report``:

::

   standard cells             88784
     registers                19890
   off target                 +10.7%
   Floorplan: core 259.20 x 162.00 um, utilization 60.1 %
   Floorplan: 24 M7 stripes of 3.584 um
   Scan: 19890 flops swapped to scan flops
   Scan: chain 14 has 1320 flops
   Scan: chain 15 has 102 flops
   setup_wns_ps 42.9
   setup_tns_ps 0.0

The ends with the least slack are the matcher's gain registers
(``u_matcher.gain[112]`` at +42.9 ps), then ``u_decide.second`` and the
scoreboard's commit registers. Global placement's routing estimate ended
with the top 5 % of horizontal edges at 1.14 of the target, slightly better
than at 48 slots (1.19).

===========================  ================  ================
Figure                       Run 004 (48)      This run (33)
===========================  ================  ================
Synthesized cells            113,019           88,784
Registers                    23,953            19,890
Core (um)                    276.48 x 172.80   259.20 x 162.00
Placed cells                 129,490           101,200
Utilization after repair     63.6 %            62.9 %
SLVT cells after repair      21.7 %            20.8 %
Setup WNS (slow, ideal)      +42.5 ps          +42.9 ps
Setup TNS                    0.0               0.0
===========================  ================  ================

The cell count is still 10.7 % over the estimate. No further cut was found
that keeps all the function, and the design is never padded or cut to reach
a size, so the figure stands as measured. Hold, the clock tree and routing
are not part of this run.
