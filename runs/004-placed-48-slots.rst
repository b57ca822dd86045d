Placed database at 48 wave slots
================================

The complete RTL was synthesized at ``WAVE_SLOTS = 48`` and taken through
floorplan, power grid, scan swap, global placement, scan stitching,
detailed placement and repair with ``make report``. It is the database that
the next round starts its clock tree from.

Synthesis gave 113,019 cells, 41 % over the planned 80,000::

   standard cells             113019
     buffers                  347
     registers                23953
     without buffers and ties 112671
   macros                     21
   off target                 +40.8%

With every flop counted as its SDFH twin, the outline came to
276.48 x 172.80 um (1.60 to 1) at 60.5 %. It is not frozen yet, because the
cell count is still above its target and the RTL keeps moving.

Placed timing at the slow corner met, with ideal clocks::

   setup_wns_ps 42.5
   setup_tns_ps 0.0

The ends with the least slack:

=================================  =======
End                                Slack
=================================  =======
``u_scoreboard.commit_taken[4]``   42.5 ps
``u_scoreboard.commit_error[10]``  43.3 ps
``u_matcher.gain[130]``            47.1 ps
``u_matcher.partner[19]``          49.6 ps
=================================  =======

============================================  =========================================
Figure                                        Value
============================================  =========================================
Placed cells (no taps)                        129,490
Cell area                                     19,656.6 um2
Utilization (cells and macros over the core)  63.6 %
LVT cells                                     101,393 (78.3 %)
SLVT cells                                    28,097 (21.7 %)
Scan chains                                   16 (15 on clk, 1 of 105 flops on axi_clk)
Scan flops                                    23,953
============================================  =========================================

Global placement's routing estimate ended with its top 5 % of horizontal
edges at 1.19 of the target, which is the first thing to watch at global
routing, with a third of M7 taken by the stripes. The floorplan check held
every target at both stages. The early sign-off run on the placed DEF
passed in 13 minutes::

   PASS  placement    2 of 2 items passed, 38 s
   PASS  exceptions   3 of 3 items passed, 777 s
   PASS  constrained  19 of 19 items passed, 778 s
   PASS  sdc          23 of 23 items passed, 780 s
   SIGNOFF PARTIAL ararat_wm (not signed off): 5 passed

The equivalence check, with the RTL's unknown values now free to take any
value, proved the placed netlist equal to the same RTL in 85 s of search,
with scan_en held at 0 and the scan outputs left out. Hold, the clock tree
and routing are not covered here.
