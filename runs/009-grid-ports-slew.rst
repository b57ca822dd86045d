Power grid, port buffers and the second whole sign-off run
==========================================================

Run 008 left three electrical and power misses open: static IR drop of
6.0 % against 3 %, 178 ports without a buffer, and the slew of two pins.
Its drc check had not finished. This run changes the power grid, buffers
the ports, repairs slew again on the extracted wires, and adds a repair
stage on the routed database. The whole sign-off command ran on the result
(``signoff run signoff/ararat_wm.toml -j 6``).

Power grid
----------

We rebuilt the grid on run 008's routed database in a scratch session and
solved it with OpenROAD's static solver, using the sign-off run's own
instance power (136 mW on VDD), its layer resistances and the M9 straps as
sources. The unchanged grid gave 6.01 %, the sign-off figure. The worst
drop sat on the M4 pins of the hit banks: a macro's current had to run
along the thin M5 straps (0.12 um) to the next via stack to M8.

==============================================================  ===========
Grid (core straps M5 and M6 as before)                          VDD drop
==============================================================  ===========
Run 008: stacks from M5 to M8, M8 every 21.6 um                 6.01 %
Stacks from M5 to M8 over the macros too                        4.60 %
The same with M8 every 10.8 um                                  2.23 %
No stacks over macros, M8 every 10.8 um, M9 every 10.75 um      4.35 %
M7 pairs every 21.5 um, M8 every 21.6 um                        2.98 %
M7 pairs every 21.5 um, M8 every 10.8 um (chosen)               2.24 %
Stacks from M5 to M8 cut to four rows, M8 every 10.8 um         5.38 %
==============================================================  ===========

The stacks from M5 to M8 had a second fault. Their M6 pad spans the M8
strap's height (1.54 um), and the flow's DRC deck limits M6 to 0.64 um in y
(rule M6.W.2), so every stack broke it. Run 008's drc check had already
marked 149 of them in the windows it reached, with 48 V7 enclosure markers
at the same stacks. Cutting the stacks to four rows of cuts removed the tall
pad but brought the drop back to 5.4 %.

The chosen grid connects each strap layer only to the next one: M5 to M6,
M6 to M7, M7 to M8 and M8 to M9. The M7 pairs (0.544 um) sit in every second
free band between the reserved stripes, under the M9 pairs, so they take
about 7 % of the M7 tracks and none of the reserved ones. The flow's deck
ran on three 16 um windows of the new grid (over logic, over a hit bank and
over a via stack) and found no marker inside them beyond the classes that
stock blocks break.

Port buffers and slew
---------------------

Placement now runs ``buffer_ports`` before its repair. Placed setup stayed
at +45.5 ps (+42.9 ps before). The route stage repairs slew and capacitance
once more on the extracted wires, with 5 % in hand.

Repair on the routed database
-----------------------------

The route stage's single repair on extracted wires left setup 20.5 ps
short at the slow corner, all of it on the matcher's partner registers
(``u_matcher.gain[197]`` to ``u_matcher.partner[18]``). A new stage
repairs in rounds on the routed database. OpenROAD's ``repair_timing`` in
three rounds reached -14.4 ps. The layout tool's own routed repair reached
-7.2 ps on the same database, and the stage now uses it (``tools/``). A
price on area that favoured speed made the third round lose 80 ps and was
dropped.

The path has 26 logic levels from the gain registers through the
thermometer compare and the oldest-first tie break. Against run 007's
database the same path took 40 ps longer, mostly because the repair left
larger loads on a few stages, and its launch clock arrived 52 ps after the
capture clock, where run 007 had 63 ps. The block met 1.15 GHz by
2.6 ps in run 007, so the path has no margin in either layout.

Sign-off
--------

::

   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   11 of 14 items passed
           fail pending/port_buffers: nothing fails under the pending row
           fail slew/func/SS: 22 pins over; worst u_reconv.push_waiting_depth[3]$_DFF_P_/SE
                0.3472 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.004185 ns (at least 0), u_matcher.gain[197]$_SDFF_PP0_/QN
                to u_matcher.partner[19]$_SDFF_PP0_/D; 2 of 41654 endpoints miss

The port buffers pass. Every pin over the slew limit is a scan enable: the
functional constraints hold ``scan_en`` at 0, so the flow's timer gave the
scan-enable tree no slew and no repair touched it. The route stage now frees
``scan_en`` for its slew repairs.
