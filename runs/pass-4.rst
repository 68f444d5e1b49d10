..
   ==========================================================================
   pass-4.rst : tree and global route of the closure RTL
   ==========================================================================

==================================================
pass-4: tree and global route of the closure RTL
==================================================

Pass-4 takes the placement of run place-4 (RTL of 400f590, unchanged in
3825091) on through the tree stage and global routing in the same build, with
``make cts`` and ``make grt``, 8 threads and seed 1. CI and other runs shared
the machine. It is the first run of the closure RTL batch past placement.

Stage times
===========

The following table gives the time of each stage from the flow's logs.

==========================  ==========  ==================================================
Stage                       Time        Note
==========================  ==========  ==================================================
synthesis                   12.4 min    183,717 cells, 26,364 flops
global placement            30.4 min    scan stitched at its end
resize, detailed placement  9.1 min     timing repair after placement left out
clock tree and repair       70.9 min    setup repair 5 % and 150 steps, hold twice
global route, first try     stopped     pin access 30.8 min, then over 60 min of extra
                                        passes dropping the clock rule net by net
global route, second try    stopped     pin access 33.7 min, routing 8.5 min (0 overflow),
                                        slew repair 3.8 min, hold repair stopped
==========================  ==========  ==================================================

Tree
====

The following table gives setup at SS in ``func`` and hold after the tree
and its repair, from the flow's log, against pass-3 at the same stage.

==============================  ==========  ===========  =========  =============  ============
Stage                           WNS (ps)    TNS (ps)     Failing    Hold WNS (ps)  Hold buffers
==============================  ==========  ===========  =========  =============  ============
pass-3, after tree and repair   -179.0      -112,378     2,085      -20.9          13,471
pass-4, before setup repair     -153.7      -163,265     2,573      n/a            0
pass-4, after setup repair      -68.0       -76,155      2,104      n/a            0
pass-4, after both hold passes  -83.1       -79,581      n/a        -2.5           14,410
==============================  ==========  ===========  =========  =============  ============

The first hold pass inserted 11,040 buffers and stopped at -49.7 ps on a scan
input of bank 3 (``RSZ-0064``), with -17,055 ps left. The second, on the
legalized database, met the 5 ps margin with 3,370 more, and legalization
then left -2.5 ps. The buffers cost about 3.5 % of the core. Of the 11,066
pins that their chains feed in ``4_cts.odb``, 9,441 are scan inputs, which
only the ``shift`` mode times, 402 flop data inputs, 76 SRAM inputs and 1,147
gate inputs (an odb count of the cells named ``hold*``).

An OpenSTA session on ``4_cts.odb`` in ``func`` (propagated clocks, placement
parasitics, SS) gives these worst registers (count and worst slack)::

   g_egress[*].u_egress/link_data[*]                       114    -83.1
   g_bank[*].u_bank/g_request[*].u_gate_request (enable)     2    -74.3
   g_egress[*].u_egress/offer[*]                           903    -71.1
   g_bank[*].u_bank/g_lane[*].u_reduce_lane/align_shift     35    -70.8
   g_egress[*].u_egress/pipe[*]                            115    -69.8
   g_egress[*].u_egress/info[*]                            365    -67.6

The paths into ``link_data``, ``pipe`` and the windows start at the banks'
lane registers and cross SRAM column 1 to the ports, and those into
``offer`` start at a bank's grant register.

``make clock-tree`` on ``4_cts.odb`` fails both corners: the latest register
is at 430.9 ps at SS against 420 and at 285.3 ps at FF against 280, and one
SRAM pin is 3.3 ps before the earliest register at SS. The spreads meet their
targets (63.5 ps against 70, 57.3 against 60). The design has 26,364
registers against pass-3's 18,899, for which the targets were derived.

``make admission-report`` on ``4_cts.odb`` gives +8.6, +23.8, +53.4 and
+42.2 ps for banks 0 to 3 (propagated clocks, placement parasitics).
``make utilization`` gives 80.00 % of the core after the tree (cells
28,435.5 um², macros 2,247.2 um², core 38,351.5 um²).

