..
   ==========================================================================
   pass-1.rst : first full pass of the frozen RTL
   ==========================================================================

================================
pass-1: first full pass, c122ab7
================================

The first full pass took the frozen RTL (c122ab7) from synthesis through the
frozen outline, placement, clock tree, global and detailed routing to the
GDS, and then through the whole sign-off run and the project's own scripts.
It ran with 8 threads (14 for detailed routing) and seed 1. Its aim was to
find every class of violation, not to close timing, and each stage was held
to a bounded effort so that the pass could finish within one session.

Stage times
===========

The following table gives the time of each stage from the flow's logs.

==========================  ==========  ==================================================
Stage                       Time        Note
==========================  ==========  ==================================================
synthesis                   14.9 min    142,994 cells, 18,955 flops
floorplan, macros, PDN      2.9 min     frozen outline 175.446 x 228.150 um
global placement            21.5 min
resize, detailed placement  6.1 min     timing repair after placement left out
clock tree and repair       45.4 min    of which hold repair about 30 min
==========================  ==========  ==================================================

Placement
=========

With ideal clocks at SS the placed database failed setup by 283.2 ps at 1,077
endpoints. The worst path runs from a bank's request-register flag across
the die into the ingress link's in-use vector, then through the group
table's write check into a clock-gate enable::

   g_bank[0].u_bank/req_full[5]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)     64.9
   g_ingress[5].u_ingress/_2587_/Y (OR3x1_ASAP7_75t_L)                  463.3
   u_group_table/_21745_/Y (AND5x1_ASAP7_75t_SL)                        996.5
   u_group_table/g_entry[3].u_gate/u_cell/ENA (ICGx1_ASAP7_75t_R)      1199.8
   -283.2   slack (VIOLATED)

The in-use vector came with the second review's table-write fix (review row
S2), and it added about 450 ps ahead of a check that was already critical at
place-2. Repair after placement was started twice (at 100% and at 5% of the
violating endpoints) and stopped both times after more than ten minutes
without a step past this endpoint, so the flow now leaves it out. The RTL
change that the path calls for is described at the end.

Clock tree
==========

The tree was built in 92 s. The stage then put each SRAM clock pin on a leaf
buffer of its own, 4 to 25 um from the nearest ungated register leaf, and
repaired on the built tree at both corners. Setup repair was held to the
worst 5% of endpoints and 150 steps, hold repair ran in full.

==================================  ===============  ===============
Figure (after the tree)             Before repair    After repair
==================================  ===============  ===============
setup WNS, SS                       -453.4 ps        -349.0 ps
setup TNS, SS                       -218,618 ps      -201,381 ps
setup violating endpoints           2,674            2,906
hold endpoints violating, FF        8,505
hold WNS, FF (worst at a scan SI)   -61.0 ps         -24.4 ps
hold buffers inserted                                about 14,300 (+4.4% area)
==================================  ===============  ===============

The clock-gate enables lose about 150 ps against the registers after the
tree, because the gates' clock pins sit one level up (about 250 ps against
about 400 ps at SS), so every gate whose enable comes from deep logic fails
by more than sizing can recover. The worst hold endpoint throughout the
repair was a scan input (SI), where flops chained by placement sit next to
each other. The hold repair inserted about 14,300 buffers and took most of the
stage.

Global route
============

The first global route assigned the double-width clock rule to every clock
net, the 2,070 leaf nets included, which reach 18,955 flop and 16 SRAM clock
pins on M5 to M7. It still had overflow after 30 extra passes and then began
to drop the rule from trunk nets, one net per round of 30 passes::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_1_0_core_clk

It was stopped. The stage now keeps the rule on trunk nets only (nets that
feed clock buffers and gates) and takes it off the 2,070 leaf nets before
routing. Timing repair at global route was also left out to save time. The
second global route ended with 7 overflowing gcells out of 5.5 million tracks
after 30 extra passes, and the stock flow stops on any overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              926209        480170           51.84%             0 /  1 /  1
   M3             1220103        755439           61.92%             0 /  1 /  1
   M6              732405        123981           16.93%             1 /  0 /  5
   Total          5485557       2177139           39.69%             1 /  2 /  7
   [ERROR GRT-0116] Global routing finished with congestion.

The worst spot is two nets of ingress 4 in one gcell of M2 or M3 at (45.6,
66.1) um. Detailed routing resolves overflow of this size, so global routing
now may end with congestion (``-allow_congestion``) after ten extra passes.
Pin access takes 19 minutes of each global route at this size.

The third global route kept the rule on trunk nets only. It dropped the rule
from two gated trunk nets of ingress 3 and 4 on its own (``GRT-0273``) and ended
with no overflow, 39.2% of the routing resources used and 1.56 m of wire. Pin
access took 15 minutes and routing 10. ``repair_antennas`` found no net or
pin violation. The figures from here on are of this route.

Detailed route
==============

