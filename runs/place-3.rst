..
   ==========================================================================
   place-3.rst : placement of the closure RTL batch
   ==========================================================================

===========================================
place-3: placement of the closure RTL batch
===========================================

The run placed the RTL of commit 60ec471, which holds the shared table-write
port, the registered reset, the registered admission masks and the all-gather
shards packed two flits per row, in the frozen outline. It ran ``make place``
with 8 threads and seed 1 on a machine that was busy with other runs, and the
figures below come from ``make place-report``, ``make admission-report``,
``make check-floorplan`` and an OpenSTA session on ``3_place.odb`` with
``scan_en`` held at 0 (mode ``func``). The placement stage has no timing
repair (``PLACE_REPAIR_TNS`` is 0), so setup is as the placer left it, with
ideal clocks and placement parasitics at SS.

Size
====

Synthesis gave 184,281 cells against 143,641 for pass-3's RTL, with the
changes by unit in the following table (``synth_units.txt``).

=====================  ======  ===============  ===============  ==============
Unit                   Copies  Cells, pass-3    Cells, place-3   Flops, place-3
=====================  ======  ===============  ===============  ==============
``ccr_bank``           4       81,404           100,580          12,160
``ccr_egress``         8       28,084           48,656           6,816
``ccr_ingress``        8       20,146           29,373           6,992
``ccr_group_table``    1       13,935           5,596            472
top and error          1       72               76               4
total                          143,641          184,281          26,444
=====================  ======  ===============  ===============  ==============

The egress grew most, with its four-row, 64-bit receive windows (512 data
flops a port against 256), and the bank with the slot-order state, the
search unit, the wider lanes and the pull pick. The ingress keeps the decoded
sideband in every buffer entry and a copy register for flits that wait behind
a table write. The group table shrank with the shared write port. In the
frozen outline the start utilization is 67.38% against the 53% at which the
outline was sized, so ``make check-floorplan`` fails that target, and it is
listed in the pending list. The placed database has 187,482 cells at 73.5%,
12.1% of them SLVT. Every other floorplan and scan target passed: 16 chains of
1,652 or 1,653 flops covering all 26,444 flops, chain ends within 0.27 um of
the south edge on ungated flops, pins and layers as specified.

Timing
======

In ``func`` the placed design misses setup by 491.3 ps, with a TNS of
-704,548 ps on 2,632 endpoints, nearly all in the egress::

   UNIT g_egress[*].u_egress/info[*]       336   -491.3
   UNIT g_egress[*].u_egress/offer[*]      928   -490.0
   UNIT g_egress[*].u_egress/take[*]        56   -488.2
   UNIT g_egress[*].u_egress/lane_select[*] 64   -486.0
   UNIT g_egress[*].u_egress/pipe[*]        80   -204.4
   UNIT g_egress[*].u_egress/link_data[*]  256   -138.7
   UNIT g_bank[*].u_bank/g_lane[*].u_reduce_lane/align_shift[*]  30  -101.4

The worst path runs from an egress port's ``take`` register into the bank,
through the announcement's older bits (at 399 ps), back across SRAM column 1
into the port, and then through about 30 levels of the offer and window
update into ``info`` at 1,432 ps. Without wires the same path is about
1,290 ps of logic (an OpenSTA session on the floorplan database), so the
round trip from a take to the next offer must be cut by a register stage in
the RTL; placement cannot close it. ``make place-report`` reads the flow's
SDC, in which ``scan_en`` is free so that shift paths get hold repair, and
gives -601.8 ps on ``scan_en`` to the ingress input registers; those paths
belong to ``shift`` at 10,000 ps.

The admission, restructured in this batch, has the worst slack per bank
given in the following table (``make admission-report``, placement
estimate). The aim was +80 ps.

====  =========  ==========================================  ===============================================
Bank  Slack      Startpoint                                  Endpoint
====  =========  ==========================================  ===============================================
0     +78.3 ps   ``g_ingress[5].u_ingress/read_ptr[1]``      ``g_bank[0].u_bank/u_admit/unheld[6]``
1     +76.3 ps   ``g_ingress[5].u_ingress/read_ptr[1]``      ``g_bank[1].u_bank/u_admit/unheld[5]``
2     +77.9 ps   ``g_ingress[2].u_ingress/read_ptr[1]``      ``g_bank[2].u_bank/u_admit/unheld[2]``
3     +72.1 ps   ``g_ingress[1].u_ingress/read_ptr[1]``      ``g_bank[3].u_bank/u_admit/unheld[1]``
====  =========  ==========================================  ===============================================

Pass-3's placement gave +15.3, +39.8, +57.3 and +31.3 ps for the same
report. The binding path now starts at the ingress buffer's read pointer and
ends at the admission's registered mask, across SRAM column 0.

Not run
=======

No clock tree, global route or later stage was run on this placement, and no
timing repair. The egress paths above are the next RTL change.
