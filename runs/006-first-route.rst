First routes: hold buffers and stacked SRAMs
============================================

The back end (``make cts route``) was first run on the 48-slot placement of
run 004 and then on the 33-slot placement of run 005, which has 100,583
placed cells in a core of 41,990 um2. Both routes stopped at the router
check.

Hold buffers
------------

After the clock tree, hold repair at the fast corner put a buffer in front
of about one scan input in three. The chains are stitched by location, so
neighbouring flops often hang behind the clock gates of two different slots,
20 to 30 ps apart at the fast corner. A typical path before repair::

   u_scoreboard.g_slot[19].stamp[26]/CLK   163.8   launch clock
   u_scoreboard.g_slot[19].stamp[26]/QN    193.8
   u_scoreboard.g_slot[14].stamp[26]/SI    193.9
   u_scoreboard.g_slot[14].stamp[26]/CLK   190.5   capture clock
   hold requirement with uncertainty       188.9

It meets by 5 ps, so it only needed a buffer because repair aimed at a 5 ps
margin. The kit's hold buffers (HB1xp67 to HB4xp67) are barred with the
other narrow cells in the layout's cell choice. They are now freed for hold
repair alone, and the margin after the tree is 0.

=====================================  ==========  ==========  ==========
Hold repair after the tree             48 slots    48 slots    33 slots
=====================================  ==========  ==========  ==========
Cells allowed                          BUFx2       BUFx2, HB*  BUFx2, HB*
Margin                                 5 ps        5 ps        0 ps
Ends repaired                          7,975       7,975       3,576
Buffers added                          17,752      12,229      9,240
=====================================  ==========  ==========  ==========

At 48 slots the global routes then crowded the west edge of the hit-bank
columns (up to 137 % of what detailed routing can fill near x = 134 um) and
setup missed by 160 ps at global route. At 33 slots the crowding fell to a
third and global routing missed setup by 54 ps.

Stacked SRAMs
-------------

Detailed routing left 28 markers at 33 slots, and 28 on the first 48-slot
run too, all on M4 where two SRAMs of a column touch::

   violation type: Metal Spacing
           srcs: net:_020529_ inst:u_hit_store.g_bank\[3\].u_bank.u_macro
           bbox = (133.7680, 99.3600) - (133.7920, 99.4080) on Layer M4
   violation type: Short
           srcs: net:_020465_ inst:u_hit_store.g_bank\[10\].u_bank.u_macro
           bbox = (166.3200, 99.4080) - (166.3930, 99.4320) on Layer M4

Each column stacks its banks without a gap, and the lowest pin of a
``fakeram7_128x64`` (``rd_out[0]``) lies 48 nm above its bottom edge. The
bank below is one obstruction on M4 that counts as wide metal, so no wire
can reach that pin within the spacing rule. Every one of the 14 bank and
map-macro boundaries gives one spacing and one short marker. Keeping vias
inside the M4 pins did not help (54 markers at 48 slots, the 26 others from
crowding). The floorplan must leave room between stacked SRAMs, and one
2.16 um step of the pin grid is tried next.

Timing at global routing
------------------------

Setup at global route missed by 54 ps at 33 slots, and the repair there
gained only 4 ps. Hold met at both corners with the kit's hold buffers. A
first reading of the routed layout was taken without its parasitics reaching
the timer, so it is not given here. The repair after routing now reads the
extracted wires back from a SPEF file.

==========================  ==============  ===============
33 slots                    After the tree  At global route
==========================  ==============  ===============
Setup WNS (slow corner)     +8.3 ps         -54.1 ps
Setup TNS (slow corner)     0.0 ps          -1,166.1 ps
Hold WNS (fast corner)      0.0 ps          +0.4 ps
Hold WNS (slow corner)      +12.3 ps        +9.4 ps
==========================  ==============  ===============

The two clocks' balance after routing, fill, GDS and views were not reached.
