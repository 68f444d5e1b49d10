..
   ==========================================================================
   cts-trial.rst : first clock trees on the place-2 database
   ==========================================================================

==========================================
cts-trial: first clock trees on place-2
==========================================

The clock-tree stage was first run on the repaired placement of place-2 (RTL
b8bc11f), copied to a scratch work folder, with the new stage scripts
(``flow/cts_pre.tcl``, ``flow/cts_post.tcl``) and 6 or 7 threads. Three
attempts were stopped, and each changed the flow before the frozen RTL's run.

Stock metrics
=============

The first attempt built the tree in 99 s and then sat in the stock stage
report for over 15 minutes on 144,159 cells (``Report metrics stage 4, cts
final...``) with five threads busy. The flow now sets ``SKIP_REPORT_METRICS``
to 1. The stage figures come from the project's own reports and sign-off.

The tree, and a false skew figure
=================================

The tree builder splits the root into one tree for the 284 clock gates, which
it treats as macros, and one for 3,415 ungated registers, and balances them
with 23 delay buffers::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 284 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3415 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 23 delay buffers

``report_clock_skew`` in the stage then read 230 ps of skew (198.6 ps to
429.0 ps). With both corners loaded, that report takes the fast corner's
earliest arrival against the slow corner's latest. A probe that read each
register's slow-corner arrival alone, grouped by unit and by gated or free
branch, gave 367 ps to 425 ps over all 18,675 register clock pins, so the
tree is balanced within about 58 ps and the gated branches sit inside the
free ones' range. The cross-corner report was dropped from the stage, and
``make clock-tree`` reports each corner in a run of its own.

=======================  ======  =================  =================
Group (slow corner)      Pins    Earliest (ps)      Latest (ps)
=======================  ======  =================  =================
bank 0, gated            2,061   373.1              414.4
bank 0, free             329     397.3              414.9
ingress 0, gated         560     376.1              412.1
ingress 0, free          93      406.9              425.0
egress 7, gated          280     395.3              397.8
group table, gated       288     388.7              416.4
=======================  ======  =================  =================

Insertion is about 400 ps at SS with the platform's own choice of BUFx24
buffers.

scan_en
=======

The flow had held ``scan_en`` at 0 by case analysis, so placement never
buffered it. With the enable left free for shift hold repair, the repair after
the tree started from one net of 18,951 pins::

   [INFO RSZ-0094] Found 21258 endpoints with setup violations.
   ... | -59600.035 | -125230.0 | -781533120.0 | 22344 | g_bank\[0\].u_bank/g_slot\[15\].u_gate_...

Slew repair (``repair_design``) then buffered it, but as a chain of about 40
buffers (719 in two nets), 2,330 ps from the pin to the last clock gate. At
the functional period that left -2,059.6 ps::

   load_slew29687/Y (BUFx12f_ASAP7_75t_R) ... 3230.3 v .../u_gate_operand/u_cell/SE (ICGx1_ASAP7_75t_R)
   -2059.6   slack (VIOLATED)

Sign-off never times ``scan_en`` at 1,000 ps: ``func`` holds it at 0 and
``shift`` runs at 10,000 ps. The flow now reads ``constraints/ccr_flow.sdc``
after the functional SDC, which gives paths from ``scan_en`` the shift
period for setup and keeps their same-edge hold check, so the flow repairs
shift hold without chasing an impossible setup target. The frozen RTL's run
was restarted from the floorplan with it, since its placement had also
started with the enable unbuffered.

Not checked here: the chain of slew buffers on ``scan_en`` is still a chain,
not a tree. Its delay fits the shift period, and the clock gates' test
enables see it only in shift.
