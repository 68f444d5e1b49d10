=====================================
Collective chunk router specification
=====================================

.. sectnum::
   :suffix: .

Design
======

The collective chunk router ``ccr`` is the all-gather and reduce-scatter slice
of the scale-up switch. The switch has 32 such slices behind its eight GPU
ports, and each slice owns an interleaved share of every collective. The slice
takes flits from eight ingress links on its west edge, adds BF16 contributions
into FP32 partials or stores BF16 shards in banked two-port SRAM, and sends
results and shards to eight egress links on its east edge. It is one flat
ASAP7 hard macro on one clock, ``core_clk``, at 1.0 GHz. The level, the top
module and the sign-off configuration are all named ``ccr``.

Each bank holds two ``fakeregfile_128x64`` macros (128 words of 64 bits, one
read and one write port), with both ports clocked by ``core_clk``. A bank's 256
rows form 16 chunk slots of 16 rows. A reduce row holds two FP32 partials, and a
result or shard row holds two BF16 values in its low half. Completion bitmaps
and all other slot state are kept in flip-flops.

The design parameters are listed in the following table.

==============  =======  ============  =================================================
Parameter       Value    Range         Meaning
==============  =======  ============  =================================================
``NUM_BANKS``   4        3 to 5        banks, each with two SRAMs and two reduce lanes
``EG_CREDITS``  12       8 or more     credits of each egress link after reset
``IG_DEPTH``    8        fixed         ingress buffer entries, the upstream's credits
``NUM_GROUPS``  16       fixed         group-table entries
``NUM_SLOTS``   16       fixed         chunk slots per bank, 16 rows each
``NUM_CHAINS``  16       fixed         scan chains
==============  =======  ============  =================================================

The bank count moves the size most. Three to five banks are accepted after
trial synthesis, and four were kept after the first synthesis for the reason
given in section 9.2.

Every port, flit format, table format, credit rule, error and conflict outcome
seen at the ports is given in the *ccr interface specification*. This document
gives the structure behind it, its sizes and margins, the arithmetic, the
clocking, the floorplan and the targets.

Operation
=========

Data path
---------

Each ingress link has an input register that loads every cycle. Decode reads
the link's port of the group table, checks the flit, and computes the bank,
slot and row of the flit (*ccr interface specification*, section 4). Decoded
flits wait in an 8-entry buffer. The buffer head moves into its own request
register at the target bank when that register is empty, so each bank has one
request register per port. Each bank grants one request per cycle. A shard row
is written to the SRAM one edge after its grant. A reduce row is read, added
in the two reduce lanes and written back five edges after its grant. On the
east side each bank has two crossbar lanes, lane *k* fed by SRAM *k*. Each
egress port sends one slot at a time, picks the next while it drains, and
takes its rows from the lanes of that slot's bank.

Reduce-scatter
--------------

A slot is owned by one contributing rank at a time. The first flit of a rank's
chunk claims a free slot, or joins a slot that holds the same group and chunk
if that slot has no owner, no result phase and a clear map bit for the rank.
The rank's ``last`` flit releases ownership. Any other first flit waits in its
request register. The order of the claims is the acceptance order, and every
row of the chunk is summed in that order.

The first contribution is written as FP32 without a read. Each later
contribution reads the row, adds its two BF16 values to the two FP32 partials
and writes the row back. The final rank is the one whose claim makes the map
equal to the group's mask. Its rows are rounded once from the exact sum to BF16
and written back as result rows. A contribution that is both first and final
reads nothing and is rounded alone. From the final claim on, the slot serves
its destination port like an all-gather slot with one target. After the last
result row the destination port sends one trailer flit with the acceptance
order, which stays in the slot until then, and only then is the slot freed.

All-gather
----------

The source rank writes its shard once into a free slot. Every other rank in the
group's mask is a target. The row that a bank writes in a cycle is loaded into
the lane of its SRAM in the same cycle (write-through), and every port that
waits for exactly that row takes it there. Ports that miss it pull the row
later. Each bank reads a pulled row once and broadcasts it to every port that
pulls it in that cycle. The slot's map records the ports served, and the slot
is freed when the map equals the mask less the source. A shard with no targets
is freed at its ``last``.

Slot state
----------

Each slot keeps the fields in the following table in flip-flops. The slot table
is written at the grant edge.

===================  ======  ========================================================
Field                Bits    Meaning
===================  ======  ========================================================
busy                 1       the slot is claimed
gather               1       all-gather slot
group, chunk         4, 5    tag of the claim
mask                 8       the group's rank mask at the claim
rank                 3       shard source, or result destination (``chunk div 4``)
owner_valid, owner   1, 3    contributing rank that owns the slot
owner_first          1       the owner is the first contributor and writes without a read
final                1       result phase, set by the claim that completes the map
map                  8       ranks arrived (reduce) or ports served (all-gather)
order, order count   24, 4   acceptance order, three bits per position
written              5       rows that egress may read
closed, last_row     1, 4    the row count is known
===================  ======  ========================================================

Units and pipeline
==================

Units
-----

The units are listed west to east in the following table. Each module is one
file, and memories and clock gates sit behind the wrappers named here.

===================  ===============  ================================================================
Unit                 Count            Function
===================  ===============  ================================================================
``ccr_ingress``      8                input register, decode, 8-entry buffer, open chunk, credits owed
``ccr_group_table``  1                16 entries, 8 read ports, written at the end of decode
``ccr_bank``         ``NUM_BANKS``    request registers, slot table, forwarding, write-back, lanes
``ccr_admit``        1 per bank       window compare, masks, round-robin, pointer and window update
``ccr_reduce_lane``  2 per bank       BF16 plus FP32 add in three stages, BF16 rounding of finals
``ccr_sram``         2 per bank       wrapper of ``fakeregfile_128x64``, write mask tied high
``ccr_egress``       8                slot choice, receive windows, pulls, credits, output register
``ccr_error``        1                sticky error register
``ccr_clock_gate``   many             wrapper of ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
===================  ===============  ================================================================

Pipeline
--------

The following table gives the register loaded at each clock edge, counted from
the edge that samples the flit at the input register (edge 1). The downstream
partner samples ``eg_valid`` one edge after the output register loads, and
latency is counted to that edge.

