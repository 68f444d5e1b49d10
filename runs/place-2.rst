..
   ==========================================================================
   place-2.rst : placement at RTL b8bc11f
   ==========================================================================

=============================
place-2: placement at b8bc11f
=============================

The second run used the committed RTL b8bc11f with the egress changes of
place-1. Stage times with 8 threads: synthesis 14.6 min, floorplan 4.3,
global placement 24.6, resize 6.1, detailed placement 8.1, timing repair 22.0.

Repair closed the design to within 3 ps, and legalization then lost about
3 ps::

          0* | ... | -116.595 | -3313.5 | -10182.6 | 509 | g_egress\[0\].u_egress/info\[49\]$_SDFFE_PN0P_/D
       1262* | ... |  -48.067 |  -839.1 |   -458.2 | 509 | g_egress\[0\].u_egress/info\[48\]$_SDFFE_PN0P_/D

The final report (``make place-report``) gives::

   die                               174.7 x 225.9 um
   standard cells                   139495
   sequential cells                  18951
   SLVT cells                        18308  13.1 %
   utilization                        56.7 %
   wns max -2.9
   tns max -20.0

Eighteen endpoints remain negative. The worst are in the group table (the
range-overlap check of a table write against every entry and the lower links'
same-cycle writes, decided and written in one cycle, 16 logic cells) and in
the reduce lanes (SRAM read at 240 ps with its 10% derate, operand select and
the exponent compare and align before the operand register). Both are RTL
paths and are left for the next RTL change.

The admission report (``make admission-report``, placement estimate) gives
the worst setup slack per bank.

====  =========  =======================================  ============================================
Bank  Slack      Startpoint                               Endpoint
====  =========  =======================================  ============================================
0     +11.2 ps   ``g_bank[0].u_bank/add_valid``           ``g_bank[0].u_bank/g_slot[10].state[44]``
1     +42.8 ps   ``g_bank[1].u_bank/add_valid``           ``g_bank[1].u_bank/g_slot[7].state[45]``
2     +25.7 ps   ``g_bank[2].u_bank/add_valid``           ``g_bank[2].u_bank/g_slot[6].state[41]``
3     +2.5 ps    ``g_bank[3].u_bank/add_row[0]``          ``g_bank[3].u_bank/error[0]``
====  =========  =======================================  ============================================

The floorplan and scan check passed on this database: start utilization
53.09%, keep-outs 2.01 x 1.08 um, 400 west, 400 east and 37 south pins, no
macro in a wrong orientation, 16 chains of 1,166 or 1,167 flops covering all
18,667 flops and ending within 3.71 um of the south edge on ungated flops.
``signoff run --early`` on the globally placed database passed its sdc,
constrained, exceptions and tap items. SLVT is 13.1% of cells.

A trial global route of the placed database (``global_route`` on
``3_place.odb`` with the platform's layer adjustment of 0.25, signals on M2
to M7, 6 threads) ended with no overflow after six extra iterations, so the
columns of SRAMs leave enough horizontal tracks at this placement::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              914915        441373           48.24%             0 /  0 /  0
   M3             1201277        679914           56.60%             0 /  0 /  0
   M4              997457        255655           25.63%             0 /  0 /  0
   M5              925383        340832           36.83%             0 /  0 /  0
   M6              723071        116864           16.16%             0 /  0 /  0
   M7              647219         60875            9.41%             0 /  0 /  0
   Total          5409322       1895513           35.04%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1381298 um

That route had no clock tree and left ``scan_en`` (18,952 sinks) unbuffered,
so it judges congestion only.

Not run: clock tree, detailed routing, hold, shift-mode timing, IR drop, DRC.
