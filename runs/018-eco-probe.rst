Probe for a third ECO round on round 2
======================================

Round 2 (runs/015) leaves the 1.2 GHz database 3.7 ps short at the slow
corner on 14 ends, 13 of them from ``u_matcher.partner[0]`` into the other
partner registers. Its repair found no size, buffer or Vt swap that gains,
so a third round would need a kind of change that the first two did not
make. The frozen design leaves the registers' drive strength, cell moves
and wider wires; the logic cells' sizes were added to the probe later
(below), since the rounds' repair judged them on parasitics from global
routing rather than on sign-off's. ``eco/probe.tcl`` tries each on round
2's database in memory and reports the gain, and ``make eco-probe`` runs it as a stage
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
Logic cells at every other size          none moves the worst end; ten would
(added later, see below)                 take the total from -18.4 to -12.4 ps
Launching registers at every size        all SLVT; none of the 30 registers
(added later, see below)                 at either end gains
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

Start registers and logic sizes on the sign-off parasitics
----------------------------------------------------------

Two gaps in the first probe were found by reading it. OpenSTA lists a
path's pins from its end back to the clock port, so step 1 took only the
registers at the ends of the short paths, never those that launch them.
And the rounds' repair sized cells on parasitics from global routing,
which read the partner paths 7 to 10 ps worse than sign-off (runs/015), so
a size that gains on sign-off's parasitics might have been passed over.
``eco/probe.tcl`` now lists both registers of every short path with their
masters and tries the launching registers too, and its new second step
tries every other drive strength of each logic cell's family and Vt on the
paths under 3 ps, timed on sign-off's parasitics. We ran the whole probe
again on run 017's round 2 (rebuilt from a clean checkout with run 015's
counts and its -3.7 ps), with ``ECO_INPUT``, ``ECO_PARASITICS`` and
``CORE_PERIOD_PS=833.3`` as ``make eco-probe`` sets them, at four threads,
in 241 s (excerpt; the register names are shortened)::

   start: 28 ends under 3.0 ps, setup WNS -3.7 ps, TNS -18.4 ps on the sign-off parasitics
     short: -3.7 ps, u_matcher.partner[0] (SDFHx4_ASAP7_75t_SL) to u_matcher.partner[21] (SDFHx4_ASAP7_75t_SL)
     ... 11 more from partner[0] into partner registers, all SDFHx4 SLVT but partner[15] (SDFHx2 SLVT)
     short: -0.3 ps, u_hit_store.g_bank[5].g_entry[0].stored[65] (SDFHx4_ASAP7_75t_SL) to u_scoreboard.g_slot[2].backing_off (SDFHx1_ASAP7_75t_SL)
   registers: 30 tried, 0 would gain
   sizes: pass 1, 267 cells on the paths, 9 sizes kept; setup WNS -3.7 ps, TNS -13.2 ps
   sizes: pass 2, 282 cells on the paths, 1 sizes kept; setup WNS -3.7 ps, TNS -12.4 ps
   sizes: pass 3, 282 cells on the paths, 0 sizes kept; setup WNS -3.7 ps, TNS -12.4 ps
   sizes: 5274 sizes tried, 10 cells would change; back at the start setup WNS -3.7 ps, TNS -18.4 ps
   moves: 3204 places tried, 0 gain; back at the start the ends' worst is 5.2 ps
   wires: 73 nets with the wide rule, 0 router markers; the ends' worst -67.8 ps, setup WNS -67.8 ps, TNS -10295.4 ps

Every register at either end of a short path is SLVT already, the
launching ones included, and no size of them gains. The move and wire
lines repeat the first probe's. Ten logic sizes would take the total from
-18.4 to -12.4 ps, but none moves the worst end (``partner[0]`` to
``partner[21]``): no other size of any logic cell on that path improves
it. A round of these ten would not meet 1.2 GHz, and its new wires could
cost more than the 6 ps of total, so it was not run.

Conclusion
----------

No change that the frozen design allows gains on the worst path, so no
third round was written. What would close them is a shorter partner selection in
the RTL, or a later clock at the partner registers, and the ECO freezes
both. The 1.2 GHz database is round 2, 3.7 ps short (runs/015), and the
miss stays in ``signoff/pending``.