====  ================================================  ==========================================
Edge  All-gather shard                                  Reduce contribution
====  ================================================  ==========================================
1     input register                                    input register
2     buffer entry with bank, slot and row decoded      same
3     request register at the bank, slot eligibility    same
4     grant register, slot table update                 same
5     SRAM write, lane register (write-through)         SRAM read
6     output register                                   operand register, exponent compare
7     downstream samples (6 cycles)                     add
8                                                       normalize and round
9                                                       write-back, lane register (write-through)
10                                                      output register
11                                                      downstream samples (10 cycles)
====  ================================================  ==========================================

Decode and slot eligibility sit in separate stages because together they take
about 1,090 ps at SS (group-table read, slot arithmetic, two crossings of SRAM
column 0, slot-state select and compare).

Admission
---------

Bank admission is single-cycle by architecture and sets the clock. Slot
eligibility is computed into the request register from registered slot state.
A first flit is eligible when its slot is free, or for a reduce join under the
conditions of section 2.2. Other rows are always eligible. In one cycle the
admission masks a request when any of the following holds:

1. the register is empty or not eligible,
2. it is a reduce row equal to a row granted for reduce in either of the two
   previous cycles (the window),
3. it is a first flit for the slot that the previous cycle's grant claimed with
   a first flit, because the registered eligibility has not yet seen that
   claim,
4. it is a shard row whose SRAM has a reduce write-back due at the next edge.

It then picks one unmasked port round-robin, starting at the port after the
last one granted, and loads the grant register, the pointer, the window and the
slot table at the same edge. No timing exception covers this path. Its worst
slack is reported per bank, and the instance is named ``u_admit`` in every
bank.

A port's request register is refilled one edge after the grant empties it,
because the port sees the register's registered full flag. A port is therefore
granted at most every other cycle.

Forwarding
----------

A reduce grant at edge *g* reads at *g* + 1 and writes back at *g* + 5. The
operand of a later grant to the same row at *g* + *k* comes from the sources in
the following table. The SRAM returns the old word when a row is read and
written at one edge.

==========  ==============================================================
*k*         Operand source
==========  ==============================================================
1, 2        none, so the request is held by the window
3           the rounded value being written back at that edge
4           a register holding the last write-back
5 or more   the SRAM, since the write-back landed at least one edge earlier
==========  ==============================================================

SRAM ports
----------

Every write is a whole row, so the write masks are tied high. A shard write
lands at grant + 1 and a reduce write-back at grant + 5. Mask 4 of the
admission keeps these apart on one SRAM. A reduce read has the read port
first, and pull reads take the cycles that it leaves. A pull is served only for
rows written at an earlier edge. Even rows lie in SRAM 0 and odd rows in
SRAM 1, so consecutive rows of a chunk alternate macros.

Egress side of the bank
-----------------------

Each bank offers every port the lowest-numbered slot that wants it. A shard
slot wants each target not yet served, and a result slot wants its
destination. The offer is computed from the registered slot table.

Each edge lane *k* loads, in order of priority, the row written to SRAM *k* at
that edge when it is a shard or result row, the data of a pull read of SRAM *k*,
a trailer or end answer, or nothing. A pull read that meets a write-through on
its lane is discarded, and the port pulls again. The trailer answer uses
lane 0 without a read. A pull of the row after the last row of a closed slot
whose rows are all written is answered with an end tag on the lane of that
row's SRAM without a read. The lane carries a tag (slot, row, op, group, rank,
chunk, last and parity) from which the port rebuilds the sideband.

A pull takes three edges from the port's pull register to the lane. The bank
registers the pulls addressed to it at the first edge, together with whether
the row is readable in the slot table as it then stands, reads the SRAM at the
second edge and loads the lane at the third. Each SRAM serves one pulled row
per cycle, picked round-robin over the ports that request a readable row of it
in a cycle in which no reduce read takes its read port. Every port that pulls
the same row in that cycle is served by the one read.

Egress port
-----------

An egress port holds two slots, the one it is sending and the next. It picks
the next slot while the current one drains, round-robin over the banks from the
bank after the last one picked, and takes the bank's offer, which is the
lowest-numbered slot of that bank that wants the port. An offer that names the
port's current slot, its next slot or the slot whose done it has just signalled
is skipped, because the bank's slot table has not yet seen that done.

Each slot has a receive window of four rows, from the expected row on (rows 0
to 3 for the next slot). A valid lane of the slot's bank that carries the
slot and a row inside the window is stored, whether or not the port holds a
credit, and the expected row is sent from the lane or from the window when the
port holds a credit. Four rows cover the three edges from pull to lane and the
row being sent, which is the least that sustains one row per cycle.

A port pulls the lowest row of either window that it neither holds nor has on
its way, one pull per cycle. Pulls reserve no credits. A port without credits
stops sending, fills both windows and then has nothing left to pull. A pull
that is not answered when due holds the port's pulls for one cycle and is then
issued again. A shard port signals done after the row with ``last`` or an end
answer. A result port pulls row 16, the trailer, after the last result row,
sends it and then signals done. The next slot then becomes the current one.

Chunk end by error
------------------

When a flit breaks its link's open chunk, decode writes a close marker into the
buffer in its place. The marker's index is the number of flits accepted in the
chunk, so the marker after a 16-flit chunk (at a seventeenth flit) carries
index 0. Its sideband is rebuilt from the open chunk (op, group, rank and
chunk) with ``last`` at 0 and fresh parity, and its data is zero. The marker is
never written to the SRAM. At the bank it releases the owner and closes the
slot with last row equal to the index less one, which wraps to 15 for the
seventeenth-flit case.

Group-table writes
------------------

The group table checks every write at the end of decode and applies it at the
next edge (*ccr interface specification*, section 5). A write whose four
stored fields equal those of the valid entry is a repeat, accepted and not
written, so links that start at different times can each write the group
before their own data. The compare reuses the link's read port of the table,
which decode already addresses with the same group field, so it adds no read
mux.

A write that is not a repeat is dropped while its group is in use. The group
table ORs one 16-bit vector per link with the banks' registered
``group_busy`` and ``request_groups`` and masks the result with the valid
entries. Each link's vector holds the groups of the following, each from its
own registers or from the input register:

1. a data flit (op 0 or 1) in the input register, before decode has judged it,
   which keeps the table read out of the path,
