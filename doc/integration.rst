=========================
ccr integration notes
=========================

.. sectnum::
   :suffix: .

Design
======

``ccr`` is the collective chunk router slice of the scale-up switch, one flat
ASAP7 hard macro of 175.446 × 228.150 um with eight SRAMs, clocked by
``core_clk`` at 1,000 ps. Eight ingress links enter on its west edge and eight
egress links leave on its east edge. Clock, reset, management and scan use the
south edge, and the north edge has no pin. Its behaviour at the ports is given
in the *ccr interface specification* and its structure in the *Collective
chunk router specification*.

The block is handed off as the views in the following table. The abstract and
the Liberty views are committed under ``views/``, and the others are build
products of ``make handoff`` in ``build/handoff/``.

=========================  ==========  ========================================================
View                       Committed   Content
=========================  ==========  ========================================================
``ccr.lef``                yes         abstract: outline, pins, supply straps, obstructions
``ccr_ss.lib``             yes         timing model at SS (0.63 V, 100 C)
``ccr_tt.lib``             yes         timing model at TT (0.70 V, 25 C)
``ccr_ff.lib``             yes         timing model at FF (0.77 V, 0 C)
``ccr.gds``                no          layout
``ccr.v``                  no          netlist without fill, decap and tap cells
``ccr.spef``               no          extracted parasitics of the routed block
``ccr_func.sdc``           no          ``func`` mode constraints, stand-alone
``ccr_shift.sdc``          no          ``shift`` mode constraints, stand-alone
``admission_slack.txt``    no          worst setup slack of each bank's admission logic
=========================  ==========  ========================================================

Every figure in these notes names the run that made it. Run pass-3 (RTL
466fb82) is the best routed database so far but not the closing run, so each
figure marked pass-3 will be replaced from the closing run.

Pins
====

The signal pins are 64 × 256 nm rectangles that end on the block's edge,
837 in all. The pins per edge and layer of run pass-3 are given in the
following table.

=====  ====  ==============  ===================================================================
Edge   Pins  Layers          Ports
=====  ====  ==============  ===================================================================
west   400   M4 200, M6 200  ``ig_valid`` (M6), ``ig_data``, ``ig_side``, ``ig_credit`` (M4)
east   400   M4 200, M6 200  ``eg_valid`` (M6), ``eg_data``, ``eg_side``, ``eg_credit`` (M4)
south  37    M5 19, M7 18    ``core_clk`` (M5, x = 87.708 um), ``rst_n``, ``mgmt_*``, ``scan_*``
north  0
=====  ====  ==============  ===================================================================

The data and sideband bits alternate between M4 and M6. Each link's 50 pins
lie in a band of 27.4 um, and the bands run north to south by link number, so
ingress link *p* and egress link *p* enter and leave at the same height. The
bands of run pass-3 are given in the following table as the lowest and
highest pin centre.

====  =================  ====  =================
Link  Band (y, um)       Link  Band (y, um)
====  =================  ====  =================
0     198.30 to 225.68   4     86.36 to 113.81
1     170.32 to 197.71   5     58.38 to 85.84
2     142.33 to 169.74   6     30.40 to 57.81
3     114.35 to 141.78   7     2.46 to 29.84
====  =================  ====  =================

On the south edge, ``rst_n`` and ``scan_en`` lie at x = 46.0 and 48.3 um,
``scan_in`` from 50.6 to 84.6 um, ``mgmt_error`` and ``mgmt_idle`` at 90.9 and
93.1 um, and ``scan_out`` from 95.4 to 129.4 um (pass-3).

Clock
=====

Insertion delay
---------------

``core_clk`` drives one tree to the block's 18,899 flops, its clock gates and
the 16 SRAM clock pins. The insertion delay at each corner is given in the
following table, from run pass-3 with extracted parasitics. The mean arrival
is the mean over the registers of the midpoint between early and late
arrival, with the specification's 5% derates and a ``BUFx4_ASAP7_75t_L``
driving the pin, as sign-off measures it. The reference register is the one
nearest that mean, whose early and late arrivals the port delays take
(section 4.1). The tree paths are the rising ``min_clock_tree_path`` and
``max_clock_tree_path`` figures of the Liberty views, which have no derate
and no driver.

