..
   ==========================================================================
   closing-1.rst : the first closing run, from a clean checkout
   ==========================================================================

==========================================================
closing-1: the first closing run, from a clean checkout
==========================================================

Closing-1 is ``make signoff SIGNOFF_FLAGS=--record`` started on a clean
clone of 92d3ac8 (RTL 7c0a68e, the RTL of place-7 and cts-4) with an empty
build folder, on a machine with nothing else running. It reached the ECO
stage, which stopped at its first detailed route (below). The ECO stage was
started again on the same build with the fix of 7c68df9; its first session
(extraction and timing of ``5_3_fillcell.odb`` by ``flow/eco_report.tcl``)
was not run again, since neither its script nor its database had changed.
The session ended before the ECO stage, the finish stage and sign-off came
to an end, so this run has no final database, no own check and no sign-off
verdict.

Stage times
===========

The times below are the elapsed times that the flow's logs give.

==========================  ==========  ==============================================
Stage                       Time        Note
==========================  ==========  ==============================================
synthesis                   5.8 min     pass-5: 16.5 min on a shared machine
floorplan                   1.5 min
global placement            10.5 min    8 threads
resize, detailed placement  2.9 min
clock tree and repair       15.0 min    8 threads (cts-4: 51.6 min at 5 threads)
global route                14.7 min    pin access 10.2 min (cts-4: 59.8 min)
detailed route              75.3 min    14 threads, 17 passes, peak 31.1 GB
fill                        0.3 min
ECO, first session          about 14 min  extraction and timing at six scenes
==========================  ==========  ==============================================

Detailed routing is the largest step, as in every earlier run; at 14
threads alone on the machine it took 75 minutes, against 4 h 25 min for
pass-5 at 10 threads on a shared machine.

Tree and global route
=====================

The tree stage repeats cts-4 on the same RTL and flow: the leaf re-hanging
rounds read SS 367.4 to 422.2 ps in the first round and 366.1 to 422.2 ps
after the third, with 1,186 groups more than 10 ps off the mean at the
start; every SRAM clock pin is on a leaf driver of its own, 10.4 to 25.0 ps
inside the registers' spread; the scan chains cross clock leaves in 2,583 of
27,600 links. After the stage, setup is +3.03 ps and hold +4.87 ps (flow's
log), with 4,719 hold buffers.

Global routing ended with no overflow at 45.61 % of the resources and
1.92 m of wire; slew and capacitance repair added 10 buffers on 6 nets. The
stage's last timing (``FLW-0009``) reads -49.4 ps (cts-4: -38.4 ps).

Detailed route
==============

The violations after each pass were::

   131,716  36,834  33,529  3,660  946  376  249  183  118  88
   19  15  15  1  1  1  0

The routed design has 1.54 m of wire and 2.67 M vias. The router's own
checker, run again on ``5_3_fillcell.odb`` by the ECO's first session,
reads 1,649 markers (950 end-of-line keep-out, 257 corner spacing, 193
metal spacing, 192 end-of-line spacing, 57 minimum width) where the router
ended with none. Their cause has not been found; sign-off's DRC has not run
on this database.

Extracted timing before the ECO
===============================

The ECO's first session extracted ``5_3_fillcell.odb`` and timed it in
every scene (``5_4_eco_before.rpt``)::

   scene       setup ps   viol   hold ps   viol   slew    cap fanout
   func_ss        -59.7    937     -10.2      1     86      0      0
   func_tt        202.8      0     -12.4      3     67      0      0
   func_ff        312.5      0     -20.3     73     88      0      0
   shift_ss      8019.7      0     -10.2      1     86      0      0
   shift_tt      8426.8      0     -12.4      3     67      0      0
   shift_ff      8623.2      0     -20.3     94     88      0      0

Setup misses at SS by 59.7 ps on 937 endpoints; TT and FF pass. This is the
first extracted figure of the closure RTL (pass-3: -213.9 ps at SS and
-35.7 ps at TT).

ECO stage
=========

The first attempt repaired 14 slew nets (3 buffers), 391 hold endpoints
(424 hold buffers, then 1 more) and swapped the threshold of 1,187 cells on
46 of the 937 setup endpoints, without meeting setup (RSZ-0062). Its first
detailed route then stopped 66 s in with DRT-1231 on two pins of nets that
the ECO had not touched
(``g_bank[3].u_bank/g_pair_row[3].g_pair[13].earlier`` SI and
``g_egress[5].u_egress/g_window[0].g_entry[3].value_low[10]`` D). The stage's
recovery looked for the pins in the router's error, which carries only the
message id, found none and stopped. Since 7c68df9 it reads the pins from the
session's log. In the second attempt (same repair: 425 hold buffers, 1,187
threshold swaps, 862 nets to route again) the router stopped on the same two
pins, and the stage found their nets in the log and routed them again
(FLW-0763, 2 more nets); the session had not ended when this record was
written.

Worst setup paths
=================

An OpenSTA session on ``5_3_fillcell.odb`` with the same SPEF
(``flow/eco_scenes.tcl`` in ``func`` alone, a scratch script not in the
repository) grouped the failing endpoints at SS by launch and capture
register (count, worst slack)::

   g_egress[*].u_egress/lane_select  -> link_data          45   -59.7
   g_egress[*].u_egress/lane_select  -> offer             371   -51.0
   g_bank[*].u_bank/answer_slot      -> lane_data          10   -42.4
   g_egress[*].u_egress/take         -> g_bank[*] found    51   -40.3
   g_egress[*].u_egress/lane_select  -> pipe               10   -37.5
   g_bank[*].u_bank/grant_q_valid    -> g_pick[*].waiting   8   -37.4
   g_egress[*].u_egress/lane_select  -> pull               32   -34.1
   g_ingress[*].u_ingress/read_ptr   -> request_eligible   15   -31.2

The worst path, in egress port 0, launches at 377.0 ps and captures at
321.2 ps after the edge, 34.7 ps of it given back as reconvergence
pessimism, so the clock costs about 21 ps; the rest is 985 ps of logic in
14 stages. Two drivers are weak for their load on extracted wires: a
``BUFx2`` from placement driving 31 pins with a 169.4 ps slew (93.1 ps), and
an ``AO221x1`` with a 142.1 ps slew (73.4 ps). The tree stage repaired to
+3.0 ps on placement estimates, and extraction added about 60 ps on these
paths, so the tree stage's repair needs that much margin, or the ECO needs
sizing as well as threshold swaps; the ECO's threshold swaps alone left
setup unmet.

What is still open
==================

* The ECO stage on this build, the finish stage, the own checks and the
  sign-off run (a later session can take the same build folder on: the
  stages are keyed by content).
* Setup at SS: -59.7 ps extracted, which threshold swaps in the ECO do not
  reach: a setup margin of about 60 ps at the tree stage's repair, or sizing
  in the ECO, has not been tried.
* The 1,649 checker markers on the routed database.