2. the open chunk,
3. every live buffer entry, marked by a live bit per entry,
4. the flit that the link moved into a bank's request register at the last
   edge (``moved_valid`` and ``moved_group``).

Each bank registers the groups held in its request registers as
``request_groups``. A flit that enters a request register is covered by item
4 for the first cycle and by ``request_groups`` from the next. The request
register empties at the grant edge, and ``request_groups`` still shows the
flit for one cycle, until ``group_busy`` shows the claimed slot, so no cycle
passes in which the chunk is seen by none of them. The slot stays in
``group_busy`` for one cycle after it is freed. Every input of the check is a
register or logic of the link beside the table, so no path crosses the die
from a bank into the write check.

The write check ends at the entry registers' D inputs. Each entry's clock
gate opens when some link presents a valid write to its group (or in reset),
and the entry keeps its value unless the write lands, because a gate's
enable is timed against the gate's clock, which arrives about 150 ps ahead of
the registers' after the tree.

Parity
------

Sideband parity follows every pipeline register, after the pipeline-register
parity scheme of *Software-Controlled Fault Tolerance Techniques for Hardening
the Pipelines of Graphics Processor Units*, section 5.2.2. The flit's parity is
checked at decode and travels with the raw sideband through the buffer to be
checked again at the bank. Fields derived at decode carry a parity bit
generated where they are derived. The grant register carries parity over its
control fields and the lane tag over its own fields. The egress checks the
lane tag and generates fresh parity for the output. Every check feeds one
sticky register that drives ``mgmt_error``. A flit that fails at decode is
dropped, and one that fails later is still processed.

Sizes and margins
=================

Ingress buffer depth
--------------------

The buffer depth equals the upstream's credits and must cover the ingress
credit loop, which is shown in the following table for an empty bank.

====  ===========================================================
Edge  Event
====  ===========================================================
1     input register samples the flit
2     buffer entry written
3     head moves to the request register, ``ig_credit`` loads
4     partner counts the credit
5     partner's output register loads the next flit
6     input register samples that flit
====  ===========================================================

The loop is 5 cycles, and about six with one more register in the partner.
Eight credits allow eight flits per loop, more than one per cycle, so the
credit loop never limits a link. A port is granted at most every other cycle,
so a link drains at half rate, and the buffer absorbs bursts while the credits
pace the link to its port's rate.

Egress credits
--------------

The egress credit loop is shown in the following table. The partner's share is
an assumption about the transmit link layer.

=====================  ==========================================================
Edge                   Event
=====================  ==========================================================
*t*                    output register loads a flit and takes a credit
*t* + 1                partner samples the flit
*t* + 2 to *t* + 6     partner frees the entry and registers its credit pulse
*t* + 7                the egress counts the pulse
*t* + 8                the credit is spent on a new flit
=====================  ==========================================================

The loop is about 8 cycles, so full rate needs 8 credits. Pulls take no
credit, because a pulled row waits in the receive window until a credit comes.
``EG_CREDITS`` is 12, which leaves 4 credits for a partner that is slower than
assumed.

Window depth
------------

The reduce lane has three stages between the operand register and the
write-back, so a dependent grant one or two cycles after its row's grant finds
no value to forward. Forwarding at three and four cycles (section 3.4) covers
the write-back edge itself, where the SRAM still returns the old word, and the
edge after it. The window therefore holds the rows of the reduce grants of the
last two cycles, and it advances every cycle, with an empty place for a cycle
without a reduce grant. Without forwarding it would hold four cycles, and a
one-flit final contribution one cycle behind its predecessor would wait four
cycles and take 14, beyond the bound of 12.

Latency
-------

The latency of each path is given in the following table against the bounds
that the transmit scheduler relies on. The bounds hold under the conditions of
the *ccr interface specification*, section 8. Rows marked derived are counted
from the edges of the RTL and were not measured.

=========================================  ======  =====  ======  ===========
Path                                       Cycles  Bound  Margin  Source
=========================================  ======  =====  ======  ===========
all-gather, written through                6       9      3       latency run
reduce final, written through              10      12     2       derived
reduce final, held two cycles by window    12      12     0       latency run
all-gather, pulled at the write edge       9       9      0       derived
reduce final, pulled at the write edge     13      12     −1      derived
=========================================  ======  =====  ======  ===========

The latency run prints 6 cycles for all-gather and 12 for reduce as the worst
values seen (``signoff run signoff/ccr.toml --only lock,design,bench``). A port
without contention has picked the slot by the edge that writes its first row,
so it takes every row at write-through. A row is pulled only when the port was
busy with other slots, and a pulled result row then takes 13 cycles. No stage
can be added on the reduce path, and at most one on the all-gather
write-through path.

Throughput
----------

With chunks spread evenly each bank has two ports' requests. Each port is
granted at most every other cycle, so two ports keep a bank busy, and four
banks accept four contributions per cycle at half the port rate, which is the
target. There is no spare rate, so the workload must keep two ports on every
bank.

In all-gather the eight egress links need eight rows per cycle, and with seven
targets per shard the ingress needs 8/7 flits per cycle. Each bank loads at
most two lanes per cycle, one per SRAM, from a write or a pull read, so four
banks match the demand exactly. Only a row taken from one lane by several
ports in the same cycle adds margin.

The figures measured by the workload run are given in the following table
(``signoff run signoff/ccr.toml --only lock,design,bench``).

===================  ========  ====  ======
Figure               Measured  Goal  Status
===================  ========  ====  ======
``reduce_bank_pct``  100       98    met
``gather_link_pct``  69.89     98    missed
===================  ========  ====  ======

The all-gather goal is open. An egress slot choice that takes the oldest claim
first, with exact 16-bit claim stamps, reached 85.8% to 87.7% in trial runs of
the same testbench with every run passing. It cost about 26,000 cells per bank
and was not taken. Slot choice alone peaked at 87.7% in those trials, so it
cannot close the goal by itself. The loss has not yet been split by cause.

Arithmetic
==========

The rules below are bit-exact and shared by the reference model, the RTL and
the testbench. Element 0 of a data word is bits 15:0 and element 1 is bits
31:16. In a reduce row bits 31:0 are the FP32 partial of element 0 and bits
63:32 that of element 1.