Detailed routing stopped in its first pass, 18 minutes in (14 threads, 19 GB
at most), 20% through the pass::

   [WARNING DRT-0418] Term g_bank\[0\].u_bank/g_sram\[0\].u_sram/u_macro/rdata_out[0] has no pins on routing grid
   [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[0\].u_bank/sram_read_data\[17\] in worker of routeBox ( 47880 183540 ) ( 51870 187530 ).
   Error: detail_route.tcl, 54 DRT-0255

The router printed its limit of 1,000 warnings of SRAM terms with no pin on
the routing grid, and the thirteen failing routing boxes all lie on column
0's pin edge (x = 47.88 to 51.87 um), each on one of its SRAM nets or a
buffer on one. The warnings read at first as a fault of the mirrored column
alone, but the message limit had cut them off.

The cause was found after the pass with the router's ``pin_access`` on the
new floorplan, with the standard cells removed and the macros moved to where
pass-1's floorplan script had put them (banks 0 to 3 at y = 181.170,
125.280, 69.390 and 13.230 um). It warns on every signal pin (210 a macro)
of banks 0, 2 and 3 in both columns, up to its limit of 1,000 warnings, and
on none of bank 1. The pins are 24 x 24 nm squares on M4, and the M4 tracks
run at 48 nm from an offset of 12 nm. The floorplan placed the macros on
rows (270 nm), and only bank 1's row happened to put the pin centres on a
track. The others were 18 nm off it, so the router could reach those pins
only by an off-grid via. With every macro moved by one row onto the track
grid, pin access finds planar access for every pin and warns on none::

   macros where pass-1 placed them     1,000 DRT-0418 (limit), #macroValidViaAp = 840, #macroValidPlanarAp = 420
   macros on a 2.16 um grid            no DRT-0418,            #macroValidViaAp = 0,   #macroValidPlanarAp = 420

(``pin_access`` counts access points once for each distinct macro placement
class, so the counts are not per instance.) The floorplan script now moves
each macro by whole rows until its first signal pin lies on an M4 track. The
fix needs a new floorplan and a new placement, tree and route, which did not
fit in this pass. So pass-1 has no detailed route, no GDS, no extracted
parasitics and no final netlist.

Sign-off on the global route
============================

With no final database, ``signoff run`` was run once on the globally routed
database (``-D stage=5_1_grt``, 14 threads, in a work tree of 466fb82 with
the RTL of c122ab7) so that every class of
violation that shows before detailed routing is known. The following table
gives each group's verdict.

==================================================  ==========  ==========================================================
Groups                                              Verdict     Figure or reason
==================================================  ==========  ==========================================================
lock, design, bench, coverage, mutants, size        pass        bench as in the README, 100% coverage, 28 of 30 and 19
                                                                of 20 mutants, 129,500 cells without buffers and ties
gatesim                                             pass        24 of 24 runs on the synthesized netlist and the
                                                                database's netlist
equiv, structure, crossings, placement, macros      pass
grid                                                fail        28,694 supply pins of the tree stage's repair buffers
                                                                on no net (the flow now connects them)
routing                                             fail        162,480 signal nets open (no detailed route)
parasitics, slack, clocks, electrical, sdc,         error       extraction finds no routed net
constrained, corners, exceptions, power, ir
drc, lvs                                            error       no GDS
antenna                                             n/a         the kit has no antenna rules
rtl                                                 pass        7 of 7 items, compared with scan_en at 0 (1,275 s)
goals                                               open        bench_gather_link_pct 69.89 against at least 98
record                                              error       runs/signoff.csv has no row yet
frozen, rebuilt, levels, faults                     n/a         nothing listed for them
==================================================  ==========  ==========================================================

The run took 21 minutes and ended with ``SIGNOFF FAIL``: 13 groups passed,
and grid, corners, parasitics, electrical, sdc, constrained, exceptions and
record failed outside the pending list of that time. Each of them now has a
row in ``signoff/pending``.

The project's own scripts ran on the same database: the clock-tree report
passed at both corners (registers 347.2 to 430.6 ps at SS and 226.4 to 279.5
ps at FF, the SRAM clock pins 412.6 to 423.5 and 260.7 to 271.0 ps, each on a
leaf buffer of its own), the SLVT share was 11.98%, utilization 63.85%, and
the admission report gave -25.2, -5.7, -37.3 and -62.5 ps for banks 0 to 3
with placement parasitics. The four-state simulation passed on the frozen
RTL. The scan shift simulation did not run, because there is no final
netlist.

Open after pass-1
=================

* The floorplan placed the SRAM pins off the M4 tracks. Detailed routing,
  the GDS and every extracted check wait on it (fixed for the next pass).
* Setup after the tree: the clock-gate enables (about 150 ps early clock),
  the table-write check (466fb82, not yet through the flow) and the reset's
  fan-in to every clock-gate enable, which in the trial tree arrived at
  901 ps (the 500 ps budget after the mean clock) against gates clocked at
  about 230 ps.
* Repair budgets were cut to finish the pass: none after placement, 5% and
  150 steps after the tree, none at global route.
* ``make signoff`` did not run end to end. The stages were started by hand
  with the recipes of ``mk/flow.mk`` after each change recorded here.
