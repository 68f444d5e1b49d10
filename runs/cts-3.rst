..
   ==========================================================================
   cts-3.rst : scan chains re-ordered by clock leaf after the tree
   ==========================================================================

=========================================================
cts-3: scan chains re-ordered by clock leaf after the tree
=========================================================

The tree stage was run again on place-4's placed database (RTL 400f590) with
``make cts NUM_CORES=4``, seed 1, on a machine shared with other runs. The
only change against pass-4 is the re-order of the scan chains in
``flow/cts_post.tcl`` (``flow/scan_reorder.tcl``). The tree builder made the
same tree as in pass-4, with the same subtree scores and the same clock-tree
figures.

Cause
=====

The chains are stitched at the end of global placement, before the tree
exists, so consecutive flops of a chain mostly sit on different clock
leaves. A link between two leaves pays their skew and the on-chip variation
of the clock path that they do not share. On pass-4's tree, repair put hold
buffers in front of 9,441 scan inputs, which only the ``shift`` mode times.
The trial below removed 11,692 buffers from the scan links of pass-4's tree
database, at most 191 of them hop buffers, so at least 11,501 of pass-4's
14,410 hold buffers served scan inputs alone. Pass-4's first hold pass also
stopped at -49.7 ps on a scan input (``RSZ-0064``).

Fix
===

Once the tree and the SRAM leaf drivers are built, and before any repair,
the tree stage traces every chain from its ``scan_in`` port and re-orders
it by leaf. The chain ends stay where the stitcher put them, so the end
rules (nearest ungated flop to the pin, not fed from an input port, not
driving an output port) hold as before. The other flops are grouped by the
net on their clock pin, the groups are cut west to east into stripes of
each chain's own length, and each chain visits its groups up one half of
its stripe and down the other, with the flops of a group nearest first.
Every chain keeps its length, and so its polarity. The scan inputs are then
reconnected, a hop over 10 um gets a buffer beside its driving flop as in
the stitcher, buffers left driving nothing are removed, and the chain
records in the results folder are written again. Because no earlier database matches the new records, ``make scan-netlist``
now writes the development netlist from ``4_cts.odb``.

The stage's log gives these lines::

   [INFO FLW-0827] Scan chains as stitched: 26348 links, 20662 across clock leaves, 1861 capture over 10 ps late at fast, 49110 um of scan wire (41449 um across leaves)
   [INFO FLW-0827] Scan chains by clock leaf: 26348 links, 2535 across clock leaves, 240 capture over 10 ps late at fast, 81359 um of scan wire (12769 um across leaves)
   [INFO FLW-0830] Scan restitch removed 191 buffers; hop buffers 191 before, 1191 after

Before the long run, the re-order ran on a copy of pass-4's tree database
(``4_1_cts.odb``, its hold buffers in place) in 213 s, and ``make
check-floorplan`` on the result passed every scan line. Timed there with
placement parasitics at FF before any new repair, the 23,813 links within one
leaf held by 13.8 ps at worst (median 19.9 ps), and of the 2,535 links
across leaves 660 failed (worst -42.1 ps, median +7.3 ps).

Results
=======

The following table compares the tree stage with pass-4's. Timing is the
stage's own, with propagated clocks and placement parasitics, setup at SS
and hold at FF. The scan figures of pass-4 are those of the stitched chains,
as cts-3 measured them on the same tree before the re-order.

=================================  ==================  ==================
Figure                             pass-4              cts-3
=================================  ==================  ==================
scan links across clock leaves     20,662              2,535
scan wire                          49,110 um           81,359 um
scan hop buffers                   191                 1,191
setup WNS before repair            -153.7 ps           -150.9 ps
setup WNS after setup repair       -68.0 ps            -71.8 ps
hold endpoints, first hold pass    10,238              1,811
hold buffers, first pass           11,040              4,346
hold buffers, second pass          3,370               7
hold WNS after the stage           -2.5 ps             +5.0 ps
setup WNS after the stage          -83.1 ps            -71.8 ps
setup TNS after the stage          -79,581 ps          -73,210 ps
utilization after the tree         80.00 %             78.28 %
cells (standard, placed)           28,435.5 um²        27,775.8 um²
legalized HPWL                     1,297,344 um        1,201,028 um
stage time                         70.9 min, 8 thr.    61.9 min, 4 thr.
=================================  ==================  ==================

The first hold pass met the 5 ps margin this time, and the second found 7
endpoints. The following table counts the pins that the hold buffers feed
in ``4_cts.odb`` (an odb count of the cells named ``hold*``).

===========================  ==========  ==========
Pins fed                     pass-4      cts-3
===========================  ==========  ==========
scan inputs (SI)             9,441       977
flop data inputs (D)         402         413
SRAM inputs                  76          76
gate inputs                  1,147       1,171
===========================  ==========  ==========

The worst setup endpoints are the egress ``offer`` and ``pipe`` registers as
in pass-4. Setup after the stage is 11.3 ps better than pass-4's, although
setup repair ended 3.8 ps worse. Pass-4 lost 15.1 ps in its two hold passes
and their legalization, and cts-3 lost none there. The paths were not
compared one by one.

Checks
======

``make check-floorplan`` with ``CHECK_PLACED_DB`` set to ``4_cts.odb``
passes every scan line (16 chains of 1,647 to 1,648 flops, every flop on one
chain, chain ends within 1.35 um of the south edge and ungated, every SE on
``scan_en``, the rewritten record as traced, inverted
``0000000000001111``). Its start utilization (67.40 % against 53 %) fails as
before and stands in the pending list. ``make utilization`` gives 78.28 %.
``make clock-tree`` fails as on pass-4, because the tree is the same: the
latest register is at 430.9 ps at SS against 420 and at 285.3 ps at FF
against 280, and one SRAM pin is 3.3 ps before the earliest register at SS.

``make scan-netlist`` wrote the netlist of ``4_cts.odb`` with the rewritten
records, and ``make scan-shift`` passes on it::

   SCAN SHIFT PASS: 16 chains, 26364 flops, lengths 1647 to 1648, 3360 shift cycles, 32 stage snapshots, build 487 s, run 32.6 s

``make own-selftest`` cannot run before a routed database, because it also
runs the read-back self-test of the hand-off views. Its two scan cases were
therefore run by hand on this netlist and its records, with the commands of
``mk/own.mk``. The check failed on both spoiled inputs. The swapped order
printed its expected line, but the spoiled netlist printed ``chain 3:
measured length 1647 inverted 1, recorded 1648 inverted 0`` where the case
expects the opposite polarity. The case was written for pass-3's 18,899
flops, where chain 3 held an odd number. By its lengths, which the re-order
keeps, pass-4's stitched netlist would miss it in the same way (not run).
The case now takes a flip in either direction (bd8676f), and the printed
line above matches it.

Open
====

The scan wire grew by 32 mm, about 2.7 % of the stage's legalized HPWL, and
1,000 hop buffers were added, because the flops of one leaf lie among those
of other leaves. The HPWL as a whole fell by 96 mm with the hold buffers that
were not inserted. Global routing has not run on this tree, so the effect
on congestion is not measured. The count of late captures uses a 10 ps
threshold as a diagnostic only. ``make checks-selftest`` was not run,
because neither the check scripts nor their cases changed. The admission
report and the stages after the tree have not run on this database.
