=============================
Ararat-WM integration notes
=============================

One Ararat-WM sits in every compute unit, between the traversal unit on its west
edge and the sequencer and register file on its east edge, with the compute
unit's AXI4-Lite fabric, clocks and scan on its south edge. These notes give
what the compute unit must provide and what it may rely on. The port behaviour
itself is in *Ararat-WM interface*.

Two steppings
=============

The block comes in two steppings built from the same RTL. The first runs at
1.15 GHz and is the database that the flow builds (``make``). The second runs
at 1.2 GHz and is made from the first one's routed database by the timing ECO
described in *Ararat-WM 1.2 GHz timing ECO*. The ECO keeps the outline, the
pins, the macros, the clock tree and the M7 reservation exactly as they are,
so one floorplan and one set of pins serve both. What the parent sees change
is the periods, the port budgets, the timing views and the hold left at the
ports, which the sections below give for each.

Clocks
======

``clk`` and ``axi_clk`` come from the compute unit's clock generator.
``axi_clk`` is ``clk`` divided by two in that generator, with its rising edges
aligned to rising edges of ``clk``. The block times every path between the two
as a synchronous single-core-cycle path, so no synchronizer stands between them.

=============  =============  =============
Clock          1.15 GHz (ps)  1.2 GHz (ps)
=============  =============  =============
``clk``        869.5          833.3
``axi_clk``    1739.0         1666.6
Shift, both    10,000         10,000
=============  =============  =============

``axi_clk`` is exactly twice ``clk`` in both steppings, never rounded, so a
path between the two keeps one core cycle.

Inside the block both trees are balanced to one insertion delay, which the
timing views give at the clock pins. The parent must deliver the two clocks so
that their rising edges stay aligned at the block's pins. Any skew between the
pins comes out of the 25 ps setup and 8 ps hold uncertainty of every crossing
path, so it should be held well below the hold figure.

In shift mode both clocks run at 100 MHz in phase.

Pins
====

Pins lie on the block's edges as the data flows. The traversal return is on the
west edge, the sequencer, issue and write-back ports on the east edge, and the
AXI4-Lite port, clocks, resets and scan on the south edge. The north edge has no
pins. Pins on the east and west edges alternate between M4 and M6, those on the
south edge are on M5. Positions are measured along the edge from the block's
south-west corner. The table is the output of ``scripts/pin_table.py`` on the
final DEF of run 012, and holds for both steppings, since the ECO freezes the
pins.

=============  =====  =====  ====  =========  =======
Ports          Edge   Layer  Pins  From (um)  To (um)
=============  =====  =====  ====  =========  =======
``seq_*``      east   M6     29    11.79      160.78
``seq_*``      east   M4     52    11.82      160.91
``wb_*``       east   M4     338   13.74      162.25
``iss_*``      east   M6     35    20.88      159.76
``iss_*``      east   M4     44    20.94      50.32
``wb_*``       east   M6     239   30.35      162.19
``s_axi_*``    south  M5     106   4.04       219.47
``scan_*``     south  M5     33    6.16       259.40
``axi_clk``    south  M5     1     38.03      38.03
``axi_rst_n``  south  M5     1     41.87      41.87
``clk``        south  M5     1     150.16     150.16
``rst_n``      south  M5     1     221.39     221.39
``trv_*``      west   M4     179   4.04       162.25
``trv_*``      west   M6     131   4.11       162.19
All                          1190
=============  =====  =====  ====  =========  =======

Port budgets
============

Every port's external delay is a share of its own clock's period, counted from
the mean clock arrival at the block's registers, as derived in *Ararat-WM
specification*, section "Port budgets". The parent must deliver each input and
take each output within these delays at the slow corner.

==============================  =======  ==============  =============
Ports                           Share    1.15 GHz (ps)   1.2 GHz (ps)
==============================  =======  ==============  =============
``trv_*``                       40%      347.8           333.3
``seq_*``                       45%      391.3           375.0
``iss_*``                       45%      391.3           375.0
``wb_*``                        55%      478.2           458.3
``s_axi_*`` (on ``axi_clk``)    50%      869.5           833.3
``scan_*``, functional mode     50%      434.8           416.7
``rst_n``, ``axi_rst_n``        bound    869.5           833.3
Every port, shift mode          50%      5,000           5,000
==============================  =======  ==============  =============

