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

Detailed route
==============

The route stage ran on 2026-12-24 from 05:05 UTC in a clean clone of
865a3a7 on the same build folder. Its commits after af31dfa change records
and documents only, so every stage up to global route was taken by its
content key. With 14 threads and nothing else on the machine detailed
routing took 3 h 13 min (11,598 s, peak 31.1 GB) and ended with no
violation after 14 passes. The violations after each pass were::

   closing-3   131,128  37,454  34,655  3,105    878  402  134   95   39
                    36      10      10      2      0
   closing-2   132,703  37,340  34,898  3,894  1,196  368  199  114   51
                    31       8       8      1      1    1    1    0

The routed block has 1.54 m of wire and 2.68 M vias (closing-1: 1.54 m,
2.67 M). The antenna check after routing found no net or pin violation.

The ECO stage's first session ran the router's own checker on
``5_3_fillcell.odb`` and read 1,707 markers where the router ended with none
(993 end-of-line keep-out, 269 corner spacing, 205 metal spacing, 186
end-of-line spacing, 54 minimum width), the same kinds as closing-2's 1,673
and closing-1's 1,649. Their cause is still not found.

Extracted timing before the ECO
===============================

The ECO's first session extracted ``5_3_fillcell.odb`` and timed it in
every scene (``5_4_eco_before.rpt``)::

   scene       setup ps   viol   hold ps   viol   slew    cap fanout
   func_ss        -45.4    212     -10.8      2     18      0      0
   func_tt        207.4      0     -17.5      5      0      0      0
   func_ff        291.5      0     -24.4     39      7      0      0
   shift_ss      8219.0      0     -10.8      2     18      0      0
   shift_tt      8550.5      0     -17.5      5      0      0      0
   shift_ff      8704.7      0     -24.4     39      7      0      0

Setup at SS misses by 45.4 ps on 212 endpoints (closing-2: 32.9 ps on 272),
so the run lost 38.8 ps from the end of its global-route stage (-6.6 ps) to
the extracted routes (closing-2: 26.5 ps). Hold misses on far fewer
endpoints at FF than in closing-2 (39 against 151).

An OpenSTA session on the same database and SPEF (a scratch script that
sources ``flow/eco_scenes.tcl`` with ``func`` alone, not in the repository)
grouped the failing endpoints at SS by launch and capture register (count,
worst slack in ps)::

   g_ingress[*].u_ingress/read_ptr     -> u_admit/unheld           5  -45.4
   g_bank[*].u_bank/g_slot[*].busy     -> g_slot[*].state         21  -33.0
   g_egress[*].u_egress/take           -> g_bank[*] found         46  -32.5
   g_ingress[*].u_ingress/read_ptr     -> request_eligible        11  -30.2
   g_bank[*].u_bank/g_request[*].held  -> g_slot[*].state         26  -29.3
   g_egress[*].u_egress/front_gather   -> link_data                2  -21.7
   g_bank[*].u_bank/request_eligible   -> g_slot[*].state         81  -19.8
   g_bank[*].u_bank/grant_q_gather     -> g_pick[*].waiting        5  -10.6
   seven more groups of 1 to 5 endpoints                          15  -9.4 to -0.6

Each of the three worst paths loses 55 to 70 ps to the clock: the launching
register is clocked at 388.5 to 405.3 ps and the capturing one at 322.7 to
333.9 ps, less 10 to 25 ps of reconvergence pessimism given back. The worst
path crosses from ingress link 3 into bank 3's admission logic, and one
``AND4x1`` in the bank drives 26.2 fF of wire at 295 ps of slew (136.7 ps).
The second runs from a slot's ``busy`` register through a ``BUFx5`` on 17
pins and an ``INVx1`` on 10 pins (108.8 ps) to the slot state. The third
runs from egress port 3's ``take`` to bank 3's search through 18 cells.

ECO stage
=========

