..
   ==========================================================================
   cts-2.rst : one clock tree on pass-3's placement
   ==========================================================================

============================================
cts-2: one clock tree on pass-3's placement
============================================

The tree stage was run again on a copy of pass-3's placed database (RTL
466fb82) with the flow's own tree settings and 4 threads, once for each
change, and once in full with its timing and hold repair. A tree-only run
stops where repair begins. Its figures come from OpenSTA sessions of one
corner each, with placement parasitics, the clock wires estimated on M5 and
M6, the ``func`` constraints with the mode file, and propagated clocks.
Register figures leave out the SRAM clock pins, which the clock-tree check
counted among the registers until this run.

Cause
=====

The tree builder treats each clock gate as a macro sink. It made one tree
for the 284 gates and one for the 3,647 ungated registers, both from the
pin, and balanced them with 21 delay buffers (``CTS-0011``, ``CTS-0036``).
No buffer is shared, so a path between a gated and an ungated register gets
no variation back. Taking the 11 top-level delay buffers out, as trial e1 did,
leaves the ungated registers about 60 ps early before repair: the registers
then spread over 97.9 ps at SS.

Fix
===

The flow keeps the builder's gate tree and hangs the ungated registers'
tree on it. The delay buffers at the pin come out, and each of the eight
subtrees below the third trunk level of the register tree is moved onto the
net of the gate tree whose arrival puts those registers' mean onto the
gated registers' mean at both corners, counting the on-chip variation of
the clock path that the subtree does not share. The register tree's upper
levels are then removed. Each SRAM clock pin keeps its own leaf buffer, now
fed from the nearby register leaf net that puts it inside the registers'
spread at SS and FF. Clock wires are estimated on M5 and M6 in the tree
stage. The tree builder already places each clock gate at the centre of
its registers' region (6.1 um from their centre on average, 19.0 um at
most), so no placement step was added for the gates.

Tree
====

The following table compares the trees before repair. Pass-3's tree and e1's
were rebuilt in the same way from the same database.

=====================  =========  =========  =========  ================  ================  ==========  ===========  =========
Tree                   Trees at   Delay      Clock      Registers at SS   Registers at FF   WNS (ps)    TNS (ps)     Failing
                       the pin    buffers    buffers    (ps)              (ps)
=====================  =========  =========  =========  ================  ================  ==========  ===========  =========
pass-3                 2          21         2,485      357.5 to 418.5    222.1 to 262.4    -225.1      -133,574     1,872
e1                     2          10         2,474      318.7 to 416.5    206.1 to 259.4    -242.6      -166,622     2,343
cts-2                  1          10         2,466      361.3 to 414.3    222.7 to 267.2    -214.4      -115,375     1,602
=====================  =========  =========  =========  ================  ================  ==========  ===========  =========

The remaining 10 delay buffers sit inside units, between a gate group's
leaf buffer and its gates, where the builder balances the gates against
each other. Pass-3's SRAM pins lie up to 4.3 ps after the latest register at
FF in this rebuild. In cts-2 they lie inside at FF (231.3 to 254.6 ps), but
the two pins of one macro of bank 0, fed from a trunk net, come 4.0 ps before
the earliest register at SS (357.3 against 361.3 ps), although the tree
stage's own timing put them 7.4 ps inside. The worst path is the same
table-write check in all three trees. In cts-2 it is launched by an ungated
ingress register at 383.3 ps and captured by a gated group-table entry at
323.2 ps, and the pin and root that the two share give back 11.4 ps.

On pass-3's final database (extracted) the new check fails: the pin drives
two trees, and the SRAM pins come 6.4 ps after the latest flop at SS (398.8
against 392.4 ps) and 4.5 ps at FF (264.7 against 260.2 ps). The registers
spread over 65.0 ps at SS and 49.1 ps at FF there.

Clock wire estimate
===================

Pass-3's routed clock carries 91% of its trunk wire on M5 and M6 and 96% of
its leaf wire on M2 to M4, because the global router keeps only non-leaf
clock nets on the clock layers. The following table gives the registers'
arrivals on pass-3's final database with each estimate against its own
extraction.

