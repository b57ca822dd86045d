First whole sign-off run on the routed database
===============================================

The flow at commit 29ca467 (the SRAM gap of run 007 in the committed macro
placement) was run through GDS and views, and ``make check_backend`` held
the result to the own clock, Vt and M7 checks. The database equals run 007's
third run figure for figure, so the flow repeats exactly at four threads::

   slow_setup_wns_ps 2.6     slow_hold_wns_ps 13.2
   fast_setup_wns_ps 159.8   fast_hold_wns_ps 2.2
   ok SLVT share 19.7 % against the aim of 25 %
   ok 24 stripes, 3070832 signal shapes, 91183 on M7, 0 in a stripe

The sign-off command ran whole (``signoff run signoff/ararat_wm.toml -j 6``)
on a copy of that tree and database. The lines it had printed when this
record was written:

::

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   FAIL  structure    4 of 6 items passed
           fail constant_output: ... s_axi_bresp[0], s_axi_rresp[0]
           fail unread_input: 22 unread inputs ... s_axi_araddr[0], ...
   PASS  grid         7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_arrival.u_parked_gate.u_icg/SE 0.357 ns (at most 0.32)
           fail port_buffers: 178 ports meet logic with no buffer or pad between
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.009 % (at most 3), 42.1 mV at u_hit_store.g_bank[5].u_bank.u_macro
           fail drop/VSS: 5.9177 % (at most 3), 41.4 mV at u_hit_store.g_bank[6].u_bank.u_macro
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed

Setup and hold pass in both modes at the slow and fast corners with the
command's own extraction, so the block meets 1.15 GHz as routed. The other
checks (drc, mutants, clocks, sdc, constrained, exceptions, goals) had not
reported yet, and their outcome is not claimed
here.

Causes and fixes
----------------

Structure: bit 0 of both AXI responses is always 0 (OKAY or SLVERR), and the
byte offset, the upper data half and its strobes are never read, because the
registers are word aligned and at most 16 bits wide. Both are now listed
under ``[[allow]]`` with that reason.

Electrical: the flow buffers no port, and the scan-enable branch of one clock
gate ends 12 % over the slew limit after routing. A first try put
``buffer_ports`` and a slew margin into placement and a slew margin into the
repair at global route. The route stage then read setup 146 ps short after
its repair (64 ps before it), and 210 ps short with the margin at placement
alone, so the stage stopped at its gate and both changes were taken back.
The worst path after that repair ran from a bank write-queue entry to the
scoreboard's commit register (``u_hit_store.g_bank[0].g_entry[0].stored[65]``
to ``u_scoreboard.commit_taken[0]``, 40 ps short before hold repair). The
port buffers and the slew margin stand in ``signoff/pending``.

IR drop: the drop peaks at the east column of hit banks, where eighteen
macros of 1.5 mW each share the straps, at 6.0 % against 3 %. The grid over
the SRAM columns needs more straps.

=========================  ===============
Figure                     This run
=========================  ===============
Setup WNS, slow corner     +2.6 ps
Hold WNS, fast corner      +2.2 ps
Router markers             0
Cells (no fill or taps)    118,790
SLVT share                 19.7 %
Static IR drop, VDD        6.01 %
Static IR drop, VSS        5.92 %
=========================  ===============