The ECO stage started at 08:21 UTC, right after the route stage. Its first
session (extraction, checker and timing above) took 31 minutes. The repair
session (``5_4_eco.log``) repaired 24 slew and capacitance nets with 11
buffers and hold on 295 endpoints with 311 hold buffers (worst hold +5.0 ps
in the session's timing). The threshold swaps on all 212 violating
endpoints changed 54 cells and ended at::

   final | 0 | 54 | 0 | 0 | 0 | +0.0% | 0.105 | 0.0 | 0.0 | 0 | g_bank[1].u_bank/g_pick[1].waiting[5]

in the session's own timing, which keeps each unchanged net's extracted
parasitics as a reduced model and takes the placement estimate for a
changed net. Hold needed no delay cell after the swaps. The session routed
630 nets again, and 3,670 more nets of unchanged cells in 367 groups with a
changed cell. Pin access took 24.6 minutes (peak 13.8 GB), and the router
then stopped before its first pass::

   [ERROR DRT-1231] Pin g_bank\[3\].u_bank/g_slot\[13\].state\[66\]$_SDFFE_PP0P_/SE does not have access point
   [ERROR FLW-0763] DRT-1231 on 1 nets not routed again, listed in .../5_4_eco_access_nets.txt for the next session

As in closing-2 it is the scan-enable pin of a flop that the ECO did not
change, and its net (``g_bank[3].u_bank/net27687``) was not among the nets
routed again. The recipe started the repair session a second time at
10:11 UTC with that net added, and the session's stop ended that start
before its router ran.

ECO stage, third start
======================

The third start ran on 2026-12-24 from 14:12 UTC in a clean clone of
50c3b8b on the same build folder (every stage up to detailed route taken by
its content key), with the net of DRT-1231 read from the list that the
recipe keeps under the stage's key. The machine ran nothing else but a
synthesis (14 minutes) and two testbench builds during its first session.

============================  ================  ===========================================
Session                       Time (UTC)        Note
============================  ================  ===========================================
extraction, checker, timing   14:12 to 14:51    same figures as the first start
repair, pin access, route     14:51 to 16:58    same repairs; router 45.5 min, peak 41.4 GB
extraction, checker, timing   16:58 to 17:38    ``5_4_eco_after.rpt``
finish and GDS                17:38 to 18:06
============================  ================  ===========================================

The repair session repeated the first start's repairs exactly (11 slew
buffers on 24 nets, 311 hold buffers, 54 threshold swaps to +0.105 ps in
its own timing, 630 nets and 3,670 neighbour nets to route again) and
added the listed net. Pin access found every pin this time, and the router
ended with no violation after 9 passes::

   26,291  2,617  1,622  129  36  17  16  16  0

with 1.54 m of wire (1,541,075 um) and 2.69 M vias (2,685,875). Peak memory
was 41.4 GB of the machine's 47, so no second large job can run beside an
ECO route of this block.

The stage's last session extracted the repaired database and timed it in
every scene::

   scene       setup ps   viol   hold ps   viol   slew    cap fanout
   func_ss        -24.1     40      12.5      0      4      0      0
   func_tt        208.3      0       8.3      0      0      0      0
   func_ff        290.9      0       3.3      0      7      0      0
   shift_ss      8218.5      0       5.8      0      4      0      0
   shift_tt      8548.7      0       8.3      0      0      0      0
   shift_ff      8703.2      0       3.3      0      7      0      0

So the ECO took setup at SS from -45.4 ps on 212 endpoints to -24.1 ps on
40, and met hold in every scene (from -24.4 ps at FF). The swaps' +0.1 ps
in the repair session's own timing became -24.1 ps once the new routes were
extracted. The router's checker read 1,690 markers after the ECO (1,707
before, 110 of them new).

The finish stage's report (``6_report.log``) gives 321,185 instances: 8
macros, 117,738 fill cells, 6,043 tap cells and 197,396 other cells
(27,616 registers, 416 clock gates, 3,608 clock buffers and 1,611 clock
inverters, 16,118 repair buffers). Its own static drop analysis at SS,
which feeds the grid from all its top straps, reads 7.66 % on VDD and 6.46 %
on VSS.

The RTL of 8aaf0e5
==================

8aaf0e5 moves module ``ccr_egress_pull_choice`` into a file of its own and
changes no logic. Its synthesis (``make synth`` in a separate build folder,
14 minutes) wrote a ``1_synth.odb`` equal byte for byte to af31dfa's, the
database that the floorplan stage reads; ``1_2_yosys.v`` differs from
af31dfa's only in the source attribute of the eight instances of that
module (file and line). So every layout stage of closing-3 is also the
layout of 8aaf0e5. In the closing-3 build folder the synthesis results were
replaced by those of 8aaf0e5, and the stage stamps synth to finish and the
list of DRT-1231 nets were renamed from the keys of 50c3b8b to those of
8aaf0e5 by hand, so that the sign-off run and the own checks on a clone of
8aaf0e5 took every stage from the folder. The flow's keys follow the RTL files, not the
netlist, so a clean build of 8aaf0e5 runs every stage again.

