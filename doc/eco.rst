============================
Ararat-WM 1.2 GHz timing ECO
============================

The second stepping runs the same RTL at 1.2 GHz. We do not rebuild the
layout for it. We start from the routed database that was judged at
1.15 GHz and change it in at most three scripted rounds, each of which may
resize cells, swap them between LVT and SLVT, add buffers and move cells,
and then reroutes the touched nets, fills the rows again and writes the
database, GDS and views. Everything that the first stepping fixed stays as
it was, so the parent's floorplan, pins and clock plan need no change.

Period and budgets
==================

The core period is 833.3 ps. ``constraints/func.sdc`` and
``constraints/shift.sdc`` read it from ``CORE_PERIOD_PS``, which the ECO's
make include and the sign-off configuration ``signoff/ararat_wm_eco.toml``
both set. Without that variable the SDC stays at 869.5 ps, so the frozen
flow still rebuilds the 1.15 GHz database unchanged. ``axi_clk`` is twice
the core period, 1666.6 ps, and is never rounded, so that a path between
the two clocks keeps exactly one core cycle.

The port budgets scale with the period:

===================  ===========  =================
Ports                Share        Budget at 1.2 GHz
===================  ===========  =================
``trv_*``            40 %         333.3 ps
``seq_*``            45 %         375.0 ps
``iss_*``            45 %         375.0 ps
``wb_*``             55 %         458.3 ps
``s_axi_*``          50 % of AXI  833.3 ps
``scan_*``           50 %         416.7 ps
Resets               one period   833.3 ps
===================  ===========  =================

Frozen items
============

=============================  ====================================================
Item                           Held by
=============================  ====================================================
RTL and constraints            not edited; sign-off's lock, ``equiv`` and ``rtl``
                               checks and the flow's equivalence job on each round
Macro placement                ``scripts/check_macros_fixed.py`` against the start DEF
Ports, pins, pin order         sign-off ``frozen`` (``ports``, ``pins``, ``pin_order``)
Outline                        sign-off ``frozen`` (``outline``)
Logic                          sign-off ``frozen`` (``logic``): sizes, buffers and
                               pin swaps only
Clock tree                     sign-off ``frozen`` (``clock_tree``); the rounds keep
                               every clock net, its drivers and every register
                               from repair
M7 reservation                 the stripes are obstructions of the database, which
                               the router keeps; the LEF view opens all 24
=============================  ====================================================

The ``frozen`` check cannot hold the macros in place while other cells move,
which is why the macro check is our own. It compares each macro's location
and orientation in the round's DEF with the start DEF, and fails on any
difference, a missing or new macro, a macro that is not ``FIXED``, a file
that cannot be read or a component line that cannot be parsed.

Rounds
======

Round 0 changes nothing. The sign-off command extracts the start database
(``signoff run signoff/ararat_wm_eco.toml --only parasitics``), and
``eco/round0.tcl`` times it at 833.3 ps with that SPEF. It writes every end
within 150 ps of a setup miss at the slow corner and within 30 ps of a hold
miss, and the worst path of each named class: the matcher's gain-to-partner
path, SRAM reads and writes, and the ports of each group against their
budgets. ``eco/paths.py`` prints the classes and groups the failing ends by
start and end register. Each later round is planned from that report, not
from a sweep of repair settings.

Round 1 goes after the failing register paths. It works in this order:

1. The clock nets, their drivers and every register are kept from repair,
   so the tree and its sinks cannot change.
2. LVT cells on the worst path of each end that misses by more than the
   margin are swapped to SLVT. A swap keeps the footprint and the pins, so
   no cell moves. Hold buffers keep their flavour.
3. Repair sizes, buffers and swaps pins on what still misses. Its last
   steps, which would retune the clock tree on a miss under 4 %, are left
   out. Hold is repaired only where it fails, because a hold repair with
   nothing to mend still pads thousands of ends that meet it narrowly.
4. Every unchanged cell is set ``LOCKED`` while the new and resized cells
   are legalized, and ``PLACED`` again after. Without the lock the placer
   makes room by moving cells that the round never touched.
5. The nets on moved, resized and new cells lose their wires and are routed
   again incrementally. Clock nets keep theirs, but the router may still
   shift the wiring of clock nets beside the rerouted ones (37 of 1,870 in
   the trial). The tree's cells, places and sinks stay. A router marker
   stops the round.
6. The rows are filled again, and the database, DEF, netlist and SPEF are
   written as the flow's final stage writes them.

The setup margin of round 1 is 3 ps. With the same SPEF, the router's timer
and sign-off agreed within 0.3 ps on most of the 335 ends that run 011 met
by less than 50 ps, and sign-off read 115 of them 1 to 21 ps better, 106
of these launched from the hit banks. On the worst one (into
``u_matcher.picture[150]``) the router's timer takes a slower branch
through a heavily loaded AO331 gate. Sign-off read none worse, so the
margin is left for the new wires.

Round 2 is planned from round 1's result on the sign-off command's
extraction of it. On run 012 round 1 left 18 ends short, all through cells
that are SLVT already, so round 2 first swaps the registers at the ends of
every path under its margin (``eco/swaps.tcl``), which round 1 kept from
repair with the clock tree. A register's swap keeps its footprint, its pins
and its clock pin, so no wire moves, and a swapped register that starts a
hold miss at either corner goes back to LVT. Round 2 then sizes and buffers
as round 1 does, with a margin of 8 ps for the cost of new wires, which was
7 to 11 ps in round 1. A third round is written only where a report shows
what it could gain (runs/015).

