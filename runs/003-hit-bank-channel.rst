Wider hit-bank channels
=======================

The hit-bank channel was widened from 23.0 to 32.4 um once the first
netlist gave its register count. A pair's channel holds the write queues
and read registers of both banks (730 scan flops, 266 um2 with their scan
area) and their inverters and muxes (about 60 um2). At 60 % that needs
25.2 um beside the 21.6 um pair, and both halos and hold-buffer keep-outs
take another 6.5 um. The derivation stands beside the value in
``flow/config.tcl``.

The first placement with the wider channel stopped in ``check_placement``,
which found four macros overlapping fixed cells. The pair width of 65.84 um is no whole number of the 0.432 um placement
step, so snapping each macro on its own put the R0 banks of the west
column 0.304 um into the MY banks of the east column. The pair width is now
rounded up to the step, and each R0 bank ends on its pair's east edge. The
floorplan check also looks for overlapping macros now.

The run used a later RTL, so the cell count fell as well. Timing is the
slow corner with ideal clocks, after repair at placement.

========================  ===============  ===============
Figure                    Run 002          This run
========================  ===============  ===============
Synthesized cells         122,805          99,158
Registers                 25,049           24,795
Core (um)                 282.96 x 177.12  272.16 x 170.64
Placed cells              140,977          112,931
Utilization after repair  63.0 %           62.5 %
SLVT cells after repair   19.9 %           14.8 %
Setup WNS                 -46.0 ps         +27.7 ps
Setup TNS                 -941.6 ps        0.0 ps
========================  ===============  ===============

The equivalence check against the same RTL ended with no answer (exit 2)
on the placed netlist after 19 minutes, and on the synthesized netlist after
10. Both ended with the same diagnosis: no relation between the registers
was found while registers of the RTL stayed unknown, with the reset not
named to the check. So the check's setup and the RTL's unknown values hold
it up, not the layout. Run 004 was proven once the check let those values
be free.