======  ============  ==========================  =================  =================
Corner  Mean arrival  Reference, early and late   Liberty tree, min  Liberty tree, max
======  ============  ==========================  =================  =================
SS      326.0 ps      299.8 and 352.1 ps          267.3 ps           346.6 ps
TT      253.3 ps      233.1 and 273.6 ps          211.6 ps           279.2 ps
FF      214.4 ps      199.6 and 229.2 ps          180.6 ps           240.3 ps
======  ============  ==========================  =================  =================

Balancing
---------

The port budgets (section 4) count from the mean clock arrival at the block's
registers. A top therefore delivers ``core_clk`` to the block's pin earlier
than to its own registers on the links by the block's mean arrival, so that
both sides see one edge. The Liberty views carry the tree paths above for this
purpose. OpenROAD's ``clock_tree_synthesis`` reads them and balances the
block's clock pin against the top's sinks unless ``-no_insertion_delay`` is
given. Before the top's tree is built, with an ideal clock, OpenSTA takes the
block's tree delay off the model's arcs (``macro clock tree delay`` in a
report), so the top is timed as if that balance were already made. Once the
top's clock is propagated, the arcs apply from the edge at the block's pin as
written.

The clock pin's capacitance in the Liberty views is 20.1 fF at SS, 20.4 fF
at TT and 21.0 fF at FF (pass-3). The specification's driver for it is
``BUFx4_ASAP7_75t_L``.

Port timing
===========

Budgets
-------

The port budgets of the specification are given in the following table. Each
delay counts from the mean clock arrival at the block's registers, and the
minimum input and output delay is 0 ps. The budgets are the same in ``func``
(period 1,000 ps) and ``shift`` (period 10,000 ps). In ``func``, ``scan_en``
is held at 0 and has no timing.

=================================  =====  ==========  ===========  ======  =======  ======
Ports                              Edge   Input max   Output max   Load    Driver   Inside
=================================  =====  ==========  ===========  ======  =======  ======
``ig_*``                           west   400 ps      400 ps       4 fF    BUFx4    570 ps
``eg_*``                           east   450 ps      450 ps       4 fF    BUFx4    520 ps
``rst_n``, ``mgmt_*``, ``scan_*``  south  500 ps      500 ps       8 fF    BUFx4    470 ps
=================================  =====  ==========  ===========  ======  =======  ======

The ingress inputs are ``ig_valid``, ``ig_data`` and ``ig_side``, the
egress outputs ``eg_valid``, ``eg_data`` and ``eg_side``, the south inputs
``rst_n``, ``scan_en`` and ``scan_in``, and the south outputs
``mgmt_error``, ``mgmt_idle`` and ``scan_out``.

The committed constraints count each budget from the register nearest the
mean arrival, whose late arrival the timer takes for a maximum delay and its
early arrival for a minimum delay. The stand-alone SDC of each mode writes
these delays as numbers that count from the edge at the ``core_clk`` pin:
an input delay is the budget plus that arrival and an output delay the
budget less it. Both modes have the same figures, which are given for run
pass-3 in the following table. Reading either SDC needs the Tcl variable
``ccr_corner`` set to ``ss``, ``tt`` or ``ff``.

=========================  ==========  =========  =========  =========
Ports                      Delay       SS         TT         FF
=========================  ==========  =========  =========  =========
ingress inputs             input max   752.1 ps   673.6 ps   629.2 ps
``eg_credit``              input max   802.1 ps   723.6 ps   679.2 ps
south inputs               input max   852.1 ps   773.6 ps   729.2 ps
every input                input min   299.8 ps   233.1 ps   199.6 ps
``ig_credit``              output max  47.9 ps    126.4 ps   170.8 ps
egress outputs             output max  97.9 ps    176.4 ps   220.8 ps
south outputs              output max  147.9 ps   226.4 ps   270.8 ps
every output               output min  −299.8 ps  −233.1 ps  −199.6 ps
=========================  ==========  =========  =========  =========

``make handoff`` times every port of the block again with each stand-alone
SDC, at each corner and in each mode. Every port's worst setup and hold
slack agreed with the committed constraints' within 0.1 ps on run pass-3,
1,672 figures at each corner and mode.

Timing at the pins
------------------

