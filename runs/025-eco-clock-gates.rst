Clock gate enables in the 1.2 GHz ECO
=====================================

The database of commit 54aee05 closes at 1.15 GHz (+6.1 ps setup at SS in
the flow's own figures), but its timing ECO stops at -20 to -25 ps. Round 0
reads -24.8 ps and TNS -464.5 ps on the sign-off command's parasitics, and
round 1's repair ends at -20.2 ps on one end, the enable of the lanes gate
of slot 29. This run traces that class and tries changes at the clock tree
stage. Two of them were then built through the final database on the same
placed database. The first (the margin below with only ICGx1 to
ICGx3 gates allowed, ``make BUILD=build/flow final`` and ``make
BUILD=build/flow eco``) ran rounds 0 to 2. The second, the margin alone,
ran rounds 0 and 1. The margin is kept as ``runs/025-gate-margin.patch``
against commit 4284d59 and is not in the flow, because run 024's database
was judged without it. No whole sign-off run was
made.

Cause
-----

The worst path starts at the AXI-domain register
``u_axi_regs.cfg_min_gain`` and passes 24 cells, all of them SLVT already.
Traced back through the netlist, it forms ``minimum_gain`` (3 cells),
compares ``second.gain`` against it (4 cells), joins the commit conflict,
``cfg_swap_enable`` and ``swap_space`` into ``swap_ok``, selects
``proceed``, forms ``take`` with the issue and ``overtaken`` terms, decodes
``is_lender`` for the slot and ends in the OR of ``lanes_enable`` at the
gate's ``ENA`` pin. The same cone feeds the slot registers and
``u_decide.head``, which are the other ends of the class.

The logic is not new. Run 023's database, on the RTL of release 1.0, has
the same path at -11.3 ps at 833.3 ps (slot 9, the flow's parasitics), and
run 007 already showed it 0.2 ps short at 1.15 GHz. What makes it
unreachable for the ECO is the capture, not the logic::

   launch  u_axi_regs.cfg_min_gain[3]/CLK              278.9
   data    24 cells to .../g_slot[29].u_lanes_gate.u_icg/ENA  888.1   (609.2)
   capture u_icg/CLK (ICGx8DC_ASAP7_75t_L)             979.3   (146.0)
           clock uncertainty                           -25.0
           library setup time                          -90.9
           slack                                       -24.8

A register of the same slot (``ready[0]``) is clocked at 246.6 ps and needs
19.0 ps of setup, so the gate's capture costs the path 101 ps of clock and
72 ps of setup against a register end. The 101 ps are the gate's place in
the tree. It hangs at the fourth level, with its own delay and two buffer
levels between it and its registers. The other 32 ps between launch and
capture are the derates on both clock paths and the AXI tree's mean, which
ends 4.5 ps after the core's in the clocks check. The tree builder sized
148 of the 197 gates to ICGx8DC, whose setup is 77 to 91 ps at the slews
seen here, against 40 to 55 ps for ICGx1 to ICGx3 (slot 29's gate is LVT,
where run 023's worst was SLVT with 77.0 ps). No repair after the tree
changes a gate, and the ECO keeps the tree and its cells, so a round can
only shorten logic that is already SLVT.

The flow never asked for more. Before the tree, clocks are ideal and the
same enable reads +204.2 ps at 869.5 ps on the placed database. After the
tree it reads +34.6 ps, and every repair from there on aims at 869.5 ps.

What was tried
--------------

Each idea was judged at 833.3 ps after the clock tree stage, on the same
placed database, with placement parasitics:

==================================  ============  =======  ========  ========  ==========  ======
Clock tree stage                    Gate enables  Failing  WNS       TNS       Cells       SLVT
==================================  ============  =======  ========  ========  ==========  ======
As committed                        -10.4 ps      23       -14.5 ps  -544.1    118,950     16.2%
Gates timed at 833.3 ps in repair   +1.8 ps       0        -13.7 ps  -573.4    119,549     20.6%
ICGx1 to ICGx3 only                 -5.4 ps       8        -30.5 ps  -735.1    118,602     21.7%
Both                                +3.3 ps       0        -6.8 ps   -83.0     118,972     19.7%
SLVT gates, timed at 833.3 ps       met           0        -31.3 ps  -1,466.8  119,284     16.3%
==================================  ============  =======  ========  ========  ==========  ======

The small gates sit 25 ps earlier in the tree (170.5 ps ahead of the last
register against 145.1 ps) but need 30 to 40 ps less setup. On their own
they leave the repair aiming at 869.5 ps, and taken through to the final
database they read -30.9 ps with 44 gate enables short at 833.3 ps. The
margin is what closes the class. At the tree stage the small gates made it
cheap (22 cells against 599), but after routing the gated branches behind
them ended later. The clocks check then read 59.5 ps of skew and a port
register 35.4 ps from the mean, against 48.1 and 20.0 ps with the margin
alone, and round 0 read twice the TNS (table below). The margin alone is
therefore the change. SLVT gates were dropped at the tree stage, since the
matcher's partner registers then read -31.3 ps.

Three ideas were not built. A copy of a gate beside each of its leaf
buffers would be clocked about 70 ps later, but the copies change the
netlist that the equivalence and RTL checks compare. One delay buffer fewer
ahead of the AXI tree would launch the configuration registers 16 ps
earlier, within the 5% of the period that the two means may lie apart, but
both trees are meant to end together. An ideal latency on the gates' clock
pins during placement would let the placer see the class, and was left for
a later rebuild.

Change
------

``time_gate_enables_at_eco_period`` (``flow/load.tcl``) raises the setup
uncertainty at every gate's ``CLK`` pin by 36.2 ps, the difference between
the two periods, and keeps the SDC's 25 ps at ``GCLK`` so that the gated
registers keep theirs. The clock tree, route and repair stages call it
before they repair. The SDC and the final stage's figures are unchanged.

Results
-------

Slow corner. Rows marked "flow" use the flow's own parasitics, and the
rounds are timed on the sign-off command's parasitics unless named.

=====================================  ===================  ===================  ===================
Figure                                 Commit 54aee05       Margin, small gates  Margin alone
=====================================  ===================  ===================  ===================
Setup WNS at 869.5 ps, flow            +6.1 ps              +5.3 ps              +6.4 ps
Hold WNS, slow / fast, flow            +7.4 / +1.7 ps       +5.0 / +1.2 ps       +2.5 / +1.0 ps
``clk`` skew, clocks check             45.1 ps              59.5 ps              48.1 ps
Port registers from the mean           18.9 ps              35.4 ps              20.0 ps
Cells, SLVT share (``check_vt.py``)    128,080, 18.7%       128,151, 20.0%       128,026, 20.9%
Setup WNS / TNS at 833.3 ps, flow      -30.1 / -1,174.0     -30.9 / -5,260.2     -29.8 / -3,303.2
Gate enables short at 833.3 ps, flow   25 (worst -30.1)     0                    0
Round 0 setup WNS / TNS                -24.8 / -464.5       -26.1 / -2,062.5     -20.9 / -1,053.3
Round 0 worst gate enable              -24.8 ps             +8.9 ps              +11.5 ps
Round 0 hold WNS at FF                 +0.6 ps              -0.4 ps              not read
Round 1 after its repair               -20.2 ps             -1.6 ps              -10.2 ps
Round 1 setup WNS / TNS                -20.4 / -120.9       -15.5 / -219.2       -17.3 / -286.8
Round 1, flow's parasitics             -25.5 / -436.0       -23.1 / -1,208.8     -19.2 / -1,079.6
Round 1 cells touched, SLVT            189, 18.8%           997, 20.6%           597, 21.2%
Round 2 setup WNS / TNS                not read             -16.8 / -258.8       not run
=====================================  ===================  ===================  ===================

On the margin alone slot 29's gate is still an LVT ICGx8DC, and its enable
reads +13.3 ps at 833.3 ps. The repair took 27.6 ps out of the logic and
sharpened the slew at ``ENA`` from 91 to 28 ps, which cut the gate's setup
from 90.9 to 84.4 ps. It paid for that elsewhere. Ends of the same cones
and their neighbours, the hit-bank records into ``u_matcher.counted`` and
the configuration registers into the slot registers, now miss by up to 20.9
ps at round 0, and the TNS doubles. These are register ends, which the ECO
may change. Round 1's repair reaches -10.2 ps on them before routing, where
on commit 54aee05 it stopped at -20.2 ps on a gate that it could not touch.

In both builds the ECO then stops on the matcher's partner registers
(``partner`` into ``partner``, and ``in_flight`` into ``partner``), at
-17.3 ps after round 1 with the margin alone. With the small gates, round
2's register swaps and resizes took it from -15.5 to -16.8 ps after
routing. This is the class that *Ararat-WM 1.2 GHz timing ECO*, *Results*,
leaves to the RTL or to a later clock at the partner registers. It read
-1.6 ps at the start of run 015 and reads -15.4 to -20.9 ps at round 0 on
the current RTL, so it is now the limit of the 1.2 GHz stepping. It was not
traced in this run.

Unchecked
---------

The margin alone ran no round 2, and its round 0 and round 1 read the
sign-off command's parasitics at SS only, with the flow's own at FF for
round 1's hold repair. Neither rebuilt database had a sign-off run. With
the small gates, one scan hop (``u_matcher.counted[114]`` to the ``SI`` pin
of ``u_arrival.command[33]``) read -0.4 ps of hold at FF on the sign-off
command's parasitics, so hold at FF needs a look on the next rebuild. The
placement-stage latency and the gate copies were not built.
