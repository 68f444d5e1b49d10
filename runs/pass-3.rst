..
   ==========================================================================
   pass-3.rst : third full pass, first finished route
   ==========================================================================

=============================================
pass-3: third full pass, 466fb82 RTL
=============================================

The third pass ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
of b1b6f5a, whose RTL is that of 466fb82. It is the first run of the flow to
finish detailed routing and the first to reach the GDS, the extracted
timing and the whole sign-off run. The build folder started with the
synthesis, floorplan and global placement of the same files, made in the
work tree at the end of the previous session, which the content keys of the
stages accepted unchanged; every later stage ran inside ``make signoff``. It
used 8 threads (14 for detailed routing) and seed 1.

Changes before the run
======================

Both causes that stopped pass-2's detailed route (run record pass-2) were
fixed in the flow, so the tree and the grid were built with them from the
floorplan on:

* The clock rule is the default width with double spacing on M5 to M7
  (``create_ndr -spacing``, no ``-width``), because the doubled widths of
  pass-2 lie outside the width tables of those layers.
* Each rail's via stack to the M9 straps is two cuts wide
  (``add_pdn_connect -max_columns 2``), because the full-width stacks of
  pass-2 closed M3 under every strap.

Stage times
===========

The following table gives the time of each stage from the flow's logs. A
trial tree on the same placement (below) ran beside the tree stage and the
first hour of detailed routing, at the lowest priority, and slowed both.

==========================  ==========  ==================================================
Stage                       Time        Note
==========================  ==========  ==================================================
synthesis                   8.6 min     143,641 cells, 18,899 flops (work tree)
floorplan, macros, PDN      1.6 min     M9 pairs at a pitch of 23.36 um (work tree)
global placement            12.7 min    scan stitched at its end (work tree)
resize, detailed placement  3.9 min     timing repair after placement left out
clock tree and repair       78.8 min    setup repair 5% and 150 steps, hold in full
global route                16.7 min    0 overflow
detailed route              95.1 min    0 violations after 9 passes
==========================  ==========  ==================================================

Tree
====

The following table gives setup at SS in ``func`` and hold at FF after the
tree and its repair, from the flow's log.

======================================  ==========  ===========  =========  =============  ============
Stage                                   WNS (ps)    TNS (ps)     Failing    Hold WNS (ps)  Hold buffers
======================================  ==========  ===========  =========  =============  ============
pass-2, after the tree and repair       -197.7      -135,495     2,336      -18.2          12,634
pass-3, after the tree and repair       -179.0      -112,378     2,085      -20.9          13,471
======================================  ==========  ===========  =========  =============  ============

The tree builder again made one tree for the 284 clock gates and one for the
3,647 ungated registers (``CTS-0011``), and balanced them with 21 delay
buffers (``CTS-0036``). Hold repair stopped at -21.2 ps on a scan input of
bank 0 (``RSZ-0064``), a path that only the ``shift`` mode times.

Global route
============

Global routing ended with no overflow, 35.18% of the resources used and
1.48 m of wire, in 17 minutes (pass-2: 39.67% and 1.57 m). The narrower rail
stacks leave M2 to M8 free between the rails, which accounts for the lower
use. Antenna repair found no violation.

Detailed route
==============

Detailed routing started at 19:08 with 14 threads and 22 to 26 GB of
memory. Pin access took 7 minutes with no warning on any SRAM pin. The
router's violations fell over nine passes as the following table gives,
against the trial of pass-2's global route with the same two fixes (run
record pass-2).

====  ==========  ================  =========
Pass  Violations  Trial (pass-2)    Time
====  ==========  ================  =========
0     82,006      85,579            23.5 min
1     17,444      15,456            26.1 min
2     15,210      12,959            20.5 min
3     755         552               9.8 min
4     39          30                2.9 min
5     5           0
6     5
7     5
8     0
====  ==========  ================  =========