``eco/probe.tcl`` (``make eco-probe``) tries on the last round, in memory,
the kinds of change that the frozen design still allows and the rounds have
not made: other drive strengths of the registers at both ends of the short
paths, other sizes of the logic cells on them judged on sign-off's
parasitics, cell moves of 2 to 10 um along them, and a wide-wire rule on
their long nets. It served to look for a third round on release 1.0's
database (runs/018). On the current database round 2 meets the period, so
there is no round 3.

Results
=======

The rounds' opening comments describe the paths of release 1.0's
database, for which they were written; the scripts run unchanged on every
later database. On the database that the flow of commit d707a93 builds
(runs/028), setup and hold are read by the ECO's own timer at the slow
corner, at the start of each round on the sign-off command's parasitics of
the round before, and after the round on the round's own extraction.

==============================  ============  ============  ============
Figure                          Round 0       Round 1       Round 2
==============================  ============  ============  ============
Setup WNS, start                -13.8 ps      -13.8 ps      -1.3 ps
Setup TNS, start                -100.1 ps     -100.1 ps     -1.4 ps
Setup WNS before routing        n/a           +3.0 ps       +3.3 ps
Setup WNS, own extraction       n/a           -12.6 ps      -8.5 ps
Setup WNS, sign-off parasitics  -13.8 ps      -1.3 ps       +2.5 ps
Hold WNS at the start, FF / SS  +1.9 / +9.1   +1.9 / +9.1   +1.9 / +9.1
Cells touched in the round      0             49            120
SLVT share                      23.9%         23.9%         23.9%
Router markers                  0             0             0
==============================  ============  ============  ============

Round 0 finds 21 ends short, all between registers: slot depth registers
into the reconvergence stacks' address registers and the parking store,
and displaced-lane registers into the matcher's step registers. Every port
and macro class meets its budget. Round 1 swaps 20 cells to SLVT and
resizes 29, and round 2 swaps 64 (13 of them registers) and resizes 54.
The own extraction reads every round about 11 ps worse than the sign-off
command's parasitics, as it reads the start (-22.1 against -13.8 ps), so
the rounds are judged on the latter. Round 2 is the 1.2 GHz database; its
whole sign-off run is in runs/028.

The rounds of earlier databases are recorded in runs/015, 018 and 020
(release 1.0), runs/024 to 026 (the rebuild after the five port faults)
and runs/027, where the flow's LVT clock tree left round 1 at -35.5 and
-40.5 ps.

One weakness of round 2's register swap is known from reading the script.
OpenSTA lists a path's pins from its end back to its start, so
``eco_swap_registers`` takes the end register twice and never the start
register, and ``eco_keep_hold`` looks at the end of each hold miss rather
than the register that launches it. The script is left as it is, because
round 2 must rebuild exactly.

Counting the limits
===================

At most 5 % of the start's instances may be touched over all rounds
together. The count is of logic cells. Fill, decap and tap cells are
removed and placed again in every round, so they are not counted. The
denominator is the start's placed cells without fill and taps, 126,884 on
the database of runs/028. The numerator is the sum of the ``frozen`` check's
figures ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved``. Since the frozen start is always the 1.15 GHz database,
these figures already cover all rounds, and a cell that is both resized and
moved counts twice. A Vt swap counts as a resize, and fill is not counted
(both seen in the trial on run 011). The goal ``eco_touched_pct`` in
``signoff/ararat_wm_eco.toml`` holds the share to 5 %.

Each round also writes its own count to ``eco.rpt``, against the database
it started from, with Vt swaps apart from other resizes. For example, the
trial round 1 on run 011 swapped 328 cells, resized 99 and moved 38, which
touched 434 cells (0.35 %), since some cells were both swapped and moved.
The ``frozen`` check counted the same database as 427 resized and 38
moved, 0.38 % of 123,731.

The SLVT share may not exceed 35 % of the cells after any round.
``scripts/check_vt.py`` counts it on the round's netlist, with fill, decap
and tap cells left out, and the make include runs it after every round.
The database of runs/028 starts at 23.9 %.

Running it
==========

``eco/eco.mk`` is included by the top Makefile after ``flow/backend.mk``.
``make eco`` runs round 0 and then every ``eco/roundN.tcl`` in order, each a
stage with its own content stamp, and checks the Vt share and the macros
after each round. ``make eco-equiv`` proves each round's netlist equal to
the RTL, and ``make eco-views`` writes the last round's GDS, LEF with the
24 M7 stripes open, Liberty for each corner in a session of its own,
netlist, SPEF for each corner and SDC for each mode. The results lie in
``build/flow/eco/roundN`` (``$(BUILD)/eco``), and ``ECO_START`` names another
start DEF where the flow's final one is not meant.

A round is signed off with a whole run on its folder::

   signoff run signoff/ararat_wm_eco.toml -D eco=build/flow/eco/round1

The tool-specific repair of a round is in ``tools/`` (see the tools
README). Where the make include does not name it, the rounds use plain
repair commands.
