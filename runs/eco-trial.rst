..
   ==========================================================================
   eco-trial.rst : the ECO stage on a small design
   ==========================================================================

=======================================
eco-trial: the ECO stage on gcd
=======================================

This is a small-design trial. The ECO stage between route and finish
(``flow/eco.tcl``, ``flow/eco_scenes.tcl``, ``flow/eco_report.tcl``, as of
53cb353) was run on the flow's own ``gcd`` example, not on ``ccr``, whose
route of the new RTL has not gone through it. ``make eco-trial`` (commit
e503cb5) routed ``gcd`` on ASAP7 with 4 threads, LVT and SLVT, corners slow
and fast, a clock of 800 ps and the flow's hold repair held off by a margin
of -100 ps. It then finished that database and ran the kit's DRC deck
(``asap7.lydrc``), took it through the three ECO sessions and finished and
checked it again. The ECO worked in two modes: ``func`` (``gcd_func.sdc``)
and a test mode (``gcd_test.sdc``) that holds outputs 50 ps and limits slew
to 120 ps, so that its output hold and slew misses are its own. Both SDCs set
their port budgets against the registers' mean clock arrival, as ccr's do.

Timing
======

The ECO repairs on the SPEF of the routed database, read for every scene
as reduced models, and is judged on a fresh extraction of its result, read
in full. On the routed database the reduced models read the worst setup
0.3 ps apart from the full networks and every other figure the same. The
stage's reports (``5_4_eco_before.rpt``, ``5_4_eco_after.rpt``) give these
worst slacks and violating endpoints, with a hold margin of 5 ps.

==========  ================  ================  ==============  =============
Scene       Setup (ps)        Hold (ps)         Hold endpoints  Slew pins
==========  ================  ================  ==============  =============
func_ss     +13.4 / +13.5     -17.0 / +25.0     16 / 0          0 / 0
func_tt     +180.8 / +180.9   -15.1 / +12.9     19 / 0          0 / 0
func_ff     +271.7 / +271.8   -15.4 / +5.4      20 / 0          0 / 0
test_ss     +8213.7 / +8213.7 -17.0 / +25.0     16 / 0          53 / 0
test_tt     +8381.0 / +8381.1 -15.1 / +12.9     19 / 0          0 / 0
test_ff     +8472.0 / +8472.0 -15.4 / +5.4      24 / 0          0 / 0
==========  ================  ================  ==============  =============

Each cell gives the figure before and after the ECO. Capacitance and fanout
had no violators either side. The ECO database timed again with one mode
loaded at a time read the same slacks within 0.2 ps.

The ECO session changed these cells (``5_4_eco.rpt``), and legalized only the
new ones, with every other cell locked::

   hold BUFx2_ASAP7_75t_L                       65
   max_cap BUFx12_ASAP7_75t_L                    1
   max_cap BUFx6f_ASAP7_75t_L                    1
   resized                                       2
   Nets routed again: 134
   Hold endpoints left for setup: 0

``repair_timing`` met every hold endpoint, so no delay cell was needed, and
the functional mode's setup had no violation for threshold swaps to mend.
The two resized cells are threshold changes, whose nets kept their routes.

Routing
=======

The router took the 134 changed nets in four passes (56, 12, 14 and 0
violations). The router's checker, run on each database before extraction,
read 8 markers in the route stage's own database and none in the ECO's. The
kit's deck read 44 violations before the ECO and 39 after it, none of them
new: the 39 stand at the same places in both (22 GATE.S.1, 4 LIG.S.4-5,
4 V1.S.4, 4 with an empty rule name, 2 V4.M5.AUX.2, 2 V5.M6.AUX.2,
1 V2.M3.AUX.2), and the five that went are M4.S.5 (4) and M1.S.6 (1).

Seven nets whose pins did not change were routed anew as well, since the
router rips up neighbours to clear its markers. Two of them are the clock
trunk (``clk`` and ``clknet_0_clk``). The timing above comes after that.

