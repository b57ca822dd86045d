=============================
Ararat-WM integration notes
=============================

One Ararat-WM sits in every compute unit, between the traversal unit on its west
edge and the sequencer and register file on its east edge, with the compute
unit's AXI4-Lite fabric, clocks and scan on its south edge. These notes give
what the compute unit must provide and what it may rely on. The port behaviour
itself is in *Ararat-WM interface*.

Clocks
======

``clk`` and ``axi_clk`` come from the compute unit's clock generator.
``axi_clk`` is ``clk`` divided by two in that generator, with its rising edges
aligned to rising edges of ``clk``. The block times every path between the two
as a synchronous single-core-cycle path, so no synchronizer stands between them.

Inside the block both trees are balanced to one insertion delay, which the
timing views give at the clock pins. The parent must deliver the two clocks so
that their rising edges stay aligned at the block's pins. Any skew between the
pins comes out of the 25 ps setup and 8 ps hold uncertainty of every crossing
path, so it should be held well below the hold figure.

In shift mode both clocks run at 100 MHz in phase.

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
  query. The arrival may wait in the block's parking register, and results that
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
  mask. The block does not check the masks.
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

The compute unit's top level routes its texture and write-back buses over the
block on M7 and owns a third of the M7 tracks there. The block leaves free
vertical M7 stripes, 3.584 um (56 tracks) wide every 10.752 um (168 tracks),
over the full height of the block. Its LEF obstructs M7 everywhere except in
these stripes and obstructs M1 to M6 over the whole block, so the parent's
router uses only the stripes and the layers above. The stripes lie between the
block's power via stacks, so the parent's wires there meet no via to M8.
M8 and M9 carry the block's power.

Pins lie on the block's edges as the data flows. The traversal return is on the
west edge, the sequencer, issue and write-back ports on the east edge, and the
AXI4-Lite port, clocks, resets and scan on the south edge.

Power
=====

The block's grid runs from M1 and M2 rails through M5 and M6 straps to M8 and
M9 straps. The M9 straps, about 21.5 um apart, are its power pins, and the
parent connects its grid to them along their whole length.

The specification's static drop limit of 3% per rail covers the whole path from
the supply to a cell, and the drops of the levels add. The block takes 1.5% of
it, from its power pins to any cell or macro pin. The compute unit and the chip
above must keep their own drop to the block's pins within the other 1.5%. The
block's macros are assumed to draw 36 mW in all (1.5 mW per
``fakeram7_128x64`` and 3 mW per ``fakeram_256x128``). The logic's power comes
from the power analysis of the signed-off database with the activity of the
sustained workload.

Scan
====

The block has 16 scan chains, stitched in the layout. Chains 0 to 14 are on
``clk`` and chain 15 on ``axi_clk``, each from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` selects shift mode and also enables every clock
gate, so all flops shift. The chains invert between input and output, because
the ASAP7 scan flops do. The parent should stitch chain 15 with its own
``axi_clk`` flops, or place a lockup latch where it joins a chain on another
clock. The chain lengths are given in the layout run record.

Views
=====

The Makefile builds the hand-off views from the signed-off database, for the
1.15 GHz database and again for the 1.2 GHz database after the ECO.

================  ======================================================================
View              Content
================  ======================================================================
GDS               full layout with the standard cells and the macros merged
LEF               abstract with the pins, the M7 stripes left free and the power pins
Liberty           timing model of the ports, one per corner (slow SS 0.63 V 100 C, fast FF)
Netlist           Verilog netlist after scan stitching and the last ECO
SPEF              extracted parasitics of the routed database
SDC               constraints of both modes (func and shift) as signed off
================  ======================================================================

The Liberty views are made with the block's own constraints, without the
driving cells of the slow library, and each corner in a run of its own so that
the fast view keeps the fast delays.
