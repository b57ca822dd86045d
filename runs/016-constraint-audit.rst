Constraint audit on the routed database
=======================================

In run 011's whole sign-off run the four checks that audit the constraints
(sdc, exceptions, constrained, clocks) ended in errors::

   ERROR sdc          0 of 1 items passed, 6271 s
           error run: openroad had not finished after 60 minutes (patience = 3
           triples every time-out); see .../timing/func/SS/audit.log

They pass on the placed DEF in CI's early run in 12 minutes. This record
times them alone on run 011's routed database, with ``patience = 8`` in
``signoff/ararat_wm.toml`` (eight hours for each tool call, against the
default of one)::

   signoff run signoff/ararat_wm.toml --only sdc,exceptions,constrained,clocks \
     --out /var/cache/ararat/audit011 -D flow=build/flow011

The machine was not idle: the flow of run 012, its sign-off checks, CI and the
ECO rounds ran beside it. The audit is one OpenROAD session on one thread for
each mode (func and shift, side by side), so the other jobs slowed it only
through the shared memory bus; each session held about 4 GB.

What takes the time
-------------------

The timeline of the func session, from the files it wrote:

=================================================  ==========  =========
Step                                               Ends at     Duration
=================================================  ==========  =========
Layout export and extraction                       04:02       3 min
Timing session with the SDC as written (sta)       04:19       17 min
Audit session: design, SPEF, data pins, SDC        04:36       17 min
Port census before the exceptions, 1,145 ports     06:15       99 min
Port census after the exceptions, 1,145 ports      07:25       70 min
Timed ends and port registers against the mean     07:31       6 min
=================================================  ==========  =========

The shift session ran beside it and ended at 07:24. The whole command took
3 h 32 min (12,724 s wall clock, 7 h 20 min of CPU over both sessions and
the checks around them) and at most 4.5 GB.

The censuses ask the timer, port by port, for every path from or to it
(``find_timing_paths -from`` or ``-to`` one port), once with the path
exceptions held back and once with them applied. A full run searches from
every bit; only an early run groups the bits of a bus that the SDC treats
alike. Each search costs about 5 to 10 seconds on the routed database with
its parasitics (about 124,000 cells), so the two censuses of 1,145 ports
(the census takes 1,145 of the block's 1,192 pins) take most of the run. The rate
was far from even, from about 2 to about 10 seconds a port. Nothing in our constraints makes a search slower than
another; the time follows the port count and the size of the timing graph.

Result
------

All four checks pass on the routed database::

   PASS  exceptions   3 of 3 items passed, 12714 s
   PASS  constrained  19 of 19 items passed, 12716 s
           note: timed by set_max_delay alone, with no port budget: axi_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 12717 s
   PASS  sdc          23 of 23 items passed, 12720 s
   figures: timed_endpoints=84730 exceptions=6 excepted_endpoints=8 max_delays_ns=0.8695

So nothing needed a fix at its cause: the clock slews, the port registers
against the mean insertion and the six exceptions (which reach eight ends)
hold after routing as they did at placement. Run 012 has the same
constraints and the same clock trees as run 011 and differs only in the
routing beside the SRAM pins, so its whole run is expected to pass these
checks too; that run has not been made.

Setting
-------

The audit session needed 3 h 12 min on a busy machine. ``patience = 6``
gives each tool call six hours, nearly twice that, and stays well under a
working session. A whole run is bounded by this audit: with the flow (about
40 minutes) in front, ``make signoff`` from a clean checkout should take about
four and a half hours on a quiet machine; that has not been measured.
