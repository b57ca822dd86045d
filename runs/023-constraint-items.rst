Macro check derates, scan_en in shift mode and the M7 share
===========================================================

Run 023 is the flow of commit d0df93c (the constraint changes on the RTL of
release 1.0) from synthesis through the final database (``make report`` and ``make final``, ``BUILD=build/flow``) on the
current RTL. It takes three constraint and floorplan items that were weaker
than the specification: the macros' setup and hold checks carried no derate,
``scan_en`` was held by case analysis in both modes, and the M7 stripes
held 1,344 tracks, 29 short of a third. No whole sign-off run was made,
since the block is laid out again once the other changes of the same
rebuild are in, but its slack and electrical checks were run on the final
database.

Macro check derates
-------------------

Both SDC files derated the macros' delays by 10% with ``-cell_delay``, but
not their timing checks, so the 50 ps setup and hold of the typical-only
Liberty stood as they were. Each macro now also gets ``-cell_check`` derates
of 1.10, early and late. OpenSTA scales a hold check by the early factor,
so the early factor must be above 1 to widen the hold time. The timer on a
``DFFHQNx1_ASAP7_75t_L`` driving ``ce_in`` of ``fakeram_256x128`` at the
slow corner reads::

   before:  -50.00  819.50   library setup time      50.00  50.00   library hold time
   after:   -55.00  814.50   library setup time      55.00  55.00   library hold time

The clock-to-output at ``rd_out[0]`` stays at 239.80 ps.

scan_en in shift mode
---------------------

With ``scan_en`` held at 1, the timer on the placed database reported "No
paths found" from ``scan_en`` to any ``SE`` pin, clock gate or scan output.
Shift mode now leaves it free with the 50% input delay of the core ports.
Two things then needed a change. The path from ``scan_en`` through a
scan-output gate to ``scan_out`` joins two half-period budgets and read
-136.70 ps on ``scan_out[13]``, so it gets two shift periods, as the tester
keeps ``scan_en`` high for a whole cycle before it samples ``scan_out``.
The first routing then showed one hold miss at the fast corner, on a flop
driven straight from the tree's root buffer::

   u_scoreboard.g_slot[20].traversing[28]$_SDFF_PP0_/SE  200.04  175.93  -24.11 (VIOLATED)

The route stage now repairs the hold of ``scan_en`` with the case analysis
lifted, which put one ``HB4xp67_ASAP7_75t_L`` on that pin. On the final
database, with the flow's parasitics and propagated clocks, shift mode reads:

==========================================  ==============  ==============
Shift mode, ``scan_en`` free                SS              FF
==========================================  ==============  ==============
Worst setup from ``scan_en`` to an ``SE``   +3,617.2 ps     +4,212.7 ps
Worst ``scan_out`` setup                    +9,659.5 ps     +9,763.8 ps
Hold misses at ``SE`` pins                  0               0
That pin's hold                             +40.07 ps       +15.85 ps
Worst hold, whole mode                      +16.41 ps       +4.05 ps
==========================================  ==============  ==============

The sign-off command's early run on the placed DEF passes its sdc,
constrained and exceptions checks with both modes' new lines. It notes that
the multicycle path rests on the project's own proof, which here is the
tester rule of *Ararat-WM interface*, *Scan*.

M7 share
--------

The stripes now take 58 of the 168 tracks of each period in place of 56.
The floorplan check reads::

   ok   M7 stripes block 33.8 % of the tracks (1392 of 4118) in 24 even stripes

and on the same DEF with every stripe cut back to 56 tracks::

   MISS M7 stripes block 32.6 % of the tracks (1344 of 4118) in 24 stripes

The routed database keeps every signal shape out of the stripes (``ok 24
stripes, 2990095 signal shapes, 63644 on M7, 0 in a stripe``, against 71,505
on M7 in run 019). Global routing had no overflow. 5,774 gcell edges went
past the adjusted capacity by 6,179 tracks, all within the full capacity.

Flow results
------------

The flow's own figures, against run 012's (the database that run 017
rebuilt and run 019 judged):

==========================================  ==============  ==============
Slow corner unless named                    Run 012         Run 023
==========================================  ==============  ==============
Setup WNS, final                            +5.6 ps         +12.3 ps
Hold WNS, final, fast                       +4.6 ps         +4.0 ps
Global route overflow                       0               0
Router markers                              0               0
M7 tracks held by the stripes               1,344 (32.6%)   1,392 (33.8%)
==========================================  ==============  ==============

The final database holds 122,327 cells besides taps and fill, of
17,665.5 um2.

The worst paths at the macros on the final database, timed with the
constraints before and after the check derates:

========================================================  ==========  ==========
Macro path                                                Before      After
========================================================  ==========  ==========
Into a macro, setup, SS (reconvergence 2, ``wd_in[95]``)  +326.98 ps  +321.98 ps
Into a macro, hold, SS (hit bank 14, ``wd_in[16]``)       +68.04 ps   +63.04 ps
Into a macro, hold, FF (hit bank 0, ``addr_in[6]``)       +16.68 ps   +11.68 ps
Out of a macro, setup, SS (hit bank 3, ``rd_out[11]``)    +501.53 ps  +501.53 ps
Out of a macro, hold, SS (reconvergence 2)                +144.68 ps  +144.68 ps
========================================================  ==========  ==========

The worst setup path of the block (+12.71 ps in this timing) runs from the
matcher's ``broadcast`` registers into its ``gain`` registers, away from the
macros, so the derates cost the block's WNS nothing.

Sign-off slack
--------------

``signoff run signoff/ararat_wm.toml -j 4 --only slack,electrical --out
build/signoff/slack`` on this database took 17 minutes and passed 36 of 36
slack items and 13 of 13 electrical items. It notes that paths touching the
two macros are estimates, since their timing views are typical only.

==================  ==============  ==============
Sign-off slack      Run 019         Run 023
==================  ==============  ==============
Setup, func, SS     +15.5 ps        +20.6 ps
Hold, func, FF      +4.0 ps         +3.3 ps
Setup, shift, SS    +811.0 ps       +808.8 ps
Hold, shift, FF     not recorded    +3.3 ps
==================  ==============  ==============

The worst setup path is the one above (``u_matcher.broadcast[205]`` to
``u_matcher.gain[124]``), and the worst hold path at FF runs from one scan
flop to the next in a chain (``u_scoreboard.g_slot[13].group[11]`` to
``g_slot[12].group[11]``, ``SI``) in both modes.

What was not run
----------------

No other sign-off check than these and the early ones, no equivalence,
scan flush, GDS, views or ECO round was made on this database. The 1.2 GHz
configuration reads the same SDC files, and its early run on the same
placed DEF passes the same three checks at 833.3 ps. The multicycle path
from ``scan_en`` to ``scan_out`` rests on the tester rule and is not
proved. The figures above rest on the macros' typical-only Liberty and are
estimates.