1. A BF16 input with exponent 0 is a zero of its sign (subnormals are flushed).
   Exponent 255 is an infinity when the mantissa is 0 and a NaN otherwise.
2. FP32 partials in the SRAM are always canonical (a zero, a normal number, an
   infinity or ``0x7FC00000``).
3. A sum is the exact real sum of the partial and the contribution.
4. A NaN input, or the sum of opposite infinities, gives the canonical NaN
   (``0x7FC00000`` in FP32, ``0x7FC0`` in BF16). An infinity plus a finite
   value, or an infinity of its own sign, gives that infinity.
5. An exact zero from nonzero operands is +0. Also +0 + +0 = +0,
   −0 + −0 = −0 and +0 + −0 = +0.
6. Rounding is to nearest, ties to even, at the target precision (24-bit
   significand for FP32, 8-bit for BF16), with an unbounded exponent. A rounded
   magnitude of 2\ :sup:`128` or more becomes an infinity of its sign. A
   rounded magnitude below 2\ :sup:`-126` becomes a zero with the sign of the
   exact sum, so results are flushed after rounding.
7. The first contribution, when not final, is stored as FP32(*x*), which is
   exact. A middle contribution stores FP32(*p* + *x*). The final contribution
   gives BF16(*p* + *x*), one rounding of the exact sum. A contribution that is
   both first and final gives *x* after flushing and NaN canonicalization.
8. Shard data is stored and sent unchanged.

The check case is FP32 ``0x3F808000`` plus BF16 ``0x1C80``, which gives BF16
``0x3F81``. The exact sum lies just above the halfway point, so a float64 sum,
which rounds it to the halfway point first, gives ``0x3F80`` and is wrong. The
reference model computes with integer significands and a sticky bit for this
reason.

Clocking, reset and test
========================

Clock
-----

``core_clk`` enters at the middle of the south edge and is the only clock.
Clock gates sit on the ingress buffers, the group table, the slot tables, the
bank pipeline registers and the entries of the egress receive windows. Every
gate's enable is ORed with the inverted ``rst_n``, so a synchronous reset
reaches every gated flop, and its test enable is ``scan_en``. The wrapper
instantiates the kit's RVT clock gate (``ICGx1_ASAP7_75t_R``), so the flow
loads the RVT library for that cell alone while LVT is the base. The 16 SRAM
clock pins (``rclk`` and ``wclk`` of eight macros) are tree sinks, each on its
own leaf driver, balanced with the flops. A clock pin of 25 fF on a leaf net
would give about 108 ps of slew and 57 ps of skew, and every SRAM input would
then fail hold at FF by about 45 ps. The tree routes on M5 to M7 with a
non-default rule of double spacing at the default width, because these
layers allow only the widths of their width tables. Its insertion delay is
about 270 ps (estimate).

The tree builder makes one tree for the clock gates and one for the ungated
registers, and balances them with delay buffers. The flow takes out the
delay buffers at the top level of the netlist before timing repair, because
they delay the clock of the ungated registers, which launch many of the
failing paths into gated registers.

Port budgets count from the mean clock arrival at the registers. The registers
behind ``mgmt_error`` and ``mgmt_idle`` are placed beside their pins on a
branch ahead of any clock gate. Measured from the clock pin instead, the
insertion delay and the clock-to-output time would leave about 60 ps of the
500 ps budget, and one gate level would use it all. Each scan chain ends on an
existing ungated flop near the south edge rather than on a register of its own
beside its pin.

Reset
-----

``rst_n`` is synchronous and active low. It reaches every flop whose reset
value matters without pipeline stages, because a flit at the first edge after
reset must be accepted. The block has one clock domain and one reset. What a
reset does at the ports is given in the *ccr interface specification*,
section 11. A reset must follow scan shift before functional traffic.

Modes
-----

The two timing modes are given in the following table. Both use the same
uncertainty and corners.

=========  ==========  =====================================================
Mode       Period      ``scan_en``
=========  ==========  =====================================================
``func``   1,000 ps    held at 0 by case analysis
``shift``  10,000 ps   timed as a data input, to every scan flop and clock gate
=========  ==========  =====================================================

The flow runs with the ``func`` constraints and leaves ``scan_en`` free, so
that hold is repaired on the functional and the shift paths together. Paths
from ``scan_en`` get ten cycles for setup there (the shift period) and keep
the same-edge hold check, because the enable is constant in ``func`` and
changes only with the shift clock. This multicycle is in the flow's own file
and no sign-off mode reads it. Sign-off holds ``scan_en`` at 0 in ``func``
by the case analysis of its own file and times it at 10,000 ps in ``shift``.

Scan
----

Scan is mux-D full scan with 16 chains, balanced within one flop and stitched
in placement order. The flow's own odb script swaps flops for scan flops and
stitches the chains, because the flow's scan replacement fails on ASAP7. The
chains run from ``scan_in`` to ``scan_out`` on the south edge. ``scan_out`` is
tied low in the RTL. With the 18,667 flops of the first synthesis each chain
holds about 1,170, and a load takes about 11.7 us at 100 MHz.

Floorplan
=========

Outline
-------

The outline is a rectangle whose north-south side is 1.3 times its east-west
side, sized for 53% utilization (cell and macro area over the core area) of
the frozen RTL's synthesis. It is frozen with the RTL, and the flow takes it
as ``DIE_AREA`` and ``CORE_AREA``. The figures come from ``make outline``,
which solves for the die width that gives a core of the synthesized area over
0.53 inside margins of 38 sites (2.052 um) and 8 rows (2.160 um), then rounds
the core to whole sites and rows. The following table compares the plan's
estimate, the first synthesis and the frozen RTL.

==============================  ================  ================  ====================
Quantity                        Planned estimate  First synthesis   Frozen RTL
==============================  ================  ================  ====================
standard cells (synthesized)    50,000            141,189           142,994
flops                           12,500            18,667            18,955
cell and macro area                                                 20,317.5 um²
core (east-west × north-south)  120.7 × 158.2 um  170.6 × 221.7 um  171.342 × 223.830 um
die (east-west × north-south)   124.7 × 162.2 um  174.7 × 225.9 um  175.446 × 228.150 um
die ratio                       1.3               1.29              1.300
utilization at floorplan        53%               53.09%            52.98%
``die_area_um2``                                                    40,028.0
==============================  ================  ================  ====================