The Liberty views give each input's setup and hold, and each output's clock
to output, against the edge at the ``core_clk`` pin, without derate or
uncertainty. The largest figures of each interface are given in the
following table, from the block's own timing of run pass-3 with extracted
parasitics and a load of 4 fF on the outputs. A negative setup means that
data may arrive after the edge at the pin, because the block's registers
are clocked later by the insertion delay.

==================  ===============  =========  =========  =========
Ports               Figure           SS         TT         FF
==================  ===============  =========  =========  =========
ingress inputs      setup            −122.8 ps  −118.0 ps  −109.8 ps
ingress inputs      hold             209.6 ps   176.0 ps   160.8 ps
``eg_credit``       setup            −75.0 ps   −81.7 ps   −83.3 ps
``eg_credit``       hold             217.2 ps   178.6 ps   160.6 ps
``rst_n``           setup            276.8 ps   219.4 ps   188.2 ps
``rst_n``           hold             189.4 ps   150.4 ps   130.2 ps
``scan_in``         setup            −129.3 ps  −121.7 ps  −116.1 ps
``scan_in``         hold             252.5 ps   205.0 ps   179.2 ps
``ig_credit``       clock to output  489.3 ps   372.8 ps   304.9 ps
egress outputs      clock to output  505.0 ps   379.6 ps   309.1 ps
``mgmt_*``          clock to output  516.3 ps   388.1 ps   316.0 ps
``scan_out``        clock to output  569.0 ps   426.9 ps   349.8 ps
==================  ===============  =========  =========  =========

``rst_n`` needs 276.8 ps of setup before the edge at the pin at SS, which
leaves it 49 ps after the mean arrival against its budget of 500 ps. This is
the setup miss of ``rst_n`` into the clock-gate enables that sign-off reports
for run pass-3. The registered reset of section 5 samples ``rst_n`` in a
register beside its pin instead.

Read-back
---------

``make read-back`` reads ``ccr.lef`` and each Liberty view into a small top
that places a register beside every pin of ``ccr``, and compares the setup,
hold and clock to output that OpenSTA reports there, for each pin and each
data edge, with the block's own timing at the same corner. The block's own
timing comes from the routed database and its SPEF under the ``func``
constraints, with the views' terms: no derate, no uncertainty, no driving
cell, and a load of 4 fF on every output. The top's clock is propagated with
no wire, so the Liberty figures apply as written. The abstract must match
the block's outline, and its pins the block's ports by name and direction.

A figure passes within 1.0 ps. The views come from the same database,
parasitics and libraries as the block's own timing, so only the
interpolation of an output's table between its loads separates them. The
result on the views of run pass-3 is given in the following table, with the
largest difference of each kind.

======  =======  ========  ========  ===============  ======
Corner  Figures  Setup     Hold      Clock to output  Result
======  =======  ========  ========  ===============  ======
SS      2,508    0.01 ps   0.01 ps   0.15 ps          pass
TT      2,508    0.01 ps   0.01 ps   0.09 ps          pass
FF      2,508    0.01 ps   0.01 ps   0.06 ps          pass
======  =======  ========  ========  ===============  ======

As ``write_timing_model`` wrote them, the same views failed on clock to
output at 327, 226 and 189 figures at SS, TT and FF. ``mgmt_error`` was
21.9 ps early at SS, because its driver stands 44 um from its pin and the
model left that wire out. The views now carry each output's table as
measured on the block (section 11). ``make read-back-selftest`` shows the
check failing on a view with one setup arc 20 ps late, on a view without one
output's arcs, on an abstract with one pin renamed, and without views.

Reset
=====

The figures of this section follow the registered reset that the *ccr
interface specification* gives in section "Reset". The RTL of run pass-3
(466fb82) has the earlier reset, in which a single edge that samples
``rst_n`` low is a complete reset and ``rst_n`` reaches every flop without a
pipeline stage. Every figure of this section therefore awaits the new RTL
and a run on it.

``rst_n`` is synchronous and active low. It is sampled by a register beside
its pin and passed through one more register in each unit, so the block
enters and leaves reset two edges after the pin. With *R* the first edge that
samples ``rst_n`` low and *H* the first edge after it that samples ``rst_n``
high, the sequence at the ports is given in the following table.

