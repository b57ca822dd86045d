Floorplan and power grid, first builds
======================================

The macro placement, taps and power grid were first built on a netlist
that held only the 21 macros behind their wrappers, in a core of
263.52 x 164.16 um, before the RTL was complete. Four faults showed there,
and each was fixed in the flow before the first full synthesis.

Halo boxes
----------

The first floorplan cut every one of its 608 rows away, so no tap was
placed. The halo of an instance is stored as four distances from its
outline, and the script had given it the outline's coordinates, so each
macro had a halo of about 140 um. With the distances, 2,688 row pieces and
1,655 taps remain.

Straps from M5 to M8
--------------------

``check_power_grid`` found VDD cut off from its M9 pins, and 293 via stacks
from M5 to M8 were reported as obstructed. The M8 straps lay over the M6
pairs, so each stack met an M6 strap of the other net. The grid places a
strap's centre at its offset, so the M8 pair (1.6 um straps, 1.0 um apart)
now sits with its centres at 2.1 and 4.7 um from the core edge, inside the
4.7 um gap between the M6 pairs. The M7 stripes are centred in the gaps
between the M5 pairs for the same reason, so no via stack to M8 lands in
the parent's tracks.

Macro grid over the pin edge
----------------------------

With the macro grid's M5 straps on the core grid's offset, the last VSS
strap of every mirrored macro ran over its M4 signal pins, and 689 of its
M4 to M5 vias were ripped up. The macro straps now start 1.5 um inside the
macro and end 4.2 um short of its far edge. The macro grid's halo is half
the rows' halo, so that the core straps reach the last rail beside each
macro, which had been left without a via up.

Keep-outs
---------

Partial placement blockages along the pin edges covered the end caps of
2,376 rows beside the macros, and ``check_placement`` failed on fixed
cells under a blockage. The keep-outs are soft blockages now. Global
placement keeps logic out of them, and the legalizer can still put hold
buffers there after the clock tree.

================================  ======  ======
Check                             Before  After
================================  ======  ======
Row pieces                        0       2,688
Failed vias                       982     0
``check_power_grid`` VDD and VSS  failed  passed
``check_placement``               failed  passed
================================  ======  ======