=============================  ==============  ==============  ============  ============
Clock wire estimate            Mean error SS   Mean error FF   Spread SS     Spread FF
=============================  ==============  ==============  ============  ============
kit's average (51 ohm/um)      +81.6 ps        +80.4 ps        115.3 ps      96.4 ps
M5                             +18.5 ps        +9.9 ps         75.2 ps       56.2 ps
M5 and M6                      +13.8 ps        +5.0 ps         68.2 ps       48.8 ps
M3 and M4                      +40.9 ps        +36.0 ps        81.4 ps       64.3 ps
extracted                                                      70.4 ps       52.7 ps
=============================  ==============  ==============  ============  ============

The spreads in this table still include 8 SRAM pins. The tree stage now
sets M5 and M6; ``flow/setup.tcl`` still gives M5 to the later stages.

Trials not taken
================

The following trials were measured before repair and dropped.

* ``clock_tree_synthesis -no_insertion_delay`` gives one tree, with the gates
  among the register sinks, but the gated registers then come 100 ps after
  the ungated ones (spread 162.6 ps, WNS -283.1 ps).
* Moving each gate one level up its own branch gained 15 ps for the gated
  registers and delayed the ungated ones below the same nets by up to 55 ps.
* Hanging the whole register tree at one point gave WNS -218.2 ps and TNS
  -141,765 ps.
* Moving single gates, and then single ungated leaf buffers, to nets nearer
  the mean left the spread at 54 to 64 ps at SS and the TNS at -126,000 to
  -140,000 ps, so the hung tree is left as the builder made it.

Full stage
==========

The whole tree stage, repair included, ran once on the same database with
4 threads in 119 minutes, beside other jobs. Its SRAM feeds were still those
of an earlier rule (the nearest net predicted 5 ps inside, two rounds); the
tree is otherwise the one above. The following table gives the figures from
the flow's logs, at the start of setup repair (after slew repair) and at the
end of the stage.

============================  ==========  ===========  =========  ==========  ==========  =============  ============
Tree stage                    WNS before  TNS before   Failing    WNS after   TNS after   Hold WNS (ps)  Hold buffers
                              (ps)        (ps)         before     (ps)        (ps)
============================  ==========  ===========  =========  ==========  ==========  =============  ============
pass-3                        -225.3      -142,192     2,072      -179.0      -112,378    -20.9          13,471
e1, delay buffers taken out   -244.3      -187,496     2,468      -146.6      -76,200     -16.5          11,322
cts-2                         -214.4      -125,691     1,739      -137.3      -74,146     +3.9           10,885
============================  ==========  ===========  =========  ==========  ==========  =============  ============

Against pass-3 the stage ends 41.7 ps better in WNS and 38,232 ps in TNS,
with hold met (pass-3 stopped at -20.9 ps on a scan input) and 2,586 fewer
hold buffers. Against e1 it ends 9.3 ps and 2,054 ps better, with 437 fewer
hold buffers. The stage's database passes the clock-tree check at both corners
(estimate): registers 332.1 to 389.6 ps at SS and 215.1 to 260.0 ps at FF,
SRAM pins 340.6 to 381.2 ps and 229.2 to 257.6 ps, gates at most 19.0 um
from their registers' centre.

Not checked
===========

The tree has not been routed or extracted, so its figures are estimates,
which ran 14 ps (SS) and 5 ps (FF) above the extraction on pass-3. The full
stage ran before the SRAM feeds took their final form (the nearest register
leaf net within 40 um that measures 8 ps inside, a trunk net only where none
does, four rounds). For the two SRAM pins on a trunk net of bank 0 the tree
stage's timing and a fresh session's differ by 11 ps, which is not yet
understood, and the clock-tree check fails on them at SS by 4.0 ps before
routing. Feeding them from register leaf nets alone (up to 80 um away) left
them 4.3 ps late at both corners and the TNS at -159,721 ps, because the
SRAMs' read paths then launch later.