Run time
========

At 4 threads the three sessions took 31 s (extraction and timing, timed
again on a copy), 132 s (repair and routing, 84 s of it in the router) and
36 s, and the whole ``make eco-trial`` 15.1 minutes.

Findings on the way
===================

Earlier versions of the stage ran on a first routing of the same design
(LVT only, 900 ps), where these were found.

OpenRCX rewrites the wires of the database in its session and drops the
router's patch shapes. An ECO routed in a session that had extracted broke
connectivity (DRT-0206), and the routed database of the final trial read 4
checker markers before extraction and 5,341 after it. The ECO therefore runs
in three sessions, and no session that extracts writes a database.

With guides left only on the nets to route, the router ripped up untouched
neighbours and could not route them again: three nets stayed unrouted after
64 passes. Every net now keeps its guides.

On a routed design ``repair_timing`` switches to the router's parasitics,
and its buffering stopped with RSZ-0074 on a net whose global route reached
one of its two pins. The session reports the design as unrouted until the
repairs are done, so that changed nets take placement estimates and the
rest keep their extracted parasitics.

Sizing and pin swaps for setup took the worst path from -20.3 to -40.8 ps
by the session's own figures, as each changed net passed from extracted to
estimated parasitics. Setup repair is now limited to threshold swaps, which
keep the routes: on the final trial's database, 100 cells swapped from LVT
to SLVT changed no net's signature.

``set_mode`` does not switch modes once scenes exist, so ``read_sdc -mode``
read both SDCs into one mode. Each mode's SDC is read after
``sta::set_cmd_scene`` instead. The SDC helper's record of input delays with
a reference pin is not kept per mode and refused the second mode's delays;
it is cleared before each mode.

Probes of the leftover and setup paths
======================================

Three probes ran on copies of the routed database of an earlier run of the
trial, identical to the final one up to the ECO, whose session still read
full parasitic networks. With the
``repair_timing`` hold passes taken out of a copy of ``eco.tcl``, the
leftover step alone inserted 61 delay cells by ``insert_buffer``, and after
routing and extraction hold read +5.5 ps at FF in both modes. With a setup
margin of 100,000 ps every delay cell cost setup: all 39 were taken out again,
and the buffer count returned to the input's 69 plus the two slew buffers.
With the functional clock at 760 ps the worst path missed setup by 26.6 ps,
and threshold swaps found no move: the path is SLVT apart from three
HAxp5 cells, whose SLVT twin the platform's ``*xp*`` rule bars.

A session on ccr's tree-stage database
======================================

The ECO's session set-up (``flow/eco_scenes.tcl``) was also tried on ccr's
own tree-stage database of the new RTL (``4_cts.odb`` of the main build,
stage keys of 400f590, copied), with placement estimates in place of a SPEF
and 4 threads. Both modes' SDCs read without error, and the session timed
six scenes: setup -83.1 ps at SS in ``func`` (2,218 endpoints), hold -3.7 ps
at FF on 13 scan inputs in both modes (the flow's global-route repair comes
after this stage), and 11 slew pins at SS. Loading took 47 s, the estimates
109 s, a first timing pass 136 s, the functional SDC 208 s, the shift SDC
420 s and the summary 81 s, 17 minutes in all, with 9.3 GB at peak. Each of
the ECO's three sessions pays that set-up once.

Unchecked
=========

* The ccr route has not gone through the stage. At its size the memory of
  the ECO session (six reduced SPEF annotations beside the router), and the
  time of its extraction, checker and routing, are unknown.
* The trial design has no scan chains, so ccr's scan inputs and scan-enable
  slew were met only in the tree-stage session above, not repaired.
* The retry after DRT-1231 and the antenna loop did not run (no such stop,
  no antenna violation).
* Sign-off's own DRC and timing were not run on the trial, and the single-mode
  cross-check loaded three corners at once, where sign-off loads one.
* A threshold swap that mends setup was not seen, only the swap's routing
  effect.
