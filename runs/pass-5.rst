..
   ==========================================================================
   pass-5.rst : tree and global route of the announcement and lane tag RTL
   ==========================================================================

==================================================================
pass-5: tree and global route of the announcement and lane tag RTL
==================================================================

Pass-5 takes run place-5's placement (RTL 472768b, with the bank's
announcement in registers and the lane tags copied into each egress port)
on through the tree stage and global routing in the same build, with ``make
cts grt`` at 8 threads and seed 1, on a machine shared with other runs. The
flow is that of 2058179: the scan chains are re-ordered by clock leaf before
any repair (run cts-3), and hold repair at global route is left to the ECO
stage (171d0c8).

Stage times
===========

The following table gives the time of each stage from the flow's logs.

==========================  ==========  ==============================================
Stage                       Time        Note
==========================  ==========  ==============================================
synthesis                   16.5 min    193,844 cells, 27,424 flops
floorplan                   2.1 min
global placement            29.7 min    4 threads, scan stitched at its end
resize, detailed placement  9.1 min     4 threads, no timing repair
clock tree and repair       43.6 min    pass-4: 70.9 min
==========================  ==========  ==============================================

Tree
====

The following table gives setup at SS in ``func`` and hold after the tree
stage, from the flow's log, against pass-4 at the same stage (placement
parasitics, propagated clocks).

==============================  ==========  ==========
Figure                          pass-4      pass-5
==============================  ==========  ==========
setup before repair             -153.7 ps   -48.0 ps
setup after setup repair        -68.0 ps    -6.6 ps
setup after hold repair         -83.1 ps    -10.2 ps
TNS after hold repair           -79,581 ps  -175.8 ps
hold after the stage            -2.5 ps     +5.0 ps
hold buffers                    14,410      4,919
utilization after the stage     80.00 %     80.64 %
==============================  ==========  ==========

The re-ordered chains cross clock leaves in 2,572 of 27,376 scan links
(21,341 as stitched), so the first hold pass needed 4,906 buffers and the
second 13. ``make admission-report`` on ``4_cts.odb`` gives +22.3, +31.4,
+23.8 and +21.1 ps for banks 0 to 3 (pass-4: +8.6, +23.8, +53.4, +42.2).

``make clock-tree`` on ``4_cts.odb`` fails at both corners. The latest
register is at 442.8 ps at SS against 420 and at 287.2 ps at FF against 280,
and the registers spread over 77.9 ps at SS against 70 and 60.6 ps at FF
against 60. Every SRAM clock pin lies inside the registers' spread (pass-4:
one pin 3.3 ps early). The design has 27,392 clock sinks against the 18,899
registers for which the targets were derived.

Global-route parasitics
=======================

An OpenSTA session routed ``4_cts.odb`` globally with the flow's clock rule
and timed ``func`` at SS on global-route parasitics, before any repair at
that stage, as was done for pass-4. It gives WNS -54.5 ps and TNS -21,562 ps
on 1,268 endpoints (pass-4: -153.7 ps and -161,744 ps), and hold -21.4 ps, the
worst of SS and FF (pass-4: -23.7 ps). The worst registers are these (count and worst
slack)::

   g_egress[*].u_egress/link_data[*]                   14    -54.5
   g_bank[*].u_bank/request_eligible[*]                15    -51.0
   g_bank[*].u_bank/g_pick[*].waiting[*]               43    -48.2
   g_egress[*].u_egress/pull[*]                        49    -42.7
   g_egress[*].u_egress/offer[*]                      770    -42.0
   g_bank[*].u_bank/g_sram[*].u_sram/u_macro            9    -40.7
   g_bank[*].u_bank/answer_served[*]                   32    -39.9

The lane paths that set pass-4's figure are gone. The worst paths now lose
most of their miss to the clock: the worst one runs inside egress port 0,
from ``expected[4]`` clocked at 442.0 ps to ``link_data[6]`` clocked at
377.7 ps, and the next ones launch at 409 to 417 ps and capture at 352 to
358 ps. The tree's spread of 77.9 ps is therefore the next thing to close,
ahead of the logic.

Global route
============

``make grt`` ran pin access for 35.6 minutes and routed globally with no
overflow after two extra passes, in 2.1 minutes, at 45.85 % of the resources
and 1.94 m of wire (pass-4: 0 overflow after eight extra passes in 8.5
minutes, 46.29 %, 1.94 m)::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2      874097     533887   61.08 %     0
   M3      1339000    903752   67.49 %     0
   M4      1015092    417506   41.13 %     0
   M5      1026665    476369   46.40 %     0
   M6      732909     169346   23.11 %     0
   M7      716851     114767   16.01 %     0

Slew repair on the global routes fixed 6 violations with 7 buffers. Hold
repair at this stage is left out, so the hold figure above (-21.4 ps on
global-route parasitics) is the ECO stage's to close.

Detailed route and finish
=========================

The next session took the same build on from ``5_1_grt.odb`` with
``make route`` at 10 threads, the flow of 2058179, while a placement, a tree
stage and a global route shared the machine. Detailed routing ended with no
violation after 20 passes, in 4 h 25 min (pass-3: 9 passes, 95 min at 14
threads), with a peak of 29.9 GB. The violations after each pass were::

   133,797  37,625  34,121  3,618  1,047  426  216  148  128  83
   39  38  35  35  7  7  1  1  1  0

The routed database holds 1.55 m of wire and 2.69 million vias. The ECO
stage was stopped as it began, because it and a sign-off run could not both
end before the session's stop, and the finish stage (fill, extraction, the
final report and the GDS) ran on the routed database as it was, without
hold repair. The flow's final report gives a static drop of 6.56 % on VDD
and 5.87 % on VSS, with its own current estimate and sources, which are not
those of the sign-off IR check.

``signoff run --only`` on the finished database (two runs side by side, 5
jobs each, version 1.6d) passed placement (4 of 4 items), grid (7 of 7) and
macros (7 of 7), and gave antenna N/A because the kit has no antenna
rules. Routing, DRC (17 of 83 windows done after 13 minutes), parasitics,
slack, clocks, electrical, power and IR had not finished when the session
stopped, so the IR, DRC and electrical rows of the pending list still
carry pass-3's figures.

Not run
=======

The ECO stage has not run on this RTL, and the whole sign-off run has not
run on it. The route of pass-4's tree was started twice this session
and stopped both times in the hold repair at global route, which ran past
``-max_passes 2`` (over 1,300 steps) and past ``-max_iterations 400`` (over
860 steps) with the worst hold slack fixed at -3.96 ps; that led to leaving
hold to the ECO stage. The stamp change of e9a4bbe, which takes the banks'
stamp counters off the offer paths that set place-5's figure, has passed
the testbench and the function checks, and was placed in run place-6.