The route has 1.19 m of wire and 1.99 million vias, most of the wire on M3
(0.44 m), M4 (0.26 m) and M5 (0.21 m). Antenna checks after routing found no
net or pin violation, so no diode was needed.

Finishing and own scripts
=========================

Fill, the final report with extraction and the GDS took 10 minutes. The
final database has 162,693 standard cells besides 150,333 fill and decap
cells and 6,043 taps. The own scripts ran on it inside ``make signoff``,
with the following results.

=====================  ======  ==========================================================================
Script                 Result  Figures
=====================  ======  ==========================================================================
check-floorplan        pass    every target met on the placed database
admission-report       pass    -110.4, -67.0, -79.1, -97.7 ps for banks 0 to 3 (extracted, SS), no bar
vt-share               pass    12.11 % SLVT
utilization            pass    63.84 %
clock-tree             fail    SRAM pins 362.6 to 398.8 ps against registers 327.4 to 397.9 ps at SS
scan-shift             pass    16 chains, 18,899 flops, 2,428 shift cycles on ``6_final.v``
four-state             pass    18 control outputs known from the first cycle after reset
routed-selftest        pass    the clock-tree check fails on its bad input
own-selftest           fail    5 of 6 cases, see below
=====================  ======  ==========================================================================

The clock-tree check stops at the first corner that fails, so the fast
corner was run by hand afterwards on the same database. It fails the same
way: SRAM pins 232.5 to 264.7 ps against registers 211.1 to 263.8 ps. In
both corners the latest SRAM pin is 0.9 ps later than the latest register,
so the rule that the SRAM pins lie within the registers' spread is missed by
that much.

One self-test case of the scan shift check expected a line with the chain
lengths of an earlier stitch (1,166 and 1,167 flops). The check itself
failed on the spoiled netlist as it should (``chain 3: measured length 1180
inverted 0, recorded 1181 inverted 1``), but the case looked for the old
numbers. The expected lines are now regular expressions without the
lengths, and ``make own-selftest`` on pass-3's final netlist then passed all
6 cases.

Sign-off run
============

