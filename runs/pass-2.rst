..
   ==========================================================================
   pass-2.rst : second full pass, pins on the track grid
   ==========================================================================

===========================================
pass-2: second full pass, 466fb82 RTL
===========================================

The second pass ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
of 5438cb2, whose RTL is that of 466fb82. It was stopped in detailed
routing, once the router's reports showed two causes that routing cannot
remove, so ``make signoff`` did not reach the GDS or the checks. The build folder started with the
synthesis and floorplan of the same files, made an hour earlier in the work
tree, which the content keys of the stages accepted unchanged; every later
stage ran inside ``make signoff``. It used 8 threads (14 for detailed
routing) and seed 1. Two fixes went into the floorplan and the scan stitch
before it started.

Fixes before the run
====================

The SRAM pins are 24 x 24 nm squares on M4, and the M4 tracks run at 48 nm
from an offset of 12 nm. Pass-1 placed the macros on rows only, which left
the pin centres of banks 0, 2 and 3 18 nm off a track (run record pass-1).
The floorplan script now moves each macro by whole rows until its first
signal pin lies on a track. The router's ``pin_access`` on the new
floorplan, with the standard cells removed, warns on no pin and finds planar
access for every one (``#macroValidPlanarAp = 420``, ``#macroValidViaAp =
0``), where the pass-1 positions gave 1,000 warnings.

CI of the previous landing failed on its own floorplan check::

   scan chain ends      ungated, within 15 um of south         worst 16.81 um, 0 gated                  FAIL

The stitch picks the 16 southmost ungated flops as chain ends, and global
placement had left the sixteenth at 16.81 um. The chosen ends now move
straight south into the second row, and detailed placement legalizes them.
The check on pass-2's global placement gives ``worst 0.27 um``, and every
other target of the check is met (utilization 53.27% at the start, 58.21%
placed).

Stage times
===========

The following table gives the time of each stage from the flow's logs.

==========================  ==========  ==================================================
Stage                       Time        Note
==========================  ==========  ==================================================
synthesis                   8.6 min     143,641 cells, 18,899 flops
floorplan, macros, PDN      1.6 min     frozen outline 175.446 x 228.150 um
global placement            12.7 min    scan stitched at its end
resize, detailed placement  3.6 min     timing repair after placement left out
clock tree and repair       53.2 min    setup repair 5% and 150 steps, hold in full
global route                19.3 min    0 overflow
detailed route              stopped     in pass 6 after 115 min, 10,149 violations
==========================  ==========  ==================================================

Placement and tree
==================

The following table gives setup at SS in ``func`` and hold at FF at each
stage, from the flow's log after the tree and from a separate OpenSTA
session with ideal clocks on the placed database.

======================================  ==========  ===========  =========  =============
Stage                                   WNS (ps)    TNS (ps)     Failing    Hold WNS (ps)
======================================  ==========  ===========  =========  =============
pass-1, placed, ideal clocks            -283.2                   1,077
pass-2, placed, ideal clocks            -252.3      -80,642      742
pass-1, after the tree and repair       -349.0      -201,381                -24.4
pass-2, after the tree and repair       -197.7      -135,495     2,336      -18.2
======================================  ==========  ===========  =========  =============

The RTL change of 466fb82 took the bank request flag out of the table-write
check, and the worst placed path is now the check itself: from an ingress
link's input register through the decode of a table write into the group
table's range and in-use checks, about 980 ps of logic at SS::

   g_ingress[0].u_ingress/in_side[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    473.6
   u_group_table/_19203_/Y (OR4x1_ASAP7_75t_SL)                          736.1
   u_group_table/_23616_/Y (AND5x2_ASAP7_75t_SL)                        1212.7
   u_group_table/entry[137]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)          1449.9
   -197.7   slack (VIOLATED)

Hold repair inserted 12,634 buffers (3.9% of the area) and stopped at -18.2
ps on a scan input of ingress 1, with scan_en left free in the flow.

Clock tree
==========

Most of the setup misses after the tree come from the clock, not the logic.
Of 2,222 failing endpoints read at SS, 1,647 would pass with no clock skew,
and the capture clock of half of them arrives within 308 ps, about 100 ps
before the launch. The tree builder makes two trees from ``core_clk``: one
for the 284 clock gates (``core_clk``, 5 levels) and one for the 3,647
ungated registers (``core_clk_regs``, 5 to 6 levels). They share no buffer,
so the on-chip variation of the whole clock path (5% each way) gets no
reconvergence credit. The builder then balanced the two trees by putting 15
delay buffers at the root of the register tree (``CTS-0036``)::

   1000.0   clock core_clk (rise edge)
   1045.5 ^ core_clk (in)
   1219.7 ^ clkbuf_leaf_14_core_clk/Y (BUFx24_ASAP7_75t_L)
   1250.1 ^ u_group_table/g_entry[7].u_gate/u_cell/GCLK (ICGx1_ASAP7_75t_R)
   1303.7 ^ u_group_table/entry[137]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)

against 407.9 ps for the launch through ``delaybuf_13_core_clk`` and
``delaybuf_14_core_clk``. The following trials, each a single OpenSTA
session at SS, measure what the delay buffers cost.

========================================================  ==========  ===========  =============
Trial                                                     WNS (ps)    TNS (ps)     Hold WNS (ps)
========================================================  ==========  ===========  =============
tree database of pass-2, repaired                         -197.7      -131,441     -18.2
same, its 8 remaining delay buffers removed               -182.2      -93,778      -26.1
placed database, tree rebuilt as in the flow, no repair   -324.8      -172,810     -65.7
same, ``-delay_buffer_derate 0``                          -324.8      -172,810     -65.7
same, ``-no_insertion_delay``                             -243.3      -261,711     -110.1
same, delay buffers removed after the tree                -272.9      -201,778     -77.2
========================================================  ==========  ===========  =============