===================  =========================================================================
Edge                 Event
===================  =========================================================================
*R*, *R* + 1         the block runs on, and what it samples there is lost at *R* + 2
*R* + 1              ``mgmt_idle`` loads 0
*R* + 2              every register takes its reset value, and ``ig_credit``, ``eg_valid`` and
                     ``mgmt_error`` load 0
*R* + 2 to *H* + 1   the block is in reset, ``ig_valid`` and ``eg_credit`` are ignored, and the
                     link outputs stay low
*H* + 2              first edge of normal operation, first ``ig_credit`` pulse, and each egress
                     link holds ``EG_CREDITS`` (12) credits
*H* + 4              earliest flit sampled and accepted, sent with the first credit
*H* + 9              last of the ``IG_DEPTH`` (8) credit pulses of each link
*H* + 11             ``mgmt_idle`` loads 1 when no flit has arrived since the reset
===================  =========================================================================

The reset latency is two edges in each direction. ``rst_n`` must be low at
no fewer than 8 consecutive edges (*H* ≥ *R* + 8), which covers the reset
pipeline and each link's credit loop. After reset each link returns its 8
ingress credits on ``ig_credit``, one pulse a cycle at edges *H* + 2 to
*H* + 9, and the egress starts from 12 credits at *H* + 2 without a credit
pulse. Every link partner must be reset by the same ``rst_n``, and its reset
must end no later than the block's. The group table is empty after reset, so
the first flit on each link whose data is to be accepted is a group-table
write.

Scan
====

The block has 16 mux-D scan chains from ``scan_in[k]`` to ``scan_out[k]``.
They are stitched in placement order and, once the clock tree is built,
re-ordered so that consecutive flops share a clock leaf where they can. The
chains of run pass-3 (stitched in placement order only) are given in the
following table. The closure RTL has 26,364 flops in chains of 1,647 and
1,648 (run cts-3), and the table will be brought to the closing run. An
inverted chain delivers each bit at ``scan_out`` complemented, because the
kit's scan flop has only an inverted output.

==========  ======  ========  ===================================
Chains      Flops   Inverted  Ports
==========  ======  ========  ===================================
0 to 2      1,182   no        ``scan_in[0:2]``, ``scan_out[0:2]``
3 to 15     1,181   yes       ``scan_in[3:15]``, ``scan_out[3:15]``
==========  ======  ========  ===================================

``scan_en`` selects the scan path of every flop and is also the test enable
of every clock gate, so gated flops shift too. Shift runs with ``scan_en``
high at the ``shift`` period of 10,000 ps, so a load or an unload of 1,182
cycles takes 11.82 us. ``scan_in`` and ``scan_en`` take the south-edge input
budget and ``scan_out`` the output budget, timed in the ``shift`` SDC.
``make scan-shift`` shifts a pattern through every chain of the final
netlist in simulation, and it passed on run pass-3.

During shift the link outputs carry scan data, and the link partners must
ignore the links while ``scan_en`` is high. A reset of at least the shortest
``rst_n`` pulse (section 5) must follow shift before functional traffic,
because the shifted state is not a legal state of the block.

Supply
======

Connection
----------

The block has one supply, ``VDD`` and ``VSS``, whose pins are seven vertical
M9 straps of each net. Each strap is 1.600 um wide and runs from
y = 2.151 um (VSS 2.120 um) to 226.030 um (VSS 225.999 um). The west edge
of each net's first strap and the pitch of run pass-3 are given in the
following table.

===  ===========  =========  ============
Net  First strap  Pitch      Last strap
===  ===========  =========  ============
VSS  17.892 um    23.360 um  158.052 um
VDD  20.492 um    23.360 um  160.652 um
===  ===========  =========  ============

Each VSS strap and the VDD strap 2.6 um to its east form a pair. Horizontal
M8 straps join the pairs inside the block. The abstract
obstructs M9 between the straps (section 8), so a top joins them from the
Pad layer with V9 vias onto the straps, as an OpenROAD macro grid with
``add_pdn_connect`` does. No other supply connection is needed.

Current and static drop
-----------------------

The block's power at TT with the workload run's activity is 91.6 mW, so the
supply carries 131 mA at 0.70 V (pass-3, sign-off power). Of the power,
53.9 mW is the SRAMs' own Liberty figure, which the specification takes as
an estimate. The current at SS and FF has not been measured.

