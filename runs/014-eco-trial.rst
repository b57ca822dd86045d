Trial of the 1.2 GHz timing ECO on run 011
==========================================

This is a trial, not a round of the ECO. The database that will be signed
off at 1.15 GHz was still being rebuilt, so we ran round 0 and a trial
round 1 on run 011's routed database
(``build/flow011/final/ararat_wm.odb``), which is a close stand-in. Every
figure below is of run 011 or of a trial database made from it, in the
trial's own build folder. The ECO scripts are those of ``eco/``, run by
hand with the same variables that ``eco/eco.mk`` sets.

Round 0
-------

We timed run 011 at 833.3 ps with the sign-off command's extraction of it,
from its whole run (``SS.spef`` and ``FF.spef`` under its ``parasitics``
folder), using ``eco/round0.tcl`` and ``eco/paths.py``. Setup is at the slow
corner and hold at the fast one.

======================================  ========  ========  ===========================================
Class (budget at 1.2 GHz)               Setup     Hold FF   Worst setup path
======================================  ========  ========  ===========================================
Matcher, gain to partner                -1.7 ps   +100.6    ``gain[197]`` to ``partner[1]``
SRAM reads                              +453.5    +167.8    hit bank 3 ``rd_out[48]`` to ``data[48]``
SRAM writes                             +305.7    +3.7      reconvergence ``addr[0]`` into SRAM 1
``trv`` in, out (333 ps)                +85.2     +15.2     ``trv_valid`` into the ingest clock gate
``seq`` in, out (375 ps)                +44.2     +14.7     ``seq_valid`` into the inbox clock gate
``iss`` in, out (375 ps)                +29.4     +24.4     ``u_decide.head[52]`` to ``iss_pc[13]``
``wb`` out (458 ps)                     +113.3    +21.9     ``wb_data[108]``
``s_axi`` in, out (833 ps, axi_clk)     +542.2    +4.4      ``s_axi_bready`` to the AXI state
``scan_in`` (417 ps)                    +178.1    +50.2     ``scan_in[15]`` to an AXI register's SI
======================================  ========  ========  ===========================================

Setup WNS is -27.8 ps and TNS -734.9 ps over 106 ends, all between
registers. Hold WNS is +3.7 ps at the fast corner and +11.4 ps at the slow
one. The failing ends, grouped by start and end register:

====  ========  =========  ===================================================================
Ends  Worst     TNS        Registers
====  ========  =========  ===================================================================
20    -27.8     -196.1     hit-bank entry 0 (``stored``) to ``u_matcher.picture``
6     -19.5     -40.6      ``u_scoreboard`` ``displaced_lanes`` to ``u_matcher.gain``
7     -18.6     -52.2      hit-bank entry 0 to ``u_scoreboard`` ``backing_off``
26    -16.7     -217.2     ``u_ingest.head_result`` to the hit-bank entries
15    -8.2      -40.6      ``u_matcher.partner`` to ``u_matcher.partner``
32    -15.8     -188.2     13 smaller groups, from the hit-bank entries and the scoreboard into
                           the decision, commit, counted and clock-gate registers
====  ========  =========  ===================================================================

So round 1 had to take about 30 ps out of a hundred register paths, with
the ports, the SRAM paths and hold left alone. Most cells on these paths
were SLVT already, and several hit-bank paths run through hold buffers that
keep other ends of the same registers from missing hold.

The same script at 869.5 ps gives +8.4 ps of setup, where the sign-off run
of run 011 read +16.7 ps. Over the 335 ends that met by less than 50 ps,
sign-off was never worse by more than 0.3 ps and read 115 of them 1 to 21
ps better, 106 of these launched from the hit banks. On the worst, into
``u_matcher.picture[150]``, the router's timer (8.4 ps) takes a branch
through an AO331 gate with a 71 ps input slew that sign-off's timer puts
10 ps faster. The gain-to-partner path agreed to 0.1 ps. So the ECO's
timing is pessimistic where it differs, and round 1 needs only a small
margin (3 ps).

Trial round 1
-------------

``eco/round1.tcl`` first kept the clock nets, their 1,870 drivers and every
register from repair (21,724 cells). It then swapped the LVT cells on the
worst path of each of the 136 ends under 3 ps to SLVT (319 cells), which
took setup from -27.8 to -15.2 ps and TNS from -734.9 to -146.4 ps on the
unchanged wires. Repair then resized 113 cells (63 up, 39 down, 11 Vt)
and reached +2.0 ps on the same wires. Hold was not repaired, since it did
not fail. Legalization moved 38 cells with every other cell locked, and
the router left no marker.

A first try also ran hold repair with a margin of 2 ps although nothing
failed. The layout tool then padded 3,116 ends that met hold narrowly with
2,290 buffers, and we stopped it. Hold is now repaired only where it fails.

