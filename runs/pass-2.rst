..
   ==========================================================================
   pass-2.rst : second full pass, pins on the track grid
   ==========================================================================

===========================================
pass-2: second full pass, 466fb82 RTL
===========================================

The second pass ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
of 5438cb2, whose RTL is that of 466fb82. The build folder started with the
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