The static drop of run pass-3 is 4.71% on VDD and 6.89% on VSS, with every
M9 strap fed over its whole length. The specification allows 3% per rail, so
the block alone uses 157% and 230% of that budget. A top's own drop adds to
the block's, so no share is left for the top until the drop is mended. The
cause is the two-cut via stacks between the rails and the M9 straps (run
record pass-3).

Keep-outs and routing over the block
====================================

The block routes its signals on M2 to M7 and its clock on M5 to M7, and its
supply straps are on M8 and M9. The abstract obstructs every layer from M1
to M9 across the block, from its south edge to y = 226.030 um in run pass-3,
which covers all of its metal. The strip above it, 2.12 um along the north edge, holds
nothing of the block. A top routes no signal over the block and reaches its
supply straps only from the Pad layer.

The block's rows end 2.052 um inside its west and east edges and 2.160 um
inside its south and north edges, so the top's cells may abut the outline.
The pins end on the edge, so the top reaches them from outside the block on
their own layer. The top's registers of each link belong beside the link's
band (section 2), because the budgets give the outside 400 to 500 ps of each
cycle from the mean clock arrival.

SRAM view
=========

The eight SRAMs are ``fakeregfile_128x64`` macros, whose Liberty view exists
at the typical corner only. Every corner of the block loads that view, and
the specification's constraints add 10% to the SRAMs' delays and checks each
way. Every figure that runs through an SRAM at SS or FF is therefore an
estimate. No port reaches an SRAM without a register between them, so the
Liberty views' port figures contain no SRAM delay, but the SRAM clock pins
are sinks of the tree whose insertion delay the views carry. The SRAMs'
1.2 mW each in the static drop run is also the specification's estimate.

The macro that replaces the model must meet one requirement on a read and a
write at one edge. A read at the edge of a masked write to the same word
returns the stored value of every bit that the write leaves unchanged. The
bits written may read any value, because the block never uses them. Shard
data carries no parity, so a macro that breaks this sends wrong data to every
port that pulls the row, without an error.

Known weaknesses of the specification
=====================================

The weaknesses that an integrator must allow for are the following.

1. The block checks only some of the sender rules of the *ccr interface
   specification*, section "Links". A sender that breaks an unchecked rule,
   such as contributions to one chunk of unequal length, gets an undefined
   result.
2. Ranks whose groups overlap in more than one group must send their
   collectives in one common order. Crossed orders can stop both links
   without an error.
3. The block does not check for surplus egress credits. A partner that is
   not reset with the block keeps credits for entries that the reset
   emptied, and the link then counts them twice.
4. A refused pull waits for its row at most 23 cycles while every row is
   written and no reduce read meets it, as derived in the *ccr
   specification*'s testbench section and held by the starve run (worst
   measured 14 cycles with every port pulling one bank). No bound is derived
   while reduce reads or shard writes meet several pulling ports.
5. The parity checks of the lane tags and the bank pipeline registers cannot
   be reached from the pins, so they are untested.
6. The scan chains end on functional flops near the south edge rather than
   on registers beside the pins, and the link outputs carry scan data during
   shift.

Rebuilding the views
====================

The views are rebuilt from the final database and its SPEF by the commands in
the following table, run from the project's root in this order.

==============================  =================================================================
Command                         Result
==============================  =================================================================
``make signoff``                the routed block with its GDS and SPEF, the own checks with the
                                admission report and the read-back's self-test, and the sign-off
                                run
``make handoff``                every view in ``build/handoff``, then ``make read-back`` and
                                ``make read-back-selftest``
``make handoff-copy-views``     the abstract and the Liberty views copied to ``views/``, once they
                                have been read back again
==============================  =================================================================

Each mode's SDC is written from the committed constraints after each corner
has been read as sign-off reads it, and is then timed alone at every corner
(section 4.1). The abstract and the netlist come from one OpenROAD session.
The abstract obstructs every metal layer across the block. Each Liberty view
comes from a session of its own with only its corner loaded and no driving
cell on the inputs, because with several corners loaded the fast view takes
the slow clock to output, and a driving cell adds its delay to every arc.
``write_timing_model`` leaves out the wire from each output's driver to its
pin, so each output's clock to output and transition are measured again on
the block at each load of the view's table and written in its place.
