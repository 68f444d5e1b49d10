..
   ==========================================================================
   grid-trial.rst : supply grid and pin shapes rebuilt on pass-3's databases
   ==========================================================================

======================================================
grid-trial: supply grid and pins on pass-3's databases
======================================================

Run pass-3 missed the static drop limit (VDD 4.71%, VSS 6.89% against 3%)
and broke five DRC rules in its supply grid and pin shapes. This trial
rebuilt the pins and the grid with the new pin section of
``flow/floorplan.tcl`` and with ``flow/pdn.tcl`` and ``flow/pdn_stacks.tcl``
on copies of pass-3's databases, without routing: ``6_final.odb`` for the
drop, and ``4_cts.odb`` for the GDS, DRC and global routing. OpenROAD ran
with 4 threads. The floorplan stages from pass-3's synthesis also ran with
the new scripts and placed the same 13 pairs of M9 straps. The grid is
derived in the specification's section on the power grid.

Static drop
===========

Cause
-----

The seven pairs of M9 straps stood 23.36 um apart, centred on the SRAM
columns, and none near the ends of the rails. At a macro's height the
columns' keep-outs split each rail into three spans, and rails ran on up to
19.4 um past the last stack of their net. The worst drops lay at two such
rail ends, each fed from one side only and loaded with clock or hold buffers
at 4 to 8 uA/um:

* VDD, 32.9 mV at ``hold35574`` (2.3, 161.2) on the west edge, 19 um west
  of the first VDD strap.
* VSS, 48.3 mV at ``clkbuf_3_6_0_core_clk`` (130.2, 145.8) at the east end
  of the bank strip, 18 um east of the last VSS strap.

Fix
---

Each span now has a pair 1 um inside either end and further pairs at most
20 um apart, and one pair is centred over each SRAM column: 13 pairs. The
rail stacks stay two cuts wide. The SRAM stacks have four cuts instead of
14, for M7.W.2 below.

Figures
-------

The drop was computed by ``analyze_power_grid`` on ``6_final.odb`` after
the supply wires were removed and the grid was built again by the scripts.
Cells took their power from pass-3's sign-off power run, each SRAM that
power plus 1.2 mW (6.7 mW), the layers the platform's resistances (M8 and M9
at 0.4 Ω per square), and the M9 straps were the sources. This is how the
sign-off IR check computes, and on pass-3's own grid it gave pass-3's
sign-off figures to the digit::

   pass-3 grid   VSS  Worstcase IR drop: 4.83e-02 V   Percentage drop  : 6.89 %
   trial grid    VSS  Worstcase IR drop: 1.19e-02 V   Percentage drop  : 1.71 %

The figures are given in the following table.

========================  ================  ================  =============  =============
Grid                      VDD               VSS               Worst cell     SRAMs
========================  ================  ================  =============  =============
pass-3, 7 pairs           4.71% (32.9 mV)   6.89% (48.3 mV)   32.9, 48.3 mV  7.7, 11.3 mV
trial, 13 pairs           1.66% (11.6 mV)   1.71% (11.9 mV)   9.2, 10.2 mV   11.6, 11.9 mV
========================  ================  ================  =============  =============

The worst drop now lies at the SRAMs, because the cells' drop fell below
theirs. The SRAMs' own drop rose from 7.7 and 11.3 mV to 11.6 and 11.9 mV,
with four-cut stacks in place of 14. An SRAM's 9.6 mA per net still passes
a single V5 cut in each of its 23 stacks, since the kit's generate rule for
V5 gives only one.

.. figure:: grid-ir.png

   Static drop of each cell on VDD and VSS, pass-3's grid (left pair) and the
   trial's (right pair), white to black over 0 to 48 mV in 2 mV bands. Dotted
   lines are the net's M9 straps, circles the SRAMs at their drop, the cross
   the worst point, and grey the macros' keep-outs. Made by
   ``flow/ir_picture.py runs/grid-ir.png 175.446 228.150 48 0.7`` with the
   four runs' file stems, from their voltage and current files.

DRC
===

The following rules were broken, each with its cause and fix.

=========  ============================================  =====================================================
Rule       Cause                                         Fix
=========  ============================================  =====================================================
M6.W.3     64 nm pins on M6, twice the minimum width     pins as wide as the layer's wire, 32 nm
M7.W.3     64 nm pins on M7                              the same
M7.W.2     SRAM stacks across the whole strap, 1.51 um   four cuts, 0.40 um M7 pads; five gave 0.48 um M5
           M7 pads against 0.64 um                       pads, an even multiple that M5.W.3 forbids (704)
M8.S.1     M8 straps centred 95 nm above a rail, 35 nm   straps midway between two rails, 75 nm clear
           from the rail stacks' M8 pads                 
V8.S.1-2   the straps' V8 cuts 55 nm from the stacks'    the same, 95 nm clear
=========  ============================================  =====================================================

The script gave pdngen the M8 strap's lower edge as its offset, but pdngen
centres a strap on the offset. Both databases were streamed by the flow's
own GDS step and checked by the kit's KLayout deck, limited to the rules of
M2 to M9 and V2 to V9 (the cells' layers left out) and with the pin shapes
counted as metal, over the whole die. The following table gives the counts.

===========  ================  =========
Rule         pass-3 4_cts.odb  trial
===========  ================  =========
M6.W.3       800               0
M7.W.3       36                0
M7.W.2       352               0
M8.S.1       164               0
V8.S.1-2     92                0
M5.W.3       0                 0
===========  ================  =========

Of the rules that stock blocks also break, M8.W.2 rose from 9,508 to 20,172,
M8.S.6 from 164 to 454 and M8.S.8 from 194 to 535, since there are about
twice the rail stacks. ``signoff run --only drc`` on the trial's GDS and
database, with a copy of the configuration pointing at them, passed::

   PASS  drc          3 of 3 items passed, 2493 s
           note: the deck ran on 83 of the die's 414 windows; --seed draws others
           note: 35404 markers lie in 14 rules that stock blocks break too, and are not judged

Global route
============

The flow's global-route stage ran on pass-3's ``4_cts.odb`` (the control,
whose figures equal pass-3's) and on the trial's. Both ended with no
overflow. The following table gives each layer's resources after the
router's reduction, and the usage.

=====  ==========  ==========  ==========  ==========
Layer  Resources   Resources   Usage       Usage
       pass-3      trial       pass-3      trial
=====  ==========  ==========  ==========  ==========
M2     931,520     931,520     50.35%      50.27%
M3     1,356,344   1,339,159   55.94%      56.38%
M4     1,023,633   1,018,389   30.39%      30.71%
M5     1,039,272   1,026,652   34.15%      34.81%
M6     733,973     732,842     13.25%      13.16%
M7     721,776     717,926     7.16%       7.40%
all    5,806,518   5,766,488   35.18%      35.43%
=====  ==========  ==========  ==========  ==========

M2 loses nothing, because a stack's M2 is the rail itself. Under every M9
strap the two-cut stack column closes 5 or 6 of the 44 or 45 M3 tracks, in
pass-3's grid and the trial's alike, so each strap's column stays open to M3
as before. The 12 new strap columns close 61 more M3 tracks (137 against
76 of 4,874), 1.3% of the layer. The wire length was 1,478,267 um against 1,478,033 um.

Not checked
===========

No detailed route was run, so the 26 stack columns, against 14, have not yet
been routed through; the stacks are the two-cut ones that pass-3 routed
clean. The drop was computed on pass-3's placement and power. The next
pass changes the RTL, and sign-off's IR check must judge its own database.
