Rebuild of both steppings from the mended RTL
=============================================

Run 024 lays the block out again from synthesis, because the RTL changed
after release 1.0 and a functional ECO on the routed databases would have
touched every unit. It takes in every change since commit c5c684d:

- the incoming link of a slot whose source still borrows lasts until the
  source's proceed, so a lender is never a partner twice and its next query
  stays held until the borrower has read the lent records;
- a result that fails the lane check no longer writes its bank (the bank
  write moved to cycle 3, behind a 71-bit write register per bank);
- the AXI slave takes a transfer only at an edge with its valids high;
- every assertion is off while ``scan_en`` is high;
- a fallback flight is a partner candidate for every pick, so two waiting
  slots at one pc swap within 33 cycles (review row P1);
- the four-entry parking store (run 022, review row W1);
- the macros' setup and hold checks derated by 10%, ``scan_en`` timed in
  shift mode and 58-track M7 stripes (run 023).

The flow ran with ``make views`` on commit e0a3356 (whose RTL, constraints,
flow and ECO scripts are those of every later commit) in ``build/flow`` at four
threads (synthesis to the hand-off views in about 35 minutes), then the
own checks (``make check_backend check_routed scan-flush xcheck
xcheck-netlist``), and the ECO rounds with ``make eco-round0 eco eco-equiv
eco-views``. The 1.15 GHz database was judged by ``signoff run
signoff/ararat_wm.toml -j 4 --record`` on commit 54aee05.

Synthesis and layout
--------------------

==========================================  ==============  ==============
Figure                                      Run 012/019     Run 024
==========================================  ==============  ==============
Cells after synthesis                       88,784          93,627
Registers (scan flops)                      19,890          21,245
Utilization at floorplan                    60.1%           61.7%
Setup WNS, flow's own, SS                   +5.6 ps         +6.1 ps
Hold WNS, flow's own, FF / SS               +4.6 ps         +1.7 / +7.4 ps
Global route overflow                       0               0
Router markers                              0               0
SLVT share of cells                         21.3%           18.7%
M7 tracks held by the stripes               1,344 (32.6%)   1,392 (33.8%)
Placed cells, no fill or taps               123,749         128,080
Cell area (um2), routed utilization         17,839, 68.5%   18,441, 69.9%
==========================================  ==============  ==============

The outline is that of the freeze (core 259.20 x 162.00 um). The 2,428
cells of the parking store and the 1,168 flops of the banks' write
registers raise the synthesized count to 16.8% over the specification's
estimate of 80,000; ``WAVE_SLOTS`` stays at 33, the least that gives 21
macros. The stitch logs 16 chains: seven of 1,409 flops, eight of 1,410 and
chain 15 with the 102 flops of ``axi_clk``.

The own checks passed::

   ok SLVT share 18.7 % against the aim of 25 %
   ok 24 stripes, 3018547 signal shapes, 55688 on M7, 0 in a stripe
   ok clk slow: 1384 port registers, insertion 239.5 to 275.3 ps, worst 18.9 ps from the mean at u_arrival.inbox[8]$_DFF_P_/CLK (bound 43.5 ps)
   ok   130898 signal nets routed, none without wiring
   ok   no router marker in build/flow/repair/drc.rpt
   scan-flush: PASS, 16 chains, 21245 flops, 1538 shifts, 3379 bits compared, 4 s
   xcheck-netlist: PASS, 26 control outputs at 47 edges, 0 unknown, 1 s

The scan flush bench now also holds the tester rule behind shift mode's
multicycle path from ``scan_en`` to ``scan_out``. With ``scan_en`` raised
at 1,015 ns in a copy of the bench, the first compare stops the run::

   FATAL: scan_flush_tb.sv:130: scan_out sampled at 1020000, less than one shift cycle after scan_en rose at 1015000

1.15 GHz sign-off
-----------------

The whole run started at 05:34, alone in its command but beside the ECO
rounds, a clean-checkout CI run and a flow run for run 025. These checks
reported::

   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  crossings    5 of 5 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 412 s
   PASS  equiv        6 of 6 items passed, 1088 s
   PASS  coverage     3 of 3 items passed, 1780 s
   PASS  parasitics   3 of 3 items passed, 1855 s
   PASS  slack        36 of 36 items passed, 1860 s
   PASS  corners      11 of 11 items passed, 1861 s
   PASS  power        4 of 4 items passed, 1982 s
   PASS  macros       11 of 11 items passed, 2273 s
   PASS  ir           2 of 2 items passed, 2364 s