Sign-off of 8aaf0e5
===================

From 18:07 UTC the two parts of ``make signoff`` ran side by side on the
clone of 8aaf0e5, by their own commands: ``signoff run signoff/ccr.toml -j 8
--record`` and the own checks of the recipe in turn.

The own checks on the final database and netlist gave:

=====================  ======  =====================================================
Check                  Result  Figure
=====================  ======  =====================================================
``check-floorplan``    pass    every target met but the start utilization, 70.64 %
                               against 53 %, which is listed as pending
``admission-report``   pass    +7.1, -1.3, -4.5, +2.8 ps per bank at SS (reported)
``vt-share``           pass    SLVT 13.44 % of cells (limit 32 %)
``utilization``        pass    80.73 %
``clock-tree``         fail    registers 357.0 to 428.9 ps at SS (limit 420, spread
                               71.9 against 70) and 227.4 to 293.7 ps at FF (limit
                               280, spread 66.3 against 60); SRAM pins inside
``scan-shift``         pass    16 chains of 1,726 flops, 3,516 shift cycles
``four-state``         pass    18 control outputs, all known from cycle 3
``routed-selftest``    pass    each routed check fails on its bad inputs
``own-selftest``       pass    scan shift, four-state and read-back fail on their bad inputs
=====================  ======  =====================================================

The sign-off run's checks, in the order in which they ended:

* pass: lock, design, size, structure, bench (15 items), placement, equiv,
  grid, coverage, crossings, mutants, lvs, gatesim (24 items), power,
  macros, parasitics, corners, rtl, exceptions, constrained, clocks, sdc,
  routing (6 of 6 items, 8,705 s into the run), goals;
* not applicable: frozen, rebuilt (no view listed), antenna (the kit has no
  antenna rules), levels, faults, record (17 figures written to
  ``runs/signoff.csv``);
* open: ``slack``, setup at SS in ``func`` -24.1 ps on 40 of 56,796
  endpoints, -214.9 ps in all; ``electrical``, slew up to 322.9 ps on 4
  pins at SS and 325.9 ps on 7 pins at FF against 320 ps, in both modes;
* fail: ``drc`` and ``ir``, each only because its pending row no longer
  had a miss under it. The deck ran on 83 of the die's 414 windows and
  found no rule beyond those that stock blocks break too (56,257 markers in
  20 such rules, not judged). The static drop is 1.95 % on VDD and 1.81 %
  on VSS against 3 %, fed over the 13 pin shapes of each rail on M9. Both
  rows are now removed from the pending list.

The run's check lines, its fail and open items and the worst setup path
are in ``closing-3-signoff.txt`` beside this record. The run ended at
20:32 UTC, after 2 h 25 min, with::

   SIGNOFF FAIL ccr (not signed off): 24 passed; failed: ir, drc; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

and recorded 192,875 synthesized cells, 28,538 um2 of cell area, 1.54 m of
wire, 97.5 mW at TT and 142,460 timed endpoints. With the two stale rows
removed the same layout has the misses of ``slack`` and ``electrical``
only. A second run of ``ir`` and ``drc`` alone with the new pending list
was started at 20:27 and stopped at 20:46, before its end, to land the
session, so that reading has not been run.

Timing at each corner, from the run's reports (worst slack, ps)::

   mode   corner   setup     hold
   func   SS       -24.1    +12.5
   func   TT      +208.3     +8.3
   func   FF      +291.0     +3.3
   shift  SS     +8219.8     +7.1
   shift  TT     +8549.5     +8.3
   shift  FF     +8703.3     +3.3

These equal the ECO stage's own extracted figures to within 1.3 ps.

What is still open
==================

* Setup at SS, -24.1 ps on 40 endpoints. The worst path runs from
  ingress 4's ``read_ptr`` through 17 cells into bank 0's
  ``request_eligible``; its launch is clocked at 387.1 ps and its capture
  at 333.1 ps, less 25.1 ps of reconvergence pessimism given back.
* Slew on 11 pins, up to 5.9 ps over the limit.
* The clock tree's insertion and spread targets at SS and FF.
* The start utilization of the frozen outline.
* The 1,690 checker markers on the final database.
* The hand-off views of the final database (not written in this run).