``signoff run signoff/ccr.toml --record`` (version 1.6d, 8 jobs, 51 minutes)
ended with ``SIGNOFF FAIL``. The lock comparison was N/A because the clean
clone has no lock beside it. Twelve groups passed: size, placement, design,
structure, bench, coverage, macros, crossings, equivalence, gate-level
simulation (24 items), RTL and mutants. Eleven groups failed only on their
pending rows, which had been written before any route finished and under
which nothing failed any more: grid, routing, power, LVS (metal traced to
the cells' pins, since the kit has no LVS deck), corners, parasitics,
clocks, sdc, constrained, exceptions and record. Those rows are now removed.
A second ``signoff run`` on the same database and clone, with the new list
and without ``--record``, gave ``SIGNOFF OPEN``: 23 groups passed, and ir,
drc, slack, electrical and goals are open on their rows. The misses are the
following, besides the all-gather link figure.

Setup at SS in ``func`` is -213.9 ps, with 3,980 of 38,718 endpoints
failing. The worst path is the table-write check again, launched through
the two top-level delay buffers at the root of the register tree and
captured behind a clock gate of the group table::

   0.3708 ^ g_ingress[0].u_ingress/in_side[11]$_DFF_P_/CLK
   0.5449 ^ place31347/Y (BUFx3_ASAP7_75t_L)           29 loads
   0.6840 ^ u_group_table/place31346/Y (BUFx5_ASAP7_75t_L)  37 loads
   1.2309 ^ u_group_table/_23616_/Y (AND5x2_ASAP7_75t_SL)
   1.4662 v u_group_table/entry[48]$_SDFFE_PN0P_/D
   1.3015 ^ u_group_table/entry[48]$_SDFFE_PN0P_/CLK   (capture, after 1 ns)
  -0.2139   slack (VIOLATED)

The capture clock arrives 69 ps before the launch clock, 67 ps of which are
the two delay buffers that the trial above takes out. The logic itself is
1,095 ps, so the table-write check misses even with no skew. At TT only
``rst_n`` into the clock-gate enables fails (-35.7 ps, 28 endpoints).

Hold misses in both modes at every corner, on scan inputs only: -20.8 ps at
FF with 149 endpoints (``copy_data[36]`` into ``pull_pointer[13]/SI`` in bank
0), -15.6 ps at TT and -9.0 ps at SS. The tree stage's repair had stopped at
-21.2 ps on the same scan input.

Slew exceeds 320 ps on 43 pins at SS and 5 at FF, all scan-enable pins of
slot 8 in bank 3 (334.7 ps at SS).

Static IR drop is 4.71 % on VDD and 6.89 % on VSS against 3 %, the worst at
a clock buffer at (130.2, 145.8) um. The two-cut rail stacks that let this
pass route have about six times the resistance of pass-2's full-width
stacks, as the record of pass-2 expected.

DRC (83 of 414 windows) finds five rules that stock blocks do not break:

* M6.W.3 (108) and M7.W.3 (4): the pin shapes on the west edge (M6) and the
  south edge (M7) are 64 nm wide, twice the minimum, which these rules
  forbid.
* M7.W.2 (8): the SRAM grid's via stacks from M4 to M9 are as wide as the
  M9 strap, which leaves 1.51 um M7 pads against a maximum of 640 nm.
* M8.S.1 (62) and V8.S.1-2 (32): in the rail stacks under the M9 straps
  (for example at x = 88.7 um), M8 shapes 0.19 um wide stand 35 nm apart
  against 40 nm, every 0.54 um up the strap, and V8 cuts stand closer than
  57 nm. Which grid shapes meet there has not yet been read from the
  layout.


Trial: delay buffers taken out before repair
=============================================

Pass-2's analysis found that the register tree's delay buffers delay the
launch clock of the ungated registers, which launch many of the failing
paths into gated registers (run record pass-2). A trial ran the tree stage
again on pass-3's placed database, in a copy of the flow whose only change
was to take out the delay buffers at the top level of the netlist (11 of
the 21 that ``CTS-0036`` reported) just after the tree was built, ahead of
the SRAM leaves and of repair. It ran with 4 threads, so its tree stage took
152 minutes, and its global route then ran with the same settings as
pass-3's. The following table gives both, from the flow's logs.

============================================  ==========  ===========  =========  =============  ============  ===================
Tree stage, after repair                      WNS (ps)    TNS (ps)     Failing    Hold WNS (ps)  Hold buffers  Global route (ps)
============================================  ==========  ===========  =========  =============  ============  ===================
pass-3                                        -179.0      -112,378     2,085      -20.9          13,471        -193.4
trial, top-level delay buffers taken out      -146.6      -76,200      1,292      -16.5          11,322        -164.7
============================================  ==========  ===========  =========  =============  ============  ===================

The trial gained 32 ps of setup slack after the tree and 29 ps at global
route, with 16% fewer hold buffers. It did not go on to detailed routing.
The change is now in the flow (``flow/cts_post.tcl``), so the next pass
builds its tree with it. The other 10 delay buffers lie on clock-gate
branches inside units and were left in. Taking them out as well was not
tried.


Hand-off views and picture
==========================

``make handoff-views`` in the same clone wrote every view from the final
database and its SPEF in 9 minutes: the GDS, an abstract LEF, the netlist
without physical cells, the SPEF, the functional SDC, the admission report
and Liberty at SS, TT and FF, each corner in an OpenROAD session of its own.
The views were not read back by any tool of the integration side. The
README's picture is ``flow/route_picture.py`` on ``6_final.gds``.

Next
====

The next pass takes the tree's delay buffers out before repair (already in
the flow). Still to do are more cuts in the rail stacks where M3 allows
them, pin shapes of a legal width on M6 and M7, the SRAM grid's stacks at
two cuts like the rails', the M8 spacing in the stacks, repair of the last
hold misses on scan inputs and of the scan-enable slew, and the table-write
check, whose logic alone exceeds the period.
