Runs
====

Each row is one run of the flow that decided something; its record is the
file named in the first column. Timing is setup at the slow corner
(SS, 0.63 V, 100 C) at 1.15 GHz, with the SDC's derates and uncertainty and
ideal clocks, since no clock tree is built yet. Hold, overflow and router
DRC need the clock tree and routing, which these runs did not reach. The
picture ``ararat_wm_place.png`` shows the placed database of run 005, with
the M7 stripes in red and the M9 supply pins in olive.

From run 006 on, rows that reach routing give setup and hold with the built
clock trees, on extracted wires where the run has them and else on the
global routes, hold as the worst slack over both corners, and overflow as
gcell edges over their full capacity at global routing. The picture
``ararat_wm_routed.png`` shows the routed database of run 011 without its
supply wires, and ``ararat_wm_layout.png`` (``make layout_picture``) a
floorplan view of the final layout: macros by group, cells shaded by unit,
the M7 stripes and the pins by edge.

Run 013 profiles the bench's workload run and has no layout. Runs 014 and
015 time run 011's and run 012's databases at the ECO's 833.3 ps and run ECO
rounds on them; their setup figures are in the records, since they are at
another period. Run 016 times the constraint audit of sign-off on run 011's
routed database. Run 017 rebuilds both databases from a clean checkout on a
replaced machine and runs sign-off on both without the audit, after its
whole runs were killed for memory. Run 018 probes round 2 of the ECO for a
third round. Run 019 is the whole sign-off run with ``--record`` of the
1.15 GHz database (the database of run 017), whose verdict leaves only the
ingest goal open; its WNS and hold are the sign-off command's own. Run 020
is the same for the 1.2 GHz database (ECO round 2), whose verdict leaves
the ECO's 3.7 ps and the ingest goal open; its WNS and TNS are at 1.2 GHz. Run 021
holds the release runs, under which an open item fails: the 1.2 GHz one
fails on exactly those two items, and the 1.15 GHz one, run again alone
after a first attempt was stopped for memory, on the ingest goal alone.
Its row gives the 1.2 GHz run's figures; the 1.15 GHz run's equal run
019's. Run 022 measures the ingest rate of the bench's workload and of a
full-wave swap workload under three design changes, and has no layout.
Run 023 lays the block out again with the macros' check derates, a timed
``scan_en`` in shift mode and the wider M7 stripes, through the final
database and without a whole sign-off run. Its figures are the flow's own. Run 024 rebuilds both
steppings from the mended RTL; its 1.15 GHz whole sign-off run was ended
by the kernel for memory, and its row gives the slacks of the checks that
reported. Run 025 traces the 1.2 GHz ECO's new limit and keeps a flow
change as a patch; its row gives the flow's own figures at 1.15 GHz. Run
026 holds the whole sign-off runs of run 024's two databases, and its row
gives the 1.15 GHz run's figures. Run 027 lays the block out twice from
changed RTL; its row gives the second database's sign-off slack check,
and its record the first database's whole run. Run 028 changes the flow
(SLVT clock buffers, 30 ps of setup in hand before detailed routing), runs
the ECO rounds on the new database and holds the whole sign-off runs of
both steppings; its row gives the 1.15 GHz run's figures.

==========================  =============  ========  ========  =======  ========  =======  ===============
Run                         Stage reached  WNS (ps)  TNS (ps)  Hold     Overflow  DRC      Cell area (um2)
==========================  =============  ========  ========  =======  ========  =======  ===============
``001-floorplan-grid``      power grid     n/a       n/a       not run  not run   not run  n/a
``002-first-synthesis``     placement      -46.0     -941.6    not run  not run   not run  20,883
``003-hit-bank-channel``    placement      +27.7     0.0       not run  not run   not run  18,295
``004-placed-48-slots``     placement      +42.5     0.0       not run  not run   not run  19,657
``005-placed-33-slots``     placement      +42.9     0.0       not run  not run   not run  15,694
``006-first-route``         routing        -54.1     -1,166.1  +0.4     0         28       16,963
``007-sram-gap``            views          +2.6      0.0       +2.2     0         0        17,341
``008-first-signoff``       sign-off       +2.6      0.0       +2.2     0         0        17,341
``009-grid-ports-slew``     sign-off       -14.6     -148.4    +2.3     0         0        17,347
``010-scan-outputs-stubs``  sign-off       +6.4      0.0       +2.9     0         0        17,478
``011-port-buffers``        sign-off       +6.1      0.0       +4.6     0         0        17,838
``012-sram-pin-access``     sign-off       +5.6      0.0       +4.6     0         0        17,839
``013-ingest-stalls``       bench          n/a       n/a       n/a      n/a       n/a      n/a
``014-eco-trial``           ECO trial      see run   see run   +3.9     n/a       0        n/a
``015-eco-run012``          ECO round 2    see run   see run   +3.9     n/a       0        n/a
``016-constraint-audit``    sign-off       n/a       n/a       n/a      n/a       n/a      n/a
``017-record-attempt``      sign-off       +5.6      0.0       +4.6     0         0        17,839
``018-eco-probe``           ECO probe      see run   see run   n/a      n/a       n/a      n/a
``019-record-first``        sign-off       +15.5     0.0       +4.0     0         0        17,839
``020-record-eco``          sign-off       -3.7      -18.7     +4.0     n/a       0        17,840
``021-release-runs``        sign-off       -3.7      -18.7     +4.0     n/a       0        17,840
``022-ingest-attempts``     simulation     n/a       n/a       n/a      n/a       n/a      n/a
``023-constraint-items``    final          +12.3     0.0       +4.0     0         0        see run
``024-rebuild``             sign-off       +11.8     0.0       +0.7     0         0        18,441
``025-eco-clock-gates``     ECO round 1    +6.4      0.0       +1.0     0         0        see run
``026-whole-signoff``       sign-off       +11.8     0.0       +0.7     0         0        18,441
``027-swap-rule-rebuild``   sign-off       +4.1      0.0       +3.4     0         0        see run
``028-slvt-clock-tree``     sign-off       +23.0     0.0       +1.9     0         0        18,696
==========================  =============  ========  ========  =======  ========  =======  ===============
