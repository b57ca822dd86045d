Probe for a third ECO round on round 2
=====================================

Round 2 (runs/015) leaves the 1.2 GHz database 3.7 ps short at the slow
corner on 14 ends, 13 of them from ``u_matcher.partner[0]`` into the other
partner registers. Its repair found no size, buffer or Vt swap that gains,
so a third round would need a kind of change that the first two did not
make. The frozen design leaves three: the registers' drive strength, cell
moves and wider wires. ``eco/probe.tcl`` tries each on round 2's database
in memory and reports the gain, and ``make eco-probe`` runs it as a stage
of its own. We ran the script on run 012's round 2
(``build/flow012/eco/round2``) with its sign-off parasitics, at four
threads, in 165 s.

What the path looks like
------------------------

The worst path (into ``partner[21]``, -3.7 ps on sign-off's parasitics)
leaves the partner registers on the east side of the matcher (x = 197 um),
runs 120 um west to the gain registers and the thermometer compare
(x = 78 to 90 um), and comes back the same way to the partner registers.
Each leg is a chain of INVx11 repeaters about 30 to 37 um apart on M5 to
M7. Of its 762 ps of data delay, 68 ps are wire, and 42 ps of that fall on
the six long legs. The launch register's clock arrives 35 ps after the
capture register's, which costs 28 ps once the common path is credited,
and the tree is frozen.

Results
-------

::

   start: 28 ends under 3.0 ps, setup WNS -3.7 ps, TNS -18.4 ps on the sign-off parasitics
   registers: 27 tried, 0 would gain
   moves: 267 cells; on placement parasitics these ends' worst is 5.2 ps, the design's setup -25.3 ps, TNS -521.0 ps
   moves: 3204 places tried, 0 gain; back at the start the ends' worst is 5.2 ps
   wires: on our extraction the ends' worst is -10.4 ps, setup WNS -12.0 ps, TNS -347.7 ps
   wires: 73 nets with the wide rule, 0 router markers; the ends' worst -67.8 ps, setup WNS -67.8 ps, TNS -10295.4 ps
   wires: 8627 of 8627 routed segments of those nets are written as TAPER, at the least width

=======================================  ===========================================
Change tried                             Result
=======================================  ===========================================
Registers at the ends, SDFHx1 to x4      none of the 27 gains; the partner
                                         registers among them are SDFHx4
Cell moves of 2, 5 and 10 um, each       none of 3,204 places gains 0.1 ps on
direction, 267 cells on the paths        the worst of these ends without
                                         worsening the design's setup
Wide rule (2x width and spacing) on      the router wrote every segment at the
73 nets over 10 um long                  least width, and the rerouted nets lost
                                         57 ps on our extraction (not traced
                                         net by net)
=======================================  ===========================================

Two earlier tries of moves on a scratch copy, not kept, moved each cell to
the median of its nets' boxes, with the critical nets weighted four and
eight times. On placement parasitics both took the design's worst setup
from -25.3 to -48.4 ps before legalization. We take the cause to be the
side inputs of the same cells, which have only a few picoseconds of their
own (seen on the worst path, not traced further).

The moves were judged on parasitics estimated from placement, because a
moved cell voids the sign-off parasitics of its nets. Those estimates read
the partner paths 9 ps better than sign-off and the design's worst path
21 ps worse, so a move that gains on them might not gain on the routed
database. The probe found none, so this was not followed further.

Conclusion
----------

No change that the frozen design allows gains on these paths, so no third
round was written. What would close them is a shorter partner selection in
the RTL, or a later clock at the partner registers, and the ECO freezes
both. The 1.2 GHz database is round 2, 3.7 ps short (runs/015), and the
miss stays in ``signoff/pending``.