The requirements' estimate of about 50,000 cells was corrected by the first
synthesis. Four banks are the least that accept four reduce contributions per
cycle, and at four banks the RTL synthesizes to about 143,600 cells, so the
planned size is 145,000 synthesized cells. The locked ``cells`` setting is
twice that, 290,000.

RTL freeze
----------

The RTL is frozen at commit c122ab7, which took the second review's
table-write cases (review rows S1 and S2). The outline above is derived from
that RTL. From the freeze on, an RTL change needs a reason from a report, a
review finding or a failing test, and the outline changes only with a new
derivation. The following table lists the changes since the freeze.

=======  =============================================  ==================================================
Commit   Reason                                         Change
=======  =============================================  ==================================================
466fb82  run pass-1, placed timing at SS with ideal     table write check moved off the clock-gate enables;
         clocks: -283.2 ps from a bank's request flag   banks register their request registers' groups,
         through the in-use vector and the write        links keep the group moved at the last edge
         check to a group-table clock-gate enable
=======  =============================================  ==================================================

The testbench, coverage and mutant checks pass on 466fb82. It has not been
through the layout flow yet, so the routed figures of pass-1 are of c122ab7.

Regions and macro columns
-------------------------

The regions run west to east in the order of the following table. Their widths
share the 145.9 um of core width left by the two columns in proportion to the
synthesized cell area of each region, and the floorplan script finds the
instances by query. The widths are those of the first synthesis's floorplan.

================  =======  ===================================================================
Region            Width    Contents
================  =======  ===================================================================
ingress           32.7 um  input registers, decode, buffers and group table, link 0 at the north
SRAM column 0     12.4 um  SRAM 0 of each bank, mirrored (MY) so its pins face east
bank strip        81.9 um  port fan-out, request registers, slot tables, admission, reduce lanes
SRAM column 1     12.4 um  SRAM 1 of each bank, unmirrored (R0) so its pins face west
egress            31.3 um  slot choice, receive windows, pulls, credit counters, output registers
================  =======  ===================================================================

Banks are stacked north to south, bank 0 at the north, so each bank's two
macros face its logic across the bank strip. A column is the macro width of
8.36 um plus a 2 um keep-out on each side, and the macros keep 1 um to the
north and south. Each bank band is a quarter of the core height (55.4 um)
with its macros centred in it. Four macros take 134.4 um of the 221.7 um core
height. At this height a column would also hold five macros (178 um with their
keep-outs), so the columns no longer limit the bank count (section 9.2).

The macro pins are 24 nm squares on M4 at the macro edge, and the router
reaches them only when their centres lie on M4 tracks (48 nm pitch). The
floorplan script places each column on the site grid in x and then moves
each macro by whole rows until its first signal pin is on a track, which
puts every macro's lower edge on a multiple of 2.16 um (the least common
multiple of the 270 nm row and the 48 nm track pitch). Run pass-1 placed
the macros on rows only, with the pin centres 18 nm off the tracks, and its
router stopped (run record pass-1).

Pins
----

The pins per edge are given in the following table. Each link's pins form one
group, and the groups run north to south by link number, so the two links of
each bank band enter and leave at that band.

=======  ====  ========  =======================================================
Edge     Pins  Layers    Ports
=======  ====  ========  =======================================================
west     400   M4, M6    ``ig_valid``, ``ig_data``, ``ig_side``, ``ig_credit``
east     400   M4, M6    ``eg_valid``, ``eg_data``, ``eg_side``, ``eg_credit``
south    37    M5, M7    ``core_clk`` at the middle, ``rst_n``, ``mgmt_*``, ``scan_*``
north    0
=======  ====  ========  =======================================================

Each link has 50 pins in a band of about 28 um, about one pin per 0.55 um.
A pin shape is 256 nm deep and as wide as its layer's wire, 24 nm on M4 and
M5 and 32 nm on M6 and M7, with its centre on a track. The kit's rules
M6.W.3 and M7.W.3 forbid widths that are even multiples of the minimum on M6
and M7, which the 64 nm pins of run pass-3 broke.

Track budget per band
---------------------

East-west wires cross a macro column only on M6, because the macros block M1 to
M4 and M5 and M7 run north-south. Each port's buffer head crosses column 0 once,
at its own band, and fans out north to south in the bank strip. Each bank
shares its two lanes between pull reads and write-through. The following table
gives the M6 budget of one bank band over one macro, and the demand from the
unit interfaces.

==============================================  ========  ========
Figure                                          Column 0  Column 1
==============================================  ========  ========
M6 tracks over a macro (33.6 um at 64 nm)       525       525
blocked by 46 via stacks, about 3 each          138       138
left for signals                                387       387
after the global router's 25% reduction         290       290
demand                                          170       280
share of the reduced tracks                     59%       97%
==============================================  ========  ========

Column 0 carries two ports' buffer heads (2 × 73 wires), their full flags back
(2 × 4) and the bank's group-busy vector (16). Column 1 carries two lanes
(2 × 58), the offers to eight ports (8 × 5), and the pulls (8 × 10) and done
signals (8 × 5) addressed to the bank, with the bank field decoded in the
egress region. Column 1 is nearly full over the macro. At the outline of the
first synthesis each band also has a gap of about 19.8 um between its macro's
keep-outs and the band edges, about 310 M6 tracks plus the M4 tracks there, so
the reserve is larger than the plan assumed. Global-route congestion must
confirm the budget.

Power grid and layers
---------------------

Signals route on M2 to M7 and the clock on M5 to M7. The standard-cell rails
are 18 nm followpins on M1 and M2, joined by V1 arrays, and the straps form a
mesh of horizontal M8 and vertical M9, with no straps on M3 to M7. Rails and
the SRAMs' M4 supply stripes join M9 through via stacks under the M9 straps.
The block's supply pins are its M9 straps, and the sign-off IR check feeds
each net over them along their whole length. A cell's drop is therefore the
drop along its rail to the nearest stack of its net plus the drop across that
stack, and the M9 pitch, the stacks' spacing along the rails and their cuts
are derived from these two terms.