The resets are bounded by a maximum delay of one core period to their first
synchronizer flop. Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver and
every output with a 5 fF load.

Hold at the ports
=================

The port budgets count every external delay from the mean clock arrival at
the block's registers. For hold the external delay of every port is 0, and the
8 ps hold uncertainty comes on top. In the block's own timing an input may
therefore change as soon as the clock edge reaches the block's registers on
average, and the logic behind an output is assumed to need no hold time of its
own. The table gives the hold slack that the block leaves beyond these
budgets, which is the margin that the compute unit's flat timing will find on
the boundary paths.

``make port-hold`` and ``make eco-port-hold`` write these figures
(``scripts/port_hold.tcl``). They time the routed layout in OpenROAD with the
sign-off command's parasitics of the same layout, the flow's Liberty and the
functional-mode constraints, one corner per session as sign-off does. The
1.15 GHz columns are the final database of run 028, the 1.2 GHz columns its
ECO round 2. The reference register is the one nearest the mean arrival
at that corner, and the first two rows give its clock arrival as the hold
check sees it. On run 011 the same method agreed with the sign-off hold
reports to 0.1 ps where both list a path (``s_axi_wstrb[1]`` at both corners).
Shift mode was not analysed.

==========================  =======  =======  =======  =======  ==========================
Functional mode (ps)        1.15 FF  1.15 SS  1.2 FF   1.2 SS   Worst port at 1.15 GHz, FF
==========================  =======  =======  =======  =======  ==========================
Reference arrival, clk      130.8    203.4    131.9    203.5    a register of the scoreboard
Reference arrival, AXI      128.8    192.8    128.8    192.8    an AXI register
All inputs                  +5.6     +30.3    +5.6     +30.2    ``s_axi_wdata[13]``
All outputs                 +38.6    +80.3    +37.4    +80.1    ``wb_data[280]``
``trv_`` inputs             +11.6    +40.7    +12.7    +40.8    ``trv_result[86]``
``trv_ready``               +103.3   +198.8   +102.1   +198.6   ``trv_ready``
``seq_`` inputs             +18.4    +62.5    +19.5    +62.6    ``seq_mask[8]``
``seq_`` outputs            +45.7    +91.0    +44.6    +90.9    ``seq_applied``
``iss_ready``               +26.6    +71.1    +27.7    +71.2    ``iss_ready``
``iss_`` outputs            +40.9    +86.1    +39.8    +86.0    ``iss_mask[22]``
``wb_`` outputs             +38.6    +80.3    +37.4    +80.1    ``wb_data[280]``
``s_axi_`` inputs           +5.6     +30.3    +5.6     +30.2    ``s_axi_wdata[13]``
``s_axi_`` outputs          +43.6    +90.4    +43.6    +90.4    ``s_axi_rdata[17]``
``scan_in``                 +19.4    +54.0    +20.5    +54.5    ``scan_in[0]``
==========================  =======  =======  =======  =======  ==========================

At SS the worst ``scan_in`` is ``scan_in[10]`` and the worst ``seq_`` output
is ``seq_applied_wave[5]``. The ECO keeps the clock tree, and the hold at the
ports differs between the two databases by at most 1.2 ps. The reference
register of ``clk`` at FF is a scoreboard register in both, 1.1 ps later at
1.2 GHz.

``scan_out`` has no hold path in functional mode, because ``scan_en`` = 0 holds
its gates.

The compute unit must keep two rules at both corners.

* Inputs must not change before the block's reference arrival. The parent's
  earliest change at an input pin (its launch clock arrival, clock-to-Q and
  wire), counted from the same edge at the block's clock pin, must be at least
  the reference arrival of the table, the block's own clock insertion delay at
  that corner. The inputs leave only 5.6 ps beyond that on the AXI
  port, 18.4 ps on ``seq_`` and 11.6 ps on ``trv_`` at FF. That is less than any
  skew the parent's clock tree can be expected to hold to, so the parent should
  meet the rule on its own side and count these slacks as margin only.