On the repaired database the delay buffers cost 15 ps of WNS and 38,000 ps
of TNS. Before repair the picture is mixed, because the reset's paths then
dominate: ``rst_n`` enters with 500 ps after the mean register clock, and
its tree to about 19,000 flops and every clock-gate enable is unrepaired.
``-delay_buffer_derate 0`` changed nothing. No flow change was taken in this
pass; the tree and the reset are the next work.

The reset's worst path after the tree shows why it fails. ``rst_n`` is
constrained 500 ps after the mean register clock, which puts it at 859 ps,
and a clock gate's enable must settle before the gate's own clock edge,
which arrives at about 205 ps (not 360 ps like the registers), less a setup
time of 77.6 ps::

    859.2 v input external delay
    891.4 v input941/Y (BUFx8_ASAP7_75t_SL)
   1171.7 ^ g_bank[3].u_bank/place35741/Y (BUFx3_ASAP7_75t_SL)
   1238.1 ^ g_bank[3].u_bank/g_request[6].u_gate_request/u_cell/ENA (ICGx1_ASAP7_75t_R)
   1097.1   data required time
   -141.0   slack (VIOLATED)

This leaves about 240 ps to fan ``rst_n`` out to every clock-gate enable
across the die, which no buffer tree meets. The reset reaches the enables
without a register because the plan forces every gate open while ``rst_n``
is sampled low (review row L3). Meeting it needs a change to that scheme,
which goes through review before the RTL changes.

The 16 chain ends are all flops of ingress 7, the southmost ungated
registers, in the south-west corner, and their scan outputs run along the
south edge to pins up to about 170 um away. One of them starts the worst
placed path (``live[5]``, 167 ps from clock to QN with six loads and the
scan wire), so the choice of chain ends costs functional timing and is to be
revisited.

Global route
============

Global routing ended with no overflow, 39.67% of the resources used and 1.57
m of wire, in 19 minutes. Antenna repair found no violation.

Detailed route
==============

Detailed routing started at 12:59 with 14 threads and 23 to 27 GB of
memory. Pin access took 7 minutes and raised no warning on any SRAM pin, and
no routing box failed. The router's violations fell over the first six
passes as the following table gives.

====  ==========  ==============  ==============  =========
Pass  Violations  M5 rect only    M3 shorts       Time
====  ==========  ==============  ==============  =========
0     124,989                                     21.4 min
1     44,455                                      23.2 min
2     42,673      11,889          12,753          22.8 min
3     16,901      8,211           6,183           16.3 min
4     12,333      6,421           4,792           11.3 min
5     10,149      5,358           4,079           9.9 min
====  ==========  ==============  ==============  =========

Two kinds of violation made up 93% of pass 5, and the router's report after
that pass names their nets:

* Rect only on M5 and M6 (5,448). 5,307 of them lie on clock nets. The
  clock rule doubles the width on M5 to M7 (48 nm on M5, 64 nm on M6 and
  M7), but these layers allow only the widths of their width tables (24,
  120, 216 nm and so on for M5, 32, 160, 288 nm for M6 and M7), so every
  junction of a clock wire with a via or a default-width segment is a
  shape the rules forbid. They fell by about a fifth a pass, while the
  widths themselves stay outside the tables.
* Shorts on M3 (4,079), all but two of them between a signal net and VDD
  (1,980) or VSS (2,097), in columns at the x of the M9 straps (for
  instance 158.8, 112.1, 91.5, 88.7, 68.0 and 65.5 um). The rails join M9
  through via stacks at every rail under every strap, and each stack spans
  the strap's full 1.6 um width (1.51 um of M2 to M3 cut array), so the
  straps' columns are closed to M3 every 0.27 um.

The run was stopped during pass 6, because neither kind can converge within
the passes left in the session, and the same global route was then routed
again with both causes removed (below).

Detailed route trial
====================

Pass-2's global route was routed again in a session of its own (14
threads, seed 1) with both causes removed: the clock rule at the default
width with double spacing on the 695 clock nets that kept it, and the
supply grid rebuilt on the same database with each rail's stack two cuts
wide (142 nm of M2 to M3 cut array in place of 1,510 nm). The global route
was kept. The following table compares the two runs pass by pass.

====  ======================  ======================  ===========================
Pass  pass-2 violations       trial violations        trial rect only, M3 shorts
====  ======================  ======================  ===========================
0     124,989                 85,579                  165, 1,942
1     44,455                  15,456                  18, 427
2     42,673                  12,959                  15, 365
3     16,901                  552
4     12,333                  30
5     10,149                  0
====  ======================  ======================  ===========================

After two passes the trial had 15 rect-only violations against pass-2's
11,889 and 365 M3 shorts against 12,753, and its sixth pass ended with no
violation. Routing took 77 minutes in all, pin access 5. The trial is not a
flow result: its grid was rebuilt after global routing, and it had no
antenna repair, fill, GDS or extraction. Both fixes are now in the flow (``flow/cts_post.tcl`` and ``flow/pdn.tcl``),
so the next pass builds its tree and grid with them from the floorplan on.
The narrower stacks have 2 cuts a layer where the full ones had about 13,
so the via resistance from each rail to M9 rises about six times, which
sign-off's IR check has yet to judge.