The resistances are given in the following table. Those of M1 to M7 and of
the cuts are the platform's RC settings (ohms per micron at the minimum
width) times the technology LEF's minimum width. M8 and M9 have none there,
and the IR check takes 0.40 Ω per square for both.

=================================  ==========================
Element                            Resistance
=================================  ==========================
M1 rail, 18 nm                     1.268 Ω/sq, 70.4 Ω/um
M2 rail, 18 nm                     0.832 Ω/sq, 46.2 Ω/um
M1 and M2 rails together, *r*      27.9 Ω/um
V2 or V3 cut                       17.2 Ω
V4 or V5 cut                       11.8 Ω
V6 or V7 cut                       8.2 Ω
V8 cut                             6.3 Ω
rail stack, M2 to M9, *Rs*         46.3 Ω
=================================  ==========================

A rail's stack has two cuts on each via layer, 0.114 um apart so that V6 and
V8 keep their spacing, and a single V5 cut. The kit's generate rule for V5
takes only a 24 nm M5 wire, so every stack gets one V5 cut whatever its
width, and that cut is a quarter of *Rs*. At two cuts the stack's
M3 pad is 0.15 um wide, and the strap's column stays open to M3 between the
stacks. Full-width stacks closed it and left about 4,000 M3 shorts in
detailed routing (run record pass-2).

The current comes from run pass-3's workload at TT, 91.6 mW in all. The
standard cells take 37.7 mW and the eight SRAMs 53.9 mW, because the IR
check counts each SRAM at its Liberty's 5.5 mW plus the 1.2 mW of the
targets, 6.7 mW. The cells draw 53.8 mA from 64,550 um of rail per net,
0.83 uA/um on average. Clock and hold buffers crowd together, and the most
heavily loaded 20 um of any rail carried 5.9 uA/um (8.3 uA/um over 10 um).
The derivation takes a rail current *i* of 6 uA/um.

Between two stacks of one net a distance *s* apart on a rail, the worst drop
lies midway, and a rail that runs on a length *c* past its last stack adds
the second term below::

   drop = i (Rs s + r s^2 / 8)        rail end: + r i c^2 / 2

Of the 21 mV (3%) allowed, the rails get 14 mV (2%) at 6 uA/um. The rest is
left for denser spots than the derivation assumes and for the chip's feed to
the straps, which the block's check does not see. That gives *s* of at most
20 um. The following table gives the drop at 6 uA/um for some spacings, with
two and with four cuts on each via layer but V5.

===========  ==========  ==========
Spacing      Two cuts    Four cuts
===========  ==========  ==========
15 um        8.9 mV      7.3 mV
20 um        13.9 mV     11.9 mV
25 um        20.0 mV     17.4 mV
30 um        27.2 mV     24.1 mV
===========  ==========  ==========

The rail term dominates, so four cuts gain only 2 mV at 20 um and would close
twice the M3 tracks under each stack. The stacks stay at two cuts, and the
spacing is met by the M9 pitch.

The rails stop at the SRAM columns' keep-outs, which split every rail at a
macro's height into three spans. Each span has a VSS and VDD pair of M9
straps (1.6 um wide, 1.0 um apart) 1 um inside either end, and further pairs
between, evenly spaced at most 20 um apart. One more pair is centred over
each SRAM column for the macros' stacks and for the rails that cross the
column between macros. The following table gives the 13 pairs by the west
edge of their VSS strap.

==============  ======================  ===================================  =======
Span            Extent (um)             Pairs (um)                           Spacing
==============  ======================  ===================================  =======
west            2.05 to 37.91           3.05, 17.88, 32.71                   14.8 um
SRAM column 0                           42.04
bank strip      50.33 to 131.49         51.33, 70.07, 88.81, 107.55, 126.29  18.7 um
SRAM column 1                           135.62
east            143.91 to 173.39        144.91, 156.55, 168.19               11.6 um
==============  ======================  ===================================  =======

A rail then runs on at most 4.4 um past its last stack, which adds 1.6 mV at
6 uA/um. Run pass-3 had seven pairs 23.36 um apart, none near the span ends,
so rails ran on up to 19.4 um past their last stack (31.5 mV at 6 uA/um), and
its worst drops lay at those rail ends.

The M8 straps are 80 nm wide, 20.52 um apart (38 row pairs) and centred
midway between two rails. The rail stacks' M8 pads and V8 cuts beside them
are then 75 nm and 95 nm away, against the 40 nm of M8.S.1 and the 57 nm of
V8.S.1-2. Run pass-3 placed them 40 nm off the middle, 35 nm from the pads.
The block is fed at its M9 straps, so M8 carries little current.

Each macro has 45 VDD and 45 VSS stripes on M4, and every other stripe of
each net takes a stack to the M9 strap above (23 of each), to leave M6
tracks for section 7.5. An SRAM draws 9.6 mA from each net, 0.42 mA a stack.
A stack with *n* cuts and the single V5 cut has 11.8 + 34.5 / *n* Ω, and its
M7 pad is 0.114 (*n* - 1) + 0.054 um wide, which M7.W.2 limits to 0.64 um.
Four cuts give a 0.40 um M7 pad and 20.4 Ω, 8.6 mV over the 23 stacks. Five
would make the M5 pad 0.48 um, an even multiple of M5's 24 nm minimum, which
M5.W.3 forbids. Run pass-3's stacks spanned the strap with 14 cuts and
1.51 um M7 pads.

The static drop of this grid was computed in run grid-trial by OpenROAD's
``analyze_power_grid`` on pass-3's final database with the grid rebuilt by
the flow's scripts, the cells' power from pass-3's sign-off power run, each
SRAM at 6.7 mW, the resistances above and the M9 straps as the sources. On
pass-3's own grid the same run gives pass-3's sign-off figures exactly. The
results are given in the following table.

=================  ================  ================  ==============================================
Grid               VDD               VSS               Worst drop
=================  ================  ================  ==============================================
pass-3, 7 pairs    4.71% (32.9 mV)   6.89% (48.3 mV)   rail ends at the west edge (VDD) and west of
                                                       SRAM column 1 (VSS); SRAMs 7.7 and 11.3 mV
13 pairs           1.66% (11.6 mV)   1.71% (11.9 mV)   the SRAMs; the worst cell 9.2 mV (VDD) and
                                                       10.2 mV (VSS)
