Room between stacked SRAMs, repair on extracted wires
=====================================================

Run 006 stopped at 28 router markers where the SRAMs of a column touch. We
tried the cure in a scratch copy of the flow, with the RTL and settings of
run 005 and one change to the macro placement: each SRAM of a column stands
one 2.16 um step of the pin grid below the one above it, and the map pair
four steps lower. The committed macro placement is unchanged, so the
floorplan still needs this step.

With the gap, detailed routing closed with no marker and no antenna
violation, and global routing had no edge over its full capacity::

   Route: 0 router violations, 0 antenna violations

Repair on extracted wires
-------------------------

The first routed run repaired timing after routing on the global-route
estimates, because the extracted wires reach the timer only through a SPEF
file, which the route stage did not read back. The fill stage does read its
SPEF files, and found setup 25.6 ps short. The route stage now writes and
reads the SPEF after each detailed route, and the repair sees the real
wires. The global routes had read setup 48 ps too pessimistic.

=================================  ================  ===============  ===============
Slow corner unless named           Repair on         Repair on        With 5 ps
                                   estimates         extracted wires  in hand
=================================  ================  ===============  ===============
Setup WNS at global route          -61.7 ps          -61.7 ps         -61.7 ps
Setup WNS after detailed route     not extracted     -14.0 ps         -14.0 ps
Setup WNS after the repair         -23.5 ps (est.)   -0.1 ps          +2.7 ps
Setup WNS, final with fill         -25.6 ps          -0.7 ps          +2.6 ps
Setup TNS, final with fill         -847.3 ps         -0.9 ps          0.0 ps
Hold WNS, final, fast corner       -1.5 ps           +2.6 ps          +2.2 ps
Hold WNS, final, slow corner       +6.3 ps           +13.3 ps         +13.2 ps
Router markers                     0                 0                0
Cells (no fill or taps)            118,485           118,791          118,790
Cell area                          17,268 um2        17,340 um2       17,341 um2
SLVT share                         20.6 %            19.7 %           19.7 %
=================================  ================  ===============  ===============

In the second run, fill and the final extraction took another 0.6 ps, and
two ends were left short in the final database::

   u_matcher.broadcast[185] -> u_matcher.gain[52]                  -0.69 ps
   u_axi_regs.cfg_min_gain[1] -> u_scoreboard.g_slot[22] lanes gate  -0.21 ps

The repair after routing now keeps 5 ps of setup in hand for that, and the
third run met setup and hold at both corners in the final database, with
utilization at 66.8 %. Hold repair added 8,912 buffers after the tree, 2,130
at global route and 2,890 after routing, most of them on scan inputs.

Clocks
------

The clock check read the trees of the second run as built. The AXI tree's
14 delay buffers hold its mean within 6 ps of the core's at the slow corner
and 9 ps at the fast one::

   clk slow: 19809 registers, insertion 249.6 to 295.1 ps, mean 269.9 ps, skew 45.5 ps
   ok clk slow: 1384 port registers, insertion 249.6 to 288.1 ps, worst 20.3 ps from the mean (bound 43.5 ps)
   ok axi_clk slow: 69 port registers, insertion 275.6 to 277.1 ps, worst 1.0 ps from the mean (bound 86.9 ps)
   ok clk and axi_clk slow: mean insertion 6.2 ps apart (bound 43.5 ps)
   clk fast: 19809 registers, insertion 145.6 to 179.8 ps, mean 159.4 ps, skew 34.2 ps
   ok clk and axi_clk fast: mean insertion 8.5 ps apart (bound 43.5 ps)

The first run's layout with the AXI tree hung straight on its port failed
the check, with the two means 212.3 ps apart.

The second and third runs wrote fill, GDS (21 SRAMs kept as instances with
their pins), the routed picture and the hand-off views (LEF with 24 open M7
stripes, Liberty at each corner, netlist, SPEF, SDC). A check of the third
run's filled database with the router's rules found no marker. Sign-off was
not run on these databases, and the GDS has had no DRC or LVS.
