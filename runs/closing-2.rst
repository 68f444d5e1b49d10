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

Detailed routing started at 20:30 UTC with 14 threads and peaked near
30 GB. The violations after each finished pass were::

   closing-2   132,703  37,340  34,898  3,894
   closing-1   131,716  36,834  33,529  3,660

Pass 0 took about 80 minutes and pass 2 about 50, against 75 minutes for
all 17 passes of closing-1. The session stopped in pass 4, which ended the
run.

What is still open
==================

* Detailed routing, the ECO stage, the finish stage, the own checks and the
  sign-off run. The stages are keyed by content, so a clean clone of a
  later commit that leaves the flow's inputs as in 515dd39 takes the same
  build folder on from the stage that did not end.
* Setup on extracted parasitics: the -6.4 ps at global route has not been
  measured after detailed routing (closing-1 lost 10.3 ps there).
* The clock tree's insertion targets, judged by the own check on the final
  database only.