=================  ================  ================  ==============================================

The worst drop now lies at the SRAMs, because the cells' drop has fallen
below theirs. Each SRAM's 9.6 mA per net passes 23 stacks with a single V5
cut each and the macro's own M4 stripes. Every stripe taking a stack would
halve the stacks' part, at the cost of M6 tracks over the macros.

Targets
=======

The targets are given in the following table. The sign-off configuration holds
them as the specification's limits.

==================  ======================================================================
Target              Value
==================  ======================================================================
clock               ``core_clk``, 1,000 ps in ``func``, 10,000 ps in ``shift``
setup corner        SS, 0.63 V, 100 C
hold corners        FF and SS
uncertainty         setup 30 ps, hold 8 ps, in both modes
variation           5% on cells and nets, 10% on the SRAM (typical view only)
latency             all-gather 9 cycles, reduce 12 cycles, without contention
throughput          98% of one contribution per bank per cycle, 98% of egress link cycles
threshold voltage   LVT base, SLVT at most 32% of cells
static IR drop      at most 3% per rail, with 1.2 mW per SRAM (estimate)
layers              signals M1 to M7 (routed on M2 to M7), power straps M8 and M9
cells               planned 145,000 synthesized, setting 290,000 (twice the plan)
die area            at most 40,028.1 um² (frozen outline, 175.446 × 228.150 um)
==================  ======================================================================

The port budgets are given in the following table. Delays count from the mean
clock arrival at the registers, and the last column is the time left inside
the block for setup.

===================================  =====  =========  ==========  ======  ============  =======
Ports                                Edge   Input      Output      Load    Driver        Inside
===================================  =====  =========  ==========  ======  ============  =======
``ig_*``                             west   0, 400 ps  0, 400 ps   4 fF    BUFx4         570 ps
``eg_*``                             east   0, 450 ps  0, 450 ps   4 fF    BUFx4         520 ps
``rst_n``, ``mgmt_*``, ``scan_*``    south  0, 500 ps  0, 500 ps   8 fF    BUFx4         470 ps
``core_clk``                         south                                 BUFx4
===================================  =====  =========  ==========  ======  ============  =======

The driver is ``BUFx4_ASAP7_75t_L`` for every input.

Budgets
=======

Cells
-----

The first full synthesis of the RTL by the flow (ORFS, Yosys with
``read_slang``, ABC off, LVT with SLVT allowed) gave the cell counts in the
following table, from the flow's report ``synth_units.txt``. The eight SRAM
macros are not counted.

===================  ==============  ======  =======  ======  =======  ======
Unit                 Cells per copy  Copies  Cells    Flops   Buffers  SLVT
===================  ==============  ======  =======  ======  =======  ======
``ccr_bank``         20,192          4       80,769   9,560   6,765    15,887
``ccr_egress``       3,892           8       31,143   3,592   3,641    6,754
``ccr_ingress``      2,207           8       17,662   5,224   1,309    1,664
``ccr_group_table``  11,559          1       11,559   289     1,478    3,394
``ccr_error``        15              1       15       1       0        13
top                  41              1       41       1       16       21
total                                        141,189  18,667  13,209   27,733
===================  ==============  ======  =======  ======  =======  ======

Flops are 13% of the cells and SLVT cells 19.6%, within the limit of 32%. The
plan's split gave 55,300 cells, with a bank at 6,000 cells and an egress port
at 1,500. A second mapping of the same RTL with ABC (Yosys ``synth`` and
``abc``, LVT only) gave 105,008 cells, so about a quarter of the count comes
from the flow's mapping without ABC rather than from the logic. The hold
buffers on the SRAM inputs (about 1,300, estimate) are added after clock tree
synthesis and are not in these counts.

Bank count
----------

The bank count was to be the one within 3 to 5 whose cell count lies nearest
to the estimate of 50,000 placed cells. One bank copy is about 20,000 cells, so
three banks (about 121,000 cells, estimate) are nearest, and five (about
161,000, estimate) are farthest and above the size bar of 150,000.

The bank count stays at four because of the all-gather requirement. Eight
egress links busy every cycle need eight rows per cycle. A bank has two SRAM
read ports and two lanes, and each lane carries one row per cycle, either the
row written to its SRAM or a pull read of it. Three banks therefore give six
rows per cycle, at most 6/8 = 75% of link cycles, unless several ports take
one row from a lane in the same cycle. Such shared rows are rare. With eight
lanes the workload run measures 69.89% (section 4.5), so they could not make
up two missing lanes. Five banks are excluded by the size bar and by the rule
itself.

SRAM figures
------------

The SRAM has a typical view only, and the figures that rest on it are given in
the following table. They are estimates.

=================================  ========================================================
Figure                             Value
=================================  ========================================================
clock to read data at SS           240 ps (218 ps derated by 10%)
setup at SS                        55 ps (50 ps derated by 10%)
hold at FF                         50 ps, 55 ps derated, plus 8 ps of uncertainty
timed inputs                       80 per macro, 640 in all, with the write masks tied
hold buffers                       about two per timed input, 1,300 cells
power                              1.2 mW per macro, set explicitly for the IR run
=================================  ========================================================

The Liberty's internal power implies more than 1.2 mW per macro, so the IR run
applies the specification's figure rather than the model's.

Verification
============

Reference model
---------------

The specification and a Python reference model come first. The model takes
the acceptance order from each trailer and must match every result bit for
bit, with the arithmetic of section 5. It also gives the place of every flit
(bank, slot, row, and for a shard flit the half of its row), and it packs and
unpacks a shard two flits to a row. Packing changes neither the flits that a
target receives nor their order, and reduce rows are not packed, so no result
or trailer changes with it. Its decode follows section 3.9: flits sampled
behind a pending table write wait and are decoded in order after the write,
and the shared port takes one write at a time, round-robin, and applies or
drops it two edges after the take. A write is checked against the groups in
use in either cycle of its check, leaving out the input registers and waiting
flits of links with a write pending. ``make model-test`` runs its 131 tests,
which compare the arithmetic with exact fractions and check addressing,
packing, the collectives, decode and the table-write outcomes of the *ccr
interface specification*, section 5.

Protocol models
---------------