We ran round 1 twice. In the first run (1a) the Vt swaps came after the
incremental routing session had opened, and the session took the wires off
1,004 nets of swapped cells although their pins stayed in place. In the
second (1b, the script as committed) the swaps come before it, and 37 nets
lost their wires. Both runs made the same changes.

======================================  =============  =============  =============
                                        Run 011        Trial 1a       Trial 1b
======================================  =============  =============  =============
Setup WNS, SS, sign-off extraction      -27.8 ps       -10.3 ps       not run
Setup TNS, SS, sign-off extraction      -734.9 ps      -40.8 ps       not run
Hold WNS, FF, sign-off extraction       +3.7 ps        +3.9 ps        not run
Hold WNS, SS, sign-off extraction       +11.4 ps       +11.0 ps       not run
Setup WNS, SS, flow's extraction        -30.1 ps       -20.2 ps       -22.2 ps
Setup TNS, SS, flow's extraction        -2,071.6 ps    -526.3 ps      -753.9 ps
Hold WNS, FF, flow's extraction         +4.6 ps        +4.6 ps        +4.6 ps
Cells added, removed                    n/a            0, 0           0, 0
Cells Vt-swapped, resized, moved        n/a            328, 99, 38    328, 99, 38
Cells touched (share of 123,731)        n/a            434 (0.35 %)   434 (0.35 %)
SLVT share                              21.3 %         21.6 %         21.6 %
Nets whose wires were taken off         n/a            1,004 + 241    37 + 241
Clock nets with changed wiring          n/a            34 of 1,870    37 of 1,870
Router markers                          0              0              0
Run time of the round                   n/a            160 s          289 s
======================================  =============  =============  =============

Timing with sign-off extraction is our ECO timing script on the sign-off
command's ``--only parasitics`` SPEF of the database, not a sign-off slack
check. For trial 1a that run opened six timing sessions after writing the
SPEF, more than the four threads a job may take here, so we stopped it
once the SPEF was written, and its parasitics check gave no verdict.
``eco/eco.mk`` now passes ``-j`` to it. Trial 1b was not extracted by the
sign-off command for lack of time. The flow's own extraction reads every database about 10 ps worse
than sign-off's, and far more ends under 0, so the rounds are planned on
sign-off's. The counts compare each cell with the start, so a cell that
was swapped and then resized counts once, as resized. The run times are wall clock on the shared
machine at four threads.

Trial 1a left 15 ends short with sign-off extraction: two hit-bank paths
into ``backing_off`` (-10.3 ps and -3.2 ps), twelve
``u_matcher.partner`` to ``partner`` paths (worst -3.8 ps) and one into
``u_decide.second`` (-2.7 ps). Repair had closed them on the old wires with
2 ps in hand, so the new wires cost about 12 ps on the worst path. The
hit-bank paths are among those that sign-off reads up to 21 ps better, so
only a sign-off slack run can tell how many remain.

Checks on trial 1a
------------------

The netlist of trial 1a is equivalent to the RTL (the flow's equivalence
job, ``make equiv``, in about two minutes: EQUIVALENT, exit 0). The Vt
check passes at 21.6 %, and the macro check passes (21 macros at the same
place and orientation, FIXED). The macro check fails on a copy of run
011's DEF with SRAM ``u_reconv.g_macro[1]`` moved by 0.216 um::

   $ python3 scripts/check_macros_fixed.py build/flow011/final/ararat_wm.def moved_macro.def
   MISS u_reconv.g_macro\[1\].u_stack.u_macro at (51192 79920) N, was at (50976 79920) N
   MISS 1 macro differences between build/flow011/final/ararat_wm.def and moved_macro.def
   exit 1

It also fails on a missing file and on a component line that it cannot
parse.

The sign-off command's ``frozen`` check on trial 1a
(``signoff run signoff/ararat_wm_eco.toml --only frozen -D flow=build/flow011
-D eco=...``, 685 s) passes all six items (ports, pins, pin order, outline,
logic, clock tree) with no change. Its figures are ``cells_added`` 0,
``cells_removed`` 0, ``cells_resized`` 427, ``cells_moved`` 38 and
``nets_rerouted`` 2,828. So a Vt swap counts as a resize (328 + 99), and
fill is not counted. The goal ``eco_touched_pct`` would read 0.38 %.

What was not done
-----------------

No sign-off slack, timing or whole run was made on a trial database, and
no GDS or views were written for one. The goals of
``signoff/ararat_wm_eco.toml`` were validated but not run. ``make eco`` itself was only
dry-run (``make -n``). Round 2 was not needed for the plan and was not
written. The clock nets' changed wiring comes from the router moving
neighbouring wires. The clock cells, their places and their sinks did
not change, which the frozen check confirms.