About 40 minutes in, the kernel ended the command's own process for memory
(``Out of memory: Killed process 16044 (python3) ... anon-rss:8652000kB``),
while its constraint audit, the ECO's slack run and a bench build ran
beside it. The audit's timing sessions ran on as orphans and were stopped
at 07:39. The run has no verdict and wrote no ``report.json``, so
``runs/signoff.csv`` keeps run 019's rows, and the drc, gatesim, rtl,
mutants, clocks, electrical, routing, goals and constraint audit checks did
not report. From the files the run left, the worst slacks are +11.8 ps
setup at SS and +0.7 ps hold at FF in func mode (+0.7 ps in shift mode too),
and the static drop is 2.23% on VDD and 2.16% on VSS.

This run's bench was that of commit 54aee05, on which the mutants check of
a clean-checkout CI run caught 25 of 30, one short of the bar. The survivor
was the parking store's age rule for its fourth entry, and the bench of
commit 4284d59 catches it: a clean checkout of that commit passes ``make
ci-function`` with 26 of 30 and 17 of 20 caught, 99.6% of lines and 97.8%
of branches, and these bench figures::

   bench_ingest_lanes_per_kcycle=3986.5 bench_decisions_per_kcycle=1000
   bench_writeback_burst_lanes_per_kcycle=8000 bench_decision_latency_cycles=9
   bench_swap_ingest_lanes_per_kcycle=3202.1 bench_noswap_ingest_lanes_per_kcycle=3950.6


A later run on commit 6f3da58, ``signoff run signoff/ararat_wm.toml -j 4
--only lock,design,bench,mutants,routing,electrical,clocks,goals --out
build/signoff/partial``, judged the same database with the current bench::

   PASS  bench        16 of 16 items passed, 742 s
   PASS  routing      6 of 6 items passed, 1083 s
   PASS  mutants      2 of 2 items passed, 1136 s
   PASS  electrical   13 of 13 items passed, 1212 s

Its clocks check runs with the constraint audit and had not reported when
the run was stopped for the landing, so goals did not report either.

1.2 GHz ECO
-----------

Round 0 times the 1.15 GHz database at 833.3 ps on the sign-off command's
parasitics: -24.8 ps, TNS -464.5 ps. The worst ends are new to the rounds,
the enables of the slots' clock gates behind the swap decision::

   u_axi_regs.cfg_min_gain[4]$_DFFE_PP_/QN -> u_scoreboard.g_slot[29].u_lanes_gate.u_icg/ENA
     launch clock 279.27 ps (axi_clk), capture clock 145.53 ps, library setup -90.96 ps
     24 cells, all SLVT, slack -25.52 ps (round 1, own extraction)

==============================  ============  ============  ============
Slow corner unless named        Round 0       Round 1       Round 2
==============================  ============  ============  ============
Setup WNS, start                -24.8 ps      -24.8 ps      -20.4 ps
Setup TNS, start                -464.5 ps     -464.5 ps     -120.9 ps
After the repair, own timer     n/a           -20.2 ps      -19.7 ps
Setup WNS, own extraction       n/a           -25.5 ps      -24.8 ps
Hold WNS, fast, own extraction  n/a           +1.7 ps       +1.7 ps
Vt swaps / resizes / moves      0             177 / 12 / 5  131 / 2 / 1
SLVT share                      18.7%         18.8%         18.9%
Router markers                  0             0             0
==============================  ============  ============  ============

Both rounds are proved equal to the RTL by the project's equivalence job
(``make eco-equiv``, EQUIVALENT, exit 0, for each round). ``signoff run
signoff/ararat_wm_eco.toml -j 2 --only slack,electrical -D flow=build/flow
-D eco=build/flow/eco/round2`` reads::

   OPEN  slack        35 of 36 items passed, 1678 s
           fail setup/func/SS: -0.019616 ns (at least 0), u_axi_regs.cfg_min_gain[4]$_DFFE_PP_/QN to
           u_scoreboard.g_slot[29].u_lanes_gate.u_icg/ENA; 18 of 44383 endpoints miss, by 0.07885 ns in all
   PASS  electrical   13 of 13 items passed, 1675 s
   figures: period_ns=0.8333 setup_slack_ns=-0.019616 hold_slack_ns=0.000663

An earlier ``--only slack,frozen,electrical`` run on the same round passed
frozen (6 of 6), and its timing sessions were killed by the kernel for
memory while a bench build and a flow run shared the machine. The repair
gains about 5 ps on the gate enables before routing and loses it on the
new wires. The tree builder sized 148 of the 197 gates to ICGx8DC, and the
gates' clock arrives 101 ps before their registers'; the ECO freezes both.
Run 025 traces the class. No third round was made, and the 1.2 GHz
database had no whole sign-off run in this run: the 1.15 GHz run took the
machine until the landing, and two whole runs side by side do not fit its
memory (runs/017, 021).