Global route
============

The stock global route ran pin access for 30.8 minutes and then met
overflow. With ``-allow_congestion`` it dropped the clock rule from one
trunk below a clock gate (an egress window's or a request register's gate)
every ten extra passes, and after more than an hour it had not finished, so
it was stopped. A probe session on ``4_cts.odb`` with the rule taken off every
clock net routed globally in 3 minutes with 62 overflows after three extra
passes, at most two on any edge, 46.09 % of the resources and 1.93 m of wire
(pass-3: 0 overflow, 35.18 %, 1.48 m)::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      883269     490564   55.54 %     2 / 0 / 31
   M3      1337715    881531   65.90 %     0 / 1 / 3
   M4      1016272    451649   44.44 %     1 / 0 / 11
   M5      1025148    495614   48.35 %     0 / 1 / 3
   M6      732825     187499   25.59 %     2 / 0 / 14

The overflows lie beside SRAM column 0 (x 24 to 28 um, y 103 to 117 um), where
the group table's busy and request vectors cross the banks, and at the east
edge beside egress ports 5 to 7. The flow now keeps the clock rule only on
the main tree's trunk from the clock pin (commit 12b9524), which took it off
406 leaf nets and 3,016 nets below the clock gates.

With that rule, ``make grt`` on the same tree ran pin access for 33.7
minutes and routed globally with no overflow in 8.5 minutes, at 46.29 % of
the resources and 1.94 m of wire (pass-3: 35.18 %, 1.48 m)::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2      883269     526929   59.66 %     0
   M3      1337715    887095   66.31 %     0
   M4      1016272    432682   42.58 %     0
   M5      1025148    472190   46.06 %     0
   M6      732825     189217   25.82 %     0
   M7      719534     137421   19.10 %     0

Repair on the global routes then fixed 27 slew violations (38 buffers, 12
cells resized) and found 1,677 hold endpoints, the worst -23.7 ps, on
global-route parasitics where the tree stage's placement estimate had
left -2.5 ps. Hold repair brought them to -4.0 ps (TNS -7.2 ps, worst on a
scan input of bank 2, ``req_full[6]``) with about 330 buffers, and then kept
inserting buffers for more than 1,400 steps over 15 minutes with no change
in either figure. The stage was stopped there, so no global-route database
was written. Endpoints that repair cannot move are the ECO stage's case for
delay cells placed by ``insert_buffer -load_pins``, and the repair at this
stage needs a bound on its steps.

An OpenSTA session that routed ``4_cts.odb`` globally with the same rule and
timed ``func`` at SS on global-route parasitics, before any repair at this
stage, gives WNS -153.7 ps and TNS -161,744 ps, against -83.1 ps and
-79,581 ps with the tree stage's placement estimate. The worst registers are
these (count and worst slack)::

   g_egress[*].u_egress/link_data[*]                       206   -153.7
   g_egress[*].u_egress/offer[*]                           920   -137.9
   g_egress[*].u_egress/info[*]                            320   -117.8
   g_egress[*].u_egress/g_window[*] value_low/high         499   -106.3
   g_bank[*].u_bank/g_request[*].u_gate_request (enable)     5   -105.7
   g_egress[*].u_egress/take[*]                             41    -97.9
   g_bank[*].u_bank/g_lane[*].u_reduce_lane/align_shift     40    -91.2

The global routes add about 70 ps to the lane and announcement wires that
cross SRAM column 1 between the banks and the egress ports, so those paths
need a change in the RTL or the floorplan before detailed routing.

Not taken
=========

A trial kept a bank's granted slot one-hot in the grant register, so that
the announcement's fields need no decoder. Placed alone (4 threads), it gave
-115.8 ps in ``func`` against place-4's -79.8 ps, with the lane paths now
first; the offer paths moved from -79.8 to -92.8 ps. The change is not
taken, because placement noise of this size hides its gain.

Not run
=======

Detailed routing, the ECO stage, finishing, extraction and the sign-off run
have not run on this RTL. At 80 % utilization after the tree, the size
of the closure batch in the frozen outline is the main risk for detailed
routing.
