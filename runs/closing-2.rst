..
   ==========================================================================
   closing-2.rst : second closing run, setup repair with margin
   ==========================================================================

==============================================================
closing-2: the second closing run, setup repaired with margin
==============================================================

Closing-2 is ``make signoff SIGNOFF_FLAGS=--record`` started on a clean
clone of 515dd39 (RTL 7c0a68e, as closing-1) with an empty build folder. The
clone was brought to 3f94108 while synthesis ran, a commit that changes only
the README. The run differs from closing-1 in two settings of the flow, both
taken from closing-1's losses between stages:

* the tree stage's setup repair keeps a margin of 60 ps
  (``CTS_SETUP_MARGIN``), because closing-1 went from +3.0 ps there to
  -59.7 ps at SS on extracted parasitics;
* global route repairs setup once more on its own parasitics, bounded as
  after the tree (5% of the violating endpoints, 150 steps) with a margin
  of 10 ps (``GRT_SETUP_MARGIN``), because closing-1 lost 52 ps from the
  tree stage to global route and 10 ps more to extraction.

The machine of this session is slower than closing-1's: synthesis took
15.9 min against 5.8 min. A helper's work on the RTL (one worktree, at most
four threads) ran beside the flow.

Stage times
===========

The times below are the elapsed times that the flow's logs give.

==========================  ==========  ==============================================
Stage                       Time        Note
==========================  ==========  ==============================================
synthesis                   15.9 min    closing-1: 5.8 min
floorplan                   3.4 min     closing-1: 1.5 min
global placement            25.6 min    8 threads (closing-1: 10.5 min)
resize, detailed placement  6.4 min     closing-1: 2.9 min
clock tree and repair       37.7 min    8 threads (closing-1: 15.0 min)
global route                45.0 min    pin access 28.6 min (closing-1: 14.7 min)
==========================  ==========  ==============================================

Tree and global route
=====================

The tree's shape repeats closing-1's. It has 416 clock gates, 7,560
ungated and 20,056 gated registers and 16 SRAM clock pins. Every register
sits eight cells below the pin and its driver except 390 gated registers,
which sit nine (a scratch script that walks the tree in ``4_cts.odb``, not
in the repository). The balance rounds read SS 366.1 to 422.2 ps after the
third round, and every SRAM clock pin is 10.4 to 25.0 ps inside the
registers' spread.

The tree stage's setup repair with its 60 ps margin took the worst slack
from -33.2 to +25.3 ps on placement estimates in 170 steps (122 cells
resized, 34 buffers) and stopped with RSZ-0062 on an egress port's
``offer``. After hold repair (4,726 buffers) the stage ends at::

   worst slack max 21.21
   worst slack min 4.87
   tns max 0.00

Global routing ended with no overflow at 45.62% of the resources and
1.92 m of wire, as in closing-1. On the global routes' parasitics setup
read -51.0 ps on 221 endpoints (worst ``g_bank[3].u_bank`` lane data), so
the 18 ps of extra margin after the tree did not carry over to global
route. The stage's setup repair then worked on 11 endpoints in 31 steps
(683 threshold swaps, 6 cells sized up, 8 buffers) and ended::

   [INFO FLW-0009] Clock core_clk slack -6.380

against -49.4 ps at the same point of closing-1.

==============  ===================  ====================
Point           closing-1 (ps)       closing-2 (ps)
==============  ===================  ====================
after the tree  +3.0                 +21.2
global route    -49.4                -6.4
==============  ===================  ====================