* The logic behind an output may need some hold time, up to the output slack.
  An output changes no earlier than the reference arrival plus 8 ps plus its
  slack, so at FF at least 43.6 ps of slack are left on the AXI port and 38.6 ps
  on ``wb_``. The parent's hold requirement at the flop that captures an
  output, counted back to the block's pin (its hold time and the delay of its
  clock behind the block's reference arrival, less its own minimum wire and
  logic delay), must stay within that slack. The 8 ps of uncertainty are left
  for the skew between the two levels.

Resets
======

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and asynchronous at the pins, and each is synchronized inside the
block. A reset must be held low for at least four cycles of its own clock, with
that clock running.

At power-up both resets are asserted together. Their release order is free. The
core uses the configuration's reset values until software writes new ones.

The core domain holds the block's view of every wave in flight, and a core
reset discards it. The compute unit must therefore release ``rst_n`` only after
the following have happened.

1. The sequencer has stopped presenting arrivals and treats every wave that had
   a query in the block as lost.
2. The traversal unit has cancelled every outstanding query and discarded every
   result that it holds.

The second step is essential. A result carries only its slot and lane, so a
result from a ray launched before the reset would be taken as a result of a new
wave in the same slot.

A core reset is also the recovery from a dropped result. When ``STATUS`` shows a
parity or protocol error, the affected wave waits and cannot complete. Software
then quiesces the sequencer and the traversal unit as above and has the compute
unit's reset control assert ``rst_n``. ``STATUS`` bit 8 shows the core domain in
reset and out of it. The
AXI domain and the configuration registers are not affected.

An AXI reset alone returns the configuration to its reset values and drops any
AXI transaction in progress. The AXI master must be reset with it.

Sequencer
=========

The sequencer must keep these rules.

* Launch the rays of a query only after the ``seq_applied`` pulse for that
  query. The arrival may wait in the block's parking store, and results that
  come back before it takes effect are lost or go to the wrong wave.
* Let a proceeding wave run only after the write-back beat with ``wb_group`` = 3
  of its job. The issue entry announces the decision, and the records and lane
  homes reach the register file later.
* Initialize the registers of a new wave through the lane homes that the
  register file holds for its slot. The block does not reset the map for a new
  wave, so a lane position of the new wave may use the registers of another
  home wave.
* Send NEW only for an idle slot, FURTHER only for lanes of a wave whose
  current group has proceeded and that are neither traversing nor left behind,
  and RETURN only when the running group reaches its reconvergence point.
  Returns of nested splits come innermost first. A query never has an empty
  mask. The block checks only that the mask is not empty.
* Keep ``iss_ready`` high where it can. An entry that waits in the issue
  register defers every proceed behind it.
* Keep the slot number of a wave for its whole life. The wave ID on every port
  is the slot index.

Register file
=============

The register file takes every write-back beat in the cycle in which it is
presented, since the port has no ready. For each beat it writes the record of
every lane in ``wb_lane_mask`` into the registers of that lane's home wave at
that lane position.

After a swap a lane position of a slot may use another wave's registers. The
register file keeps, for every slot and lane position, the home it last received
in ``wb_home`` (all eight lanes of every beat, whatever the mask), and uses it
for every register access of the wave in that slot. A new wave in a slot
initializes its registers through the same homes, since the block does not reset
the map for a new wave. When the core domain is reset, every entry returns to
the slot itself, which is what the block's map reads after a reset.

Routing over the block
======================

The block is 263.52 x 166.32 um, a core of 259.20 x 162.00 um inside a margin
of 2.16 um. The compute unit's top level routes its texture and write-back
buses over the block on M7 and owns a third of the M7 tracks there. The block
leaves free 24 vertical M7 stripes, 3.712 um (58 tracks) wide every 10.752 um
(168 tracks), over its full height. Measured from the block's west edge, the
first stripe runs from 3.388 to 7.100 um and the last from 250.684 to
254.396 um. Together they hold 1,392 of the 4,118 M7 tracks over the block's
width (33.8%), as derived in *Ararat-WM specification*, section "M7
reservation". The block's LEF obstructs M7 everywhere except in these stripes
and obstructs M1 to M6 over the whole block, so the parent's router uses only
the stripes and the layers above. The stripes lie between the block's power via
stacks, so the parent's wires there meet no via to M8. M8 and M9 carry the
block's power.

Power
=====