Two Murphi models run under ``make model``, outside CI, and both step every
register at each clock edge while the link partners and egress credits choose
freely at each edge. The slot model covers two links, one bank, three slots and
two group-table entries: ingress decode with one buffer entry and one credit,
the shared table-write port with both check stages and the in-use vector, flits
that wait behind a pending write, slot claims, joins and reuse with a one-bit
collective tag, readiness, offers, the search unit and takes, and egress ports
with two slot windows. Its start states are one reduce or all-gather group,
two groups in crossed orders, two reduce groups that share rank 0 (the
smallest form of review case C4), table writes before each collective, table
writes of two groups, and three shards for one port. The bank pipeline model
steps admission, window, forwarding, read, add, write-back, half-row shard
writes, write-through, pull verdicts, reads and lanes for one bank with a
reduce slot and a shard slot whose shards end in a low or a high half. Both
check slot ownership, sum order, that every operand and every flit sent is
the last value written, and freedom from deadlock. The slot model also checks
that no group is rewritten while a chunk decoded against its old entry is live,
that no flit is decoded before its link's earlier writes have left the port,
that two valid entries never share a slot, and that a port takes each ready
slot once. Both pass under ``make model`` (1,222,500 and 233,926 states, 204 s
and 137 s with rumur on four threads).

``make model-mutants`` removes each rule of the models in turn and expects the
counterexample that *CCR protocol models*, section 5, numbers. Every one of
its 22 removals fails as expected. The cases that the testbench must replay
with every rule in place are these: the hazard run counterexamples 1 to 5, 7,
8, 18 and 23 to 27, the reuse run 9 to 13 and 15 to 17, and the table run 19
to 22. Counterexample 6, a shard served twice, is caught in every run by the
scoreboard, which fails on a shard that it does not expect. Counterexample 14
is traffic that breaks the common order and is not replayed. The models fixed
or confirmed the following rules, which this specification states in
sections 3 and 4:

1. The window holds the reduce rows granted at the two previous edges and ages
   every cycle, and shard flits never wait for it.
2. Slot eligibility is recomputed from the registered slot table at every
   edge, not only when the request register loads.
3. The first-flit hold and the window's newer row each hold a reduce first
   flit one edge behind a claim, so neither removal alone gives a
   counterexample, and removing both does.
4. The egress order is the order of readiness. An order of claims deadlocks a
   rank that shares two groups.
5. A search result that finds nothing loads the slot announced in its cycle,
   and a search leaves out a slot whose take by its port reaches the bank in
   its cycle.
6. The second table-write check sees the input registers of links without a
   pending write, the in-use vector counts the head moved at the last edge,
   the port takes a write only after the previous one has left its second
   stage, and flits behind a pending write are decoded after it.
7. A pull verdict marks only the halves written, a write-through names its
   half, a row is readable half by half, ``last`` follows from the recorded
   length, and mask 4 takes a shard flit's SRAM from bit 1 of its index.
8. A result slot stays claimed until its destination's done, after the
   trailer.

The models leave out parity, decode errors other than an unconfigured group,
close markers, reset, latency and more than one bank. The slot model has no
data path, window or write-port hold, and its links have one credit with a
credit loop of one edge. The pipeline model gives each port one slot with a
one-row window, pulls the expected flit in every cycle instead of following
the pull spacing, and has no end answers and no waiting class in the pull
pick. The rule that ignores a search result in the cycle after a take is not
exercised at this size. Neither model needed cutting to run within five
minutes.

Testbench
---------

The self-checking testbench is written from this specification and the
*ccr interface specification* by an engineer other than the RTL's author. Its
runs are listed in the following table.

============  =========================================================================
Run           Content
============  =========================================================================
workload      sustained reduce-scatter and all-gather, chunks spread evenly, power activity
latency       single chunks without contention, 16-flit and one-flit
fp            special values, the check case, single-rank reduce and all-gather groups
hazard        dependent rows at every grant distance, shard writes against write-backs
reuse         slot reuse across collectives, a rank one collective behind, crossed orders
table         group-table writes, same-cycle writes, data overtaking another link's write
errors        every error case, parity injection, live-group rewrite, 17-flit chunk
starve        one egress link held without credits for at least 200 cycles
reset         reset in mid-traffic with one bank idle, a transfer at the first edge after
random        random legal traffic against the model, seeds 1, 2 and 3
============  =========================================================================

The figures that the runs print are given in the following table with the
values of ``signoff run signoff/ccr.toml --only lock,design,bench``. Only the
workload run prints the throughput figures, each over a steady-state window of
at least 1,000 cycles, and only the latency run prints the latency figures,
each the worst value seen and counted as in section 3.2.

=========================================  ========  ============  ========
Printed line                               Run       Goal          Measured
=========================================  ========  ============  ========
``FIGURE reduce_bank_pct``                 workload  at least 98   100
``FIGURE gather_link_pct``                 workload  at least 98   69.89
``FIGURE gather_latency_cycles``           latency   at most 9     6
``FIGURE reduce_latency_cycles``           latency   at most 12    12
=========================================  ========  ============  ========

The all-gather throughput goal is missed and open (section 4.5). The reduce
latency meets its bound with no margin.

The testbench showed two gaps in the latency bounds as first written, and the
*ccr interface specification*, section 8, now states both as conditions. A port
drains into one bank at most every other cycle, so the bounds hold only when a
link sends a chunk's flits no faster than one every other cycle. A 16-flit
shard sent back to back gives 18 cycles for its last row. Two ranks' first
flits for one reduce chunk at one edge are contention, because one of them
waits for the other's ``last``, and the final can then take up to 14 cycles.

Known weaknesses
----------------

The following weaknesses are known in the design as built and are open.

1. Each SRAM's pull pick is round-robin over the ports that request, and a
   port requests only now and then. A probe with another slot-choice timing saw
   one port wait about 110 cycles for a row. No test covers this case.
2. The parity checks of the lane tag and of the bank pipeline registers cannot
   be reached from the pins, so they are untested.
3. The clock-gate wrapper instantiates the RVT cell while LVT is the base
   threshold (section 6.1).
4. The scan chains end on existing ungated flops near the south edge instead
   of dedicated registers beside the pins (section 6.1).
5. The flow's constraints hold ``scan_en`` at 0, so hold in ``shift`` is not
   repaired by the flow yet (section 6.3).