The tree stage's repair stops where sizing can no longer shorten the egress
paths from ``lane_select`` (closing-1's worst extracted group), so the
margin there buys little, while the repair on global-route parasitics
reaches the paths that the routes make long.

Detailed route
==============

Detailed routing ran twice. The first attempt started at 20:30 UTC on
2026-12-22 and was ended in its pass 4 by the session's stop. The second
started the route stage again from its start at 00:52 UTC on 2026-12-23, on
the same build folder and a clean clone of 5d1f999, whose commits after
515dd39 change records and documents only, so every stage up to global
route was taken from the build folder by its content key. With 14 threads
and nothing else on the machine it took 3 h 17 min (11,838 s, peak
30.8 GB) and ended with no violation after 17 passes. The violations after
each pass were::

   closing-2   132,703  37,340  34,898  3,894  1,196  368  199  114  51
               31  8  8  1  1  1  1  0
   closing-1   131,716  36,834  33,529  3,660    946  376  249  183  118
               88  19  15  15  1  1  1  0

The first four passes repeat the first attempt's counts exactly. Pass 0
took about 40 minutes, passes 1 and 2 about 45 and 40. The antenna check
after routing found no net or pin violation.

The router's own checker, run again on ``5_3_fillcell.odb`` by the ECO's
first session, reads 1,673 markers where the router ended with none (951
end-of-line keep-out, 278 corner spacing, 193 end-of-line spacing, 192
metal spacing, 59 minimum width; 827 of them on M3), the same kinds and
about the same count as closing-1's 1,649. Their cause has not been found;
sign-off's routing and DRC checks have not yet run on this database.

Extracted timing before the ECO
===============================

The ECO's first session extracted ``5_3_fillcell.odb`` and timed it in
every scene (``5_4_eco_before.rpt``)::

   scene       setup ps   viol   hold ps   viol   slew    cap fanout
   func_ss        -32.9    272     -20.3      2     64      0      0
   func_tt        211.7      0     -21.6      6     51      0      0
   func_ff        315.1      0     -25.8    151     81      0      0
   shift_ss      8018.2      0     -20.3      2     64      0      0
   shift_tt      8423.3      0     -21.6      8     51      0      0
   shift_ff      8616.6      0     -25.8    176     81      0      0

Setup at SS misses by 32.9 ps on 272 endpoints (closing-1: 59.7 ps on 937).
So the run lost 26.5 ps from the end of its global-route stage to the
extracted routes, against closing-1's 10.3 ps: the repair at global route
brought the worst paths up to its estimate, and the routes then made those
paths longer again. The slew column counts pins near their limit that
``report_check_types`` lists; no slew or capacitance limit is broken (the
sign-off electrical check has not yet run).

An OpenSTA session on ``5_3_fillcell.odb`` with the same SPEF (a scratch
script that sources ``flow/eco_scenes.tcl`` in ``func`` alone, not in the
repository) grouped the failing endpoints at SS by launch and capture
register (count, worst slack in ps)::

   g_bank[*].u_bank/request_eligible  -> g_slot[*].state        153  -32.9
   g_egress[*].u_egress/expected      -> link_data               10  -32.7
   g_bank[*].u_bank/g_slot[*].busy    -> g_slot[*].state         49  -32.4
   g_egress[*].u_egress/lane_select   -> link_data                9  -26.8
   g_ingress[*].u_ingress/read_ptr    -> request_eligible         2  -20.6
   g_bank[*].u_bank/g_request[*].held -> g_slot[*].state         25  -17.6
   g_egress[*].u_egress/take          -> g_bank[*] found         13  -13.8
   g_bank[*].u_bank/grant_q_valid     -> SRAM macro pins          3  -10.0
   g_egress[*].u_egress/front_gather  -> link_data                2   -9.0
   g_egress[*].u_egress/lane_select   -> pull, pipe               4   -5.5
   g_bank[*].u_bank/g_slot[*].busy    -> busy                     1   -4.1
   g_bank[*].u_bank/answer_slot       -> lane_data                1   -1.6

Closing-1's largest group, ``lane_select`` to ``offer`` (371 endpoints,
-51.0 ps), is gone, and the worst paths now run through each bank's
admission logic (``u_admit``) into the slot state. The worst, in bank 1,
launches at 391.7 ps and captures at 319.1 ps after the edge, 14.5 ps of the
difference given back as reconvergence pessimism. Its logic is 926 ps in
16 stages, most of them low threshold (``_L``) cells, with two weak drivers
for their load on extracted wires: an ``INVx6`` of ``u_admit`` driving 39
pins (115.2 ps slew) and the ``INVx4`` after it driving 16 pins at 36.8 fF
(132.4 ps slew, 112.3 ps). The second path, in egress port 7, runs from
``expected`` through two placement buffers on 45 and 74 pins (110.8 ps) to
``link_data``.

