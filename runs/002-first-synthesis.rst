First synthesis and placement at 48 wave slots
==============================================

The first complete RTL was synthesized at ``WAVE_SLOTS = 48`` and taken
through floorplan, power grid, scan and placement. The design list still
lacked ``rtl/wm_arrival.sv``, which was added on the command line.

Synthesis gave 122,805 cells, 53 % over the planned 80,000 (from
``scripts/cell_count.py``)::

   standard cells             122784
     buffers                  357
     registers                25049
     without buffers and ties 122426
   macros                     21
   off target                 +53.0%

Every register is a DFFHQN, so the layout swapped 25,049 flops for SDFH.
With their area the outline came to 282.96 x 177.12 um at 60.0 %.

Placed timing at the slow corner, with ideal clocks, missed by 46 ps
(the limit for placement is 43 ps, 5 % of the period)::

   setup_wns_ps -46.0
   setup_tns_ps -941.6

The failing ends came from two places in the RTL, and the flow was left
as it was:

===============================================  ========================================  ========
Start                                            End                                       Slack
===============================================  ========================================  ========
``u_decide.job_xmask[28]``                       ``u_reconv.g_macro[1].addr[2]``           -46.0 ps
``u_decide.job_xmask[28]``                       ``u_reconv.g_macro[0].addr[2]``           -44.8 ps
``u_hit_store.g_bank[0].g_entry[0].stored[68]``  ``u_scoreboard.protocol_error_count[2]``  -41.1 ps
``u_hit_store.g_bank[5].g_entry[0].stored[66]``  ``u_scoreboard.protocol_error_count[1]``  -40.5 ps
===============================================  ========================================  ========

The early sign-off run on the placed DEF passed lock, placement (taps),
exceptions, constrained and sdc in 15 minutes. SLVT cells were 12.9 % of
the netlist and 19.9 % after repair. Equivalence was not run on this
netlist, because the RTL moved on while it was placed.
