..
   ==========================================================================
   closing-3.rst : third closing run, look-ahead pull at the returning credit
   ==========================================================================

=========================================================================
closing-3: the third closing run, look-ahead pull at the returning credit
=========================================================================

Closing-3 takes the two RTL mends of this revision through the flow: the
egress look-ahead pull of the row four beyond, now allowed while the port
holds one credit and receives a credit pulse in the same cycle, and the
bank and egress assertions held off from scan shift until the next reset.
Only the first changes the netlist. Each attempt is ``make finish`` on a
clean clone of main with an empty build folder, 8 threads (14 for detailed
routing), on a machine whose synthesis takes 14 to 18 minutes
(closing-1's: 5.8 min).

Placement of the three RTL versions
===================================

The first clone (RTL 441930b) placed with the pull choice left to
synthesis. Timing at SS in ``func`` with ideal clocks, on placement
parasitics, from a scratch copy of ``flow/report_place.tcl`` that also
reads ``constraints/ccr_func_mode.sdc`` (not in the repository), put the
worst path on the new term::

   eg_credit[5] (in, 450.0 ps) -> 13 cells -> g_egress[5].u_egress/pull[11]  +12.7 ps

Synthesis had folded the credit pulse, which the budgets give 550 ps of
the cycle, deep into the window searches. 1e76079 moved the whole pick
between the front and next windows into a module of its own,
``ccr_egress_pull_choice``, which the hierarchical synthesis keeps. The
credit pulse then met only that module, but the lane paths gained its five
levels after the searches (-17.9 ps on 37 endpoints, ``lane_select`` to the
pull pipe of egress 6). af31dfa makes the pick twice in the port, without
and with the row four beyond, and leaves the module only the 2:1 select by
the credits.

The figures of the three clones are given in the following table, with
place-7 (the RTL before this revision) for comparison.

===========  ===========  ==============================  ===========================  =========  =======
Run          RTL          Worst path                      Admission by bank (ps)       Cells      Util.
===========  ===========  ==============================  ===========================  =========  =======
place-7      7c0a68e      +17.3 ps, lane_select -> offer  +51.1 +58.3 +76.6 +73.3      not given  75.24 %
closing-3a   441930b      +12.7 ps, eg_credit -> pull     +50.8 +58.7 +77.8 +61.4      186,507    74.8 %
closing-3b   1e76079      -17.9 ps, lane_select -> pipe   +70.9 +98.0 +95.3 +88.4      189,231    75.4 %
closing-3    af31dfa      +2.9 ps, lane_select -> pipe    +59.2 +69.6 +73.4 +70.6      185,216    74.6 %
===========  ===========  ==============================  ===========================  =========  =======

In af31dfa no path from ``eg_credit`` is among the 20 worst, and the
select module adds 40 ps to the worst lane path (``u_pull_choice`` from
751.1 to 791.3 ps). The lane paths into the pull pipe lose 14 ps against
place-7's worst, and no endpoint fails before repair.

Stage times
===========

The times below are the elapsed times that the flow's logs give for
af31dfa.

==========================  ==========  ==============================
Stage                       Time        Note
==========================  ==========  ==============================
synthesis                   14.4 min    closing-2: 15.9 min
floorplan                   3.1 min
global placement            27.6 min    8 threads
resize, detailed placement  6.8 min
clock tree and repair       34.6 min    8 threads (closing-2: 37.7 min)
global route                50.7 min    closing-2: 45.0 min
==========================  ==========  ==============================

Tree stage
==========

The tree stage took 34.6 minutes (closing-2: 37.7). Its balance rounds
ended at::

   [INFO FLW-0761] Clock balance round 3: slow 370.2 to 439.5 ps, mean 395.5, fast 233.1 to 292.9 ps, mean 251.3

so the latest register is still over the clock plan's 420 ps at SS and
280 ps at FF, as in cts-4. The setup repair with its 60 ps margin ended at
+19.5 ps in its own timing (1,903 cells resized, 67 buffers, RSZ-0062 on a
bank's ``request_eligible``), and hold repair inserted 5,450 buffers
(closing-2: 4,726) for 2,028 endpoints that started at -74.6 ps. The stage
ends at::

   worst slack max 8.00
   worst slack min 5.01
   tns max 0.00

against +21.2 ps and +4.9 ps at the same point of closing-2.

Global route
============

Global routing ended with no overflow at 45.70 % of the resources and
1.93 m of wire (closing-2: 45.62 %, 1.92 m). The slew and capacitance repair
added 12 buffers on 8 nets. On the global routes' parasitics setup read
-30.3 ps on 468 endpoints (worst ``g_bank[3].u_bank`` lane data; closing-2:
-51.0 ps on 221), and the stage's setup repair (767 cells resized, 45
buffers) ended with RSZ-0062 at -3.8 ps in its own timing on
``g_egress[4].u_egress/pipe[7]``. The stage ends at::

   [INFO FLW-0009] Clock core_clk slack -6.584

against -6.4 ps at the same point of closing-2.

Detailed routing started at 03:22 UTC and was stopped after a few minutes,
because at closing-2's 3 h 17 min it could not end within the session, and
CI needed the cores.

What is still open
==================

* The detailed route, ECO stage, finish stage, own checks and sign-off of
  af31dfa. At this machine's speed detailed routing alone took 3 h 17 min
  in closing-2, so the run cannot reach sign-off within one session. The
  stages are keyed by content, so a clean clone of a later commit that
  leaves RTL, constraints and flow as in af31dfa takes the build folder
  on from global route, if that folder is still there.
* Setup, hold, clock tree, IR, DRC and electrical figures therefore stand as
  in closing-2 and pass-3 (``signoff/pending``).