ECO stage
=========

The ECO session (``5_4_eco.log``) read the SPEF of the first session, so
unchanged nets keep their extracted parasitics and a new or changed net
takes its placement estimate. It repaired 12 slew nets with 5 buffers, then
hold on 419 endpoints at the three corners of both modes with 518 hold
buffers (worst hold +5.0 ps in the session's timing). The setup repair by
threshold swaps worked on the worst 13 of the 272 endpoints (5 %), swapped
393 cells and ended at::

   final | ... 393 swapped | WNS -5.535 | TNS -13.7 | 4 endpoints | g_egress[1].u_egress/pull[8]

with RSZ-0062. The worst endpoint left read -5.5 ps before the ECO and was
not among the 13 repaired. The hold repair after the swaps found nothing,
and no delay cell was needed. Legalization moved the new cells by at most
19.3 um, and 1,043 nets were routed again by the incremental global route
then the detailed router. Its pin access took about 20 minutes, and 16
minutes into its first pass, at 30 % with 3,778 violations, it stopped with
DRT-1231 on a pin that the ECO had not touched::

   [ERROR DRT-1231] Pin g_egress\[6\].u_egress/g_window\[1\].g_entry\[3\].value_high\[7\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0763] Routing again after DRT-1231 with 1 more nets

The stage's recovery read the pin from its log and started the router again
with that net's wires removed as well. The second attempt was in its pin
access when the session stopped, so the ECO has no routed database or
extracted timing yet.

Since fb9efc9 the swaps work on every violating endpoint
(``ECO_SETUP_TNS``), since a swap keeps every route; that setting changes
the ECO stage's key, so it takes effect when the stage runs again.

ECO stage, second start
=======================

The ECO stage ran again from its first session on 2026-12-23 (clean clone
of 342ebe4, same build folder; the route stage was taken by its key). The
first session repeated its figures exactly (-32.9 ps, 272 endpoints, 1,673
checker markers). With the swaps on every violating endpoint the repair
session swapped 57 cells instead of 393 and ended at the same -5.535 ps on
the same four endpoints (worst ``g_egress[1].u_egress/pull[8]``), with the
same 5 slew buffers and 518 hold buffers, and 1,038 nets to route again.

Its detailed route stopped again at the start of its first pass with
DRT-1231 on the same scan-enable pin of egress port 6, and the recovery
started the router again. That second attempt was no longer incremental:
its first pass ended with 133,586 violations (the route stage's first pass:
132,703) at 40.6 GB, so the stopped attempt had already taken every wire off
the database and the router was routing the whole block again. At the times
of this machine that is more than three hours, beyond the session, so the run
was stopped in its second pass. The ECO stage therefore has still no routed
database, and closing-2 has no final database and no verdict.

The router chooses pin access for each group of abutting cells in a row at
once, so a cell that the ECO adds, resizes or moves can change the access of
an unchanged neighbour, whose old wire then ends on no access point. Since
this record the ECO session also routes again every net of each cell in a
group with a changed cell (closing-2: 4,487 more nets in 484 groups), and
a session that the router still stops with DRT-1231 lists the pins' nets and
stops; the make recipe starts the session again, at most three times while
the list grows, and the new session routes those nets from the start. On
the trial design the stage ran to its end with the change (134 nets and 79
more in 59 groups; the kit's DRC deck read 44 violations before the ECO and
41 after it). On closing-2's database the repair session with the change was
in its detailed route's pin access when this session landed, so whether it
avoids DRT-1231 there is not known.

What is still open
==================

* The ECO stage with the change above (its detailed route and extraction),
  the finish stage, the own checks and the sign-off run. The stages are keyed by content, so a clean clone of a later commit
  that leaves the flow's inputs as in 515dd39 takes the same build folder
  on; the ECO stage then starts again from its first session.
* Setup at SS: -32.9 ps on 272 endpoints before the ECO, most of them in
  the banks' admission logic, and -5.5 ps on 4 endpoints in the ECO
  session's timing after its swaps, not yet extracted. The extracted
  admission report of this run has not been made.
* The 1,673 checker markers on the routed database.
* The clock tree's insertion targets, judged by the own check on the final
  database only.
