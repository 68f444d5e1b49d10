..
   ==========================================================================
   cts-4.rst : tree stage of place-7 with leaf groups re-hung
   ==========================================================================

=====================================================
cts-4: tree stage of place-7 with leaf groups re-hung
=====================================================

Run pass-5's tree spread its registers over 77.9 ps at SS (364.9 to
442.8 ps), and its worst paths on global-route parasitics lost 55 to 64 ps
to that spread. Inside egress port 0, for example, the ungated registers
arrived 29 ps after the gated ones on average, and 1,175 gated registers
below an extra tree level arrived at 423.7 ps on average, against 398.9 ps
for all registers.

Commit 0755ab2 re-hangs the builder's leaf groups (the registers below one
clock gate or one register leaf buffer) whose mean arrival lies over 10 ps
from the mean of all registers, onto a nearby tree net that drives no
register, in two rounds that take back any move that measured worse
(``flow/clock_balance.tcl``, described in the specification's clock plan).
On a copy of pass-5's tree database the step took the spread from 77.9 to
52.0 ps at SS and from 60.6 to 50.7 ps at FF. A first version that let
groups hang on other groups' leaf nets built chains of leaf buffers and
widened the spread to 178.7 ps at SS, and was not kept.

The run took run place-7's database (RTL 7c0a68e) through ``make cts`` with
the flow of 0755ab2, 5 threads and seed 1, in 51.6 minutes, while a
detailed route shared the machine.

Tree
====

The flow's log gives the registers' arrivals before and after the step,
with the tree's wire estimate (M5 and M6), both corners loaded::

   Clock balance round 1: slow 367.4 to 422.2 ps, mean 392.9, fast 228.6 to 282.5 ps, mean 248.8
   Clock balance round 1: 1186 groups off the mean by over 10 ps, 70 moved, 507 ps predicted gain
   Clock balance round 2: slow 365.4 to 422.9 ps, mean 393.1, fast 228.2 to 278.5 ps, mean 249.1
   Clock balance round 2: 762 groups off the mean by over 10 ps, 40 moved, 192 ps predicted gain
   Clock balance round 3: slow 367.2 to 422.2 ps, mean 394.6, fast 229.9 to 280.3 ps, mean 250.2

On this tree the step moved 110 groups and narrowed the bulk of the
arrivals (1,186 groups were over 10 ps from the mean, and 762 after one
round), but left the extremes where they were: 54.8 to 55.0 ps at SS and
53.9 to 50.4 ps at FF. The builder's own tree on place-7 already spread
over 54.8 ps where pass-5's spread over 77.9 ps, so most of the gain
against pass-5 comes from the placement, which differs in RTL and in thread
count, and not from the step.

Repair
======

The following table gives the tree stage's figures from its log, against
pass-5 at the same stage (placement parasitics, propagated clocks, SS in
``func``), with the project's checks on ``4_cts.odb``.

==============================  ===================  ===================
Figure                          pass-5               cts-4
==============================  ===================  ===================
setup before repair             -48.0 ps             -34.3 ps
violating endpoints             n/r                  67
setup after setup repair        -6.6 ps              +2.8 ps
setup after hold repair         -10.2 ps             +2.5 ps
TNS after hold repair           -175.8 ps            0
hold after the stage            +5.0 ps              +4.9 ps
hold buffers                    4,919                4,677
scan links across leaves        2,572                2,583
admission slack, banks 0 to 3   +22.3, +31.4,        +41.9, +34.9,
                                +23.8, +21.1 ps      +9.5, +14.3 ps
utilization after the stage     80.64 %              80.61 %
==============================  ===================  ===================

Setup repair needed 276 resizes and no buffer. The worst endpoint before
repair was a bank's ``pulled`` register fed by an egress pull, and after
it a reduce lane's alignment shift.

The clock-tree check
====================

``make clock-tree`` on ``4_cts.odb`` (the check's estimate gives clock wires
M5 alone, so its arrivals run later than the flow's) fails on insertion at
both corners and on the spread at FF::

   corner sinks           min     mean      max   spread
   slow   registers     373.8    401.1    435.5     61.7   (27616 pins, ps)
   slow   srams         401.6    409.9    417.7     16.1   (16 pins, ps)
   fast   registers     234.2    257.2    294.8     60.6   (27616 pins, ps)
   fast   srams         258.4    267.3    275.4     17.0   (16 pins, ps)
   FAIL clock: insertion delay 435.5 ps at slow, limit 420.0 ps
   FAIL clock: insertion delay 294.8 ps at fast, limit 280.0 ps
   FAIL clock: registers spread over 60.6 ps at fast, limit 60.0 ps

Against pass-5 the spread at SS fell from 77.9 to 61.7 ps, inside its
70 ps target, and the latest register from 442.8 to 435.5 ps. The spread at
FF is unchanged at 60.6 ps. Every SRAM pin lies inside the spread. The
targets were derived for 18,899 registers, and the design now has 27,616
register clock pins. On pass-3 the estimate put the mean 13.8 ps later at
SS than extraction did, so the insertion figure is to be judged again on
the routed database.

Global route
============

``make grt`` on the same build (5 threads) ran pin access and global
routing in 59.8 minutes and routed with no overflow after two extra passes,
at 45.64 % of the resources and 1.92 m of wire (pass-5: 45.85 %, 1.94 m).
Slew repair on the global routes fixed 4 violations with 11 buffers, and
hold repair is left to the ECO stage. The stage's closing line gives the
worst setup slack on global-route parasitics after its repair, against the
same line of pass-5::

   pass-5  [INFO FLW-0009] Clock core_clk slack -57.048
   cts-4   [INFO FLW-0009] Clock core_clk slack -38.357

The setup figure is the only one taken on global-route parasitics in this
run. The paths behind it, hold at that stage and the clock-tree check on
routed parasitics have not been read, and detailed routing has not started.