The block's grid runs from M1 and M2 rails through M5 and M6 straps to M8 and
M9 straps. Its power pins are 12 pairs of M9 straps over the full core height,
1.6 um wide with 1.0 um between VDD and VSS, repeated every 21.504 um. The
first VDD strap is centred 5.16 um and the last VSS strap 244.30 um from the
block's west edge (run 011). The parent connects its grid to them along their
whole length.

The specification's static drop limit of 3% per rail covers the whole path
from the supply to a cell, and the drops of the levels add. The plan gave the
block 1.5% of it as an estimate. The sign-off power analysis of the 1.15 GHz
database (whole sign-off run of run 028) measures the block's own drop, from
its M9 straps to the worst cell or macro pin, at 2.23% on VDD (15.6 mV at
0.7 V) and 2.18% on VSS (15.3 mV). The compute unit and the chip above must
therefore keep their drop to the block's straps within 0.77% (5.4 mV) on VDD
and 0.82% on VSS at 1.15 GHz.

That figure assumes an ideal parent. The analysis feeds each rail along the
whole length of its 12 M9 straps, so the parent's grid must reach every strap
over its full height at a small drop. Fewer or sparser feed points, such as
bumps 50 um apart with a point each, raise the block's share, because M9 is
thin. The block's total power at the typical corner (TT, 0.7 V) with the
sustained workload's activity at 1.15 GHz is 140.9 mW (run 028). The 21
macros account for 104.1 mW of it: about 68 mW from their Liberty views at
the workload's activity and the 36 mW that the specification assumes on top (1.5 mW per ``fakeram7_128x64``
and 3 mW per ``fakeram_256x128``). At 1.2 GHz the ECO's round 2 draws 145.3 mW with the
workload run at 833.3 ps, and drops 2.29% on VDD (16.1 mV) and 2.25% on VSS
(15.7 mV), which leaves the parent 0.71% and 0.75% (whole sign-off run of
run 028).

Scan
====

The block has 16 scan chains, stitched in the layout. Chains 0 to 14 are on
``clk`` and chain 15 on ``axi_clk``, each from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` selects shift mode and also enables every clock
gate, so all flops shift. Each ASAP7 scan flop inverts, so a chain inverts
between input and output only when its length is odd. The parent should stitch chain 15 with its own
``axi_clk`` flops, or place a lockup latch where it joins a chain on another
clock. *Ararat-WM interface*, section "Scan", gives the clock, length and
polarity of every chain. After shift mode the state is undefined, and both
resets are needed before func mode.

Views
=====

The Makefile builds the hand-off views of both databases. None of them is
committed, and each is rebuilt from the committed files.

================  ======================================================================
View              Content
================  ======================================================================
GDS               full layout with the standard cells and the macros merged
LEF               abstract with the pins, the 24 M7 stripes left open and the power pins
Liberty           timing model of the ports, one per corner (slow SS 0.63 V 100 C, fast FF)
Netlist           Verilog netlist after scan stitching, and after the ECO for 1.2 GHz
SPEF              extracted parasitics of the routed database, one per corner
SDC               constraints of both modes (func and shift) as signed off
================  ======================================================================

The Liberty views are made with the block's own constraints, without the
input driving cell, and each corner in a session of its own so that the fast
view keeps the fast delays.

===================================  ==========================  ==========================
Step                                 1.15 GHz                    1.2 GHz
===================================  ==========================  ==========================
Database (routed, filled, GDS)       ``make final gds``          ``make eco``
Views                                ``make views``              ``make eco-views``
Equivalence with the RTL             ``make equiv``              ``make eco-equiv``
Hold left at the ports               ``make port-hold``          ``make eco-port-hold``
Results                              ``build/flow/final``,       ``build/flow/eco/round2``,
                                     ``build/flow/views``        ``build/flow/eco/views``
Sign-off configuration               ``signoff/ararat_wm.toml``  ``signoff/ararat_wm_eco.toml``
===================================  ==========================  ==========================

``make eco`` starts from the 1.15 GHz database in ``build/flow/final`` and
builds it first where it is missing. ``make signoff`` builds both databases
and their views and runs the sign-off command on both. ``make port-hold``
reads the parasitics that a whole sign-off run of the 1.15 GHz database leaves
in ``build/signoff/ararat_wm/parasitics``, and ``make eco-port-hold`` those of
the round's own extraction by the sign-off command.
