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
rows form 16 chunk slots of 16 rows. A reduce row holds two FP32 partials and a
result row holds two BF16 values in its low half. A shard row holds two flits,
so a shard uses at most 8 rows of its slot. Completion bitmaps and all other
slot state are kept in flip-flops.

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
east side each bank has two crossbar lanes of 64 data bits, lane *k* fed by
SRAM *k*. Each egress port sends one slot at a time, takes the next in an
order common to all ports while it drains, and takes its rows from the lanes
of that slot's bank.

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

The source rank writes its shard once into a free slot, two flits to a row.
Flit 2\ *k* goes to the low half of row *k* and flit 2\ *k* + 1 to its high
half, each written alone under the SRAM's bit mask, so a 16-flit shard takes 8
rows and a shard row is never read to be written. Every other rank in the
group's mask is a target. The half row that a bank writes in a cycle is loaded
into the lane of its SRAM in the same cycle (write-through), named as the low
or the high half, and every port that waits for that row takes it there. Ports
that miss it pull the row later. Each bank reads a pulled row once and
broadcasts it to every port that pulls it in that cycle. A row is readable
half by half, each half from the edge after its own write, so a port never
waits for the second flit of a row to send the first.

The egress ports take the slots that want them in one order common to all
ports, the order in which the slots became ready (section 3.6). The slot's map
records the ports not yet served, and the slot is freed when the map is empty
and the shard has ended. A shard with no targets is freed at its ``last``.

Slot state
----------

Each slot keeps the fields in the following table in flip-flops. The slot table
is written at the grant edge, except for the written count, which follows the
SRAM writes.

===================  ======  ===========================================================
Field                Bits    Meaning
===================  ======  ===========================================================
busy                 1       the slot is claimed
gather               1       all-gather slot
group, chunk         4, 5    tag of the claim
rank                 3       shard source, or result destination (``chunk div 4``)
owned                1       a contributing rank owns the slot
fresh                1       the owner is the first contributor and writes without a read
complete             1       result phase, set by the claim that completes the map
map                  8       ranks arrived (reduce), or targets not yet served (all-gather)
order, order count   24, 4   acceptance order, three bits per position
written              5       flits written (shard) or result rows written, readable by egress
closed, last_row     1, 4    the chunk's length is known, as the index of its last flit
untaken              8       ports that want the slot and have not taken it
stamp                10      the edge at which the slot became ready, modulo 1,024
===================  ======  ===========================================================

A slot becomes ready to serve one edge after the grant that claims it (a
shard, whose first flit is written at that edge) or that completes its map (a
reduce slot). That edge loads ``untaken`` with the targets (the mask less the
source) or with the destination alone, and ``stamp`` with its own count.
The closed flag and ``last_row`` are set by the grant of the flit with
``last``, or by the close marker of a chunk ended by an error (section 3.8).
Each bank also keeps the order in which its slots became ready, as one bit for
each pair of slots (120 bits), set when the younger of the two becomes ready.

Units and pipeline
==================

Units
-----

The units are listed west to east in the following table. Each module is one
file, and memories and clock gates sit behind the wrappers named here.

===================  ===============  ================================================================
Unit                 Count            Function
===================  ===============  ================================================================
``ccr_ingress``      8                input register, decode, 8-entry buffer, write register, credits
``ccr_group_table``  1                16 entries, 8 read ports, one shared write port, 2-stage check
``ccr_bank``         ``NUM_BANKS``    request registers, slot table, forwarding, write-back, lanes
``ccr_admit``        1 per bank       window compare, masks, round-robin, pointer and window update
``ccr_reduce_lane``  2 per bank       BF16 plus FP32 add in three stages, BF16 rounding of finals
``ccr_sram``         2 per bank       wrapper of ``fakeregfile_128x64``, two write-mask nets
``ccr_egress``       8                offers, slot choice, receive windows, pulls, credits, output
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
4     grant register, announcement, slot table write    same
5     SRAM write, lane register (write-through)         SRAM read
6     output register                                   operand register, magnitude compare
7     downstream samples (6 cycles)                     order, align and add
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

Bank admission is single-cycle by architecture and sets the clock. In the
cycle that ends at a grant edge the admission masks the requests, picks one
unmasked port round-robin, and at the grant edge loads the grant register, the
pointer, the window and the slot table. No timing exception covers this path.
Its worst slack is reported per bank, and the instance is named ``u_admit`` in
every bank.

Slot eligibility is computed into the request register from registered slot
state. A first flit is eligible when its slot is free, or for a reduce join
under the conditions of section 2.2. Other flits are always eligible. A
request is masked when any of the following holds:

1. the register is empty or not eligible,
2. it is a reduce row equal to a reduce row granted at either of the two
   edges before the grant edge (the window),
3. it is a first flit for the slot of a first flit granted at the edge before
   the grant edge, because the registered eligibility has not yet seen that
   claim or join,
4. it is a shard flit whose SRAM takes a reduce write-back at the edge after
   the grant edge, which is the write-back of a reduce row granted four edges
   earlier.

The window holds reduce rows only. A shard flit is written without a read and
never waits for the window, and a close marker is masked by the first rule
alone. The window ages at every edge, with an empty place for an edge that
grants no reduce row. The pick starts at the port after the last one granted.

Every mask but the eligibility is prepared at the edge that starts the
admission cycle, from the flit that each request register holds from that edge
on (the flit that it keeps or the flit that it loads), so that the cycle
itself only selects and arbitrates. A register that is empty before that edge
is prepared from the flit at its port's buffer head, whether or not that flit
loads, because a register that stays empty is never granted and its prepared
values are never used. Slot eligibility is chosen the same way, so neither
waits for the head's valid bit and bank compare.

Two conditions are formed in the cycle before that edge. A port's own hold is
set for a reduce row equal to the reduce row granted at the edge before (the
window's older row), and for a shard flit whose SRAM has a reduce row entering
the add stage at that edge (mask 4). A pair hold is set for two ports that
both hold reduce flits of the same row, or both hold first flits for the same
slot. It holds either port when the other is granted at that edge (the
window's newer row and mask 3).

The newer row of the window and the slot of a first flit just granted need no
register of their own. A granted request register keeps its flit until its
port refills it, at the earliest one edge after the grant edge, and is never
loaded at its own grant edge. In the cycle before the grant edge the granted
flit is therefore in its register together with every other port's next flit,
and the pair hold compares them.

Masks 2 to 4 are judged at the end of that cycle, once its grant is known,
and registered per port, so that the admission cycle only adds the
eligibility. The registers of the admission are given in the following table.

=================  ====  =====================================================================
Register           Bits  Loaded at the edge that starts the admission cycle
=================  ====  =====================================================================
``unheld``         8     per port, 1 when the port is full after the edge, its own hold is
                         clear, and it is neither granted at the edge nor in a pair hold with
                         the port granted there
``window_row``     8     the row granted at this edge, for the next own hold
``window_valid``   1     the grant at this edge was a reduce row
``ahead``          28    for each pair of ports *j* < *p*, 1 when *j* comes first in the order
=================  ====  =====================================================================

In the admission cycle port *p* is ready when its registered eligibility and
``unheld`` are both set.

The pointer is kept as an order between every pair of ports. Port *p* is
granted when it is ready and no ready port comes before it. After a grant to
port *g*, a port *j* comes before a port *p* > *j* unless *j* ≤ *g* < *p*, and an
edge without a grant keeps the order. Reset puts the lower port first. This is
the order that starts at the port after the last one granted.

These registers give exactly the masks and the order defined above, so the
cycle behaviour of the admission does not depend on them. The admission holds
45 flip-flops and makes 56 compares of 4 bits and 8 compares of 8 bits per
cycle.

The grant register's clock gate opens in every cycle in which a request
register is full, because a gate's enable must come from registers through a
few gates and the grant is late in its cycle. An edge that grants nothing then
loads a cleared grant register, which is not valid. A request register's gate
likewise opens in every cycle in which the register is empty, rather than only
when it loads, because the buffer head that decides the load arrives late
across SRAM column 0. An empty register that does not load then holds the
buffer head's contents, and it is never granted.

A port's request register is refilled one edge after the grant empties it,
because the port sees the register's registered full flag. A port is therefore
granted at most every other cycle.

Forwarding
----------

A reduce row granted at edge *g* is read at *g* + 1 and written back at
*g* + 5. The operand of a later grant of the same row at *g* + *k* comes from
the sources in the following table. A read of the row at its write-back edge
is never used, so the SRAM needs to meet only the requirement of the *ccr
integration notes*, section 9, on a read and a write at one edge.

==========  ==============================================================
*k*         Operand source
==========  ==============================================================
1, 2        none, so the request is held by the window
3           the rounded value being written back at that edge
4           a register holding the last write-back
5 or more   the SRAM, since the write-back landed at least one edge earlier
==========  ==============================================================

The source is chosen in the cycle after the later grant edge, when the grant
register's row is compared with the row in the add stage (*k* = 3) and the row
in the round stage (*k* = 4), and the choice travels with the read to the
operand register. Shard rows are never forwarded, because they are written
without a read.

SRAM ports
----------

Row *r* of a slot, for *r* from 0 to 15, lies in SRAM *r* mod 2 at address
{slot, *r* div 2}, so consecutive rows of a chunk alternate macros. Reduce and
result row *i* holds flit *i*. Shard row *k* holds flits 2\ *k* and
2\ *k* + 1, so a shard's flits change macro every two flits. The 64-bit bit
mask of each macro is driven by two nets from ``ccr_sram``, one for bits 31:0
(the low half) and one for bits 63:32 (the high half). The writes are given in
the following table.

==================  =========  ==================  ==================================================
Write               Edge       Halves              Data
==================  =========  ==================  ==================================================
shard flit *i*      grant + 1  low for even *i*,   the flit in both halves
                               high for odd *i*
reduce write-back   grant + 5  both                two FP32 partials
result write-back   grant + 5  both                the two BF16 results in the low half, zero above
==================  =========  ==================  ==================================================

A shard flit with index *i* lies in SRAM (*i* div 2) mod 2, which is bit 1 of
the index, and a reduce row in the SRAM given by bit 0. Mask 4 of the admission
uses the SRAM of the held flit, so a shard write and a reduce write-back never
meet on one SRAM. A shard write is never preceded by a read, so shard flits
stay out of the read-modify-write window. A reduce read has the read port
first, and pull reads take the cycles that it leaves. A half is readable from
the edge after its write. A pull read at the edge that writes the other half
of its row sends the half that the write leaves unchanged, which the SRAM
returns by the requirement of the *ccr integration notes*, section 9.

Egress side of the bank
-----------------------

The egress ports take the slots that want them in the order in which the slots
became ready (section 2.4). At most one slot of a bank becomes ready at an
edge, because a bank grants one flit per cycle, so within a bank the order is
the order of the bank's pair bits. Across banks it is the order of the stamps,
compared modulo 1,024. Stamp *a* is older than stamp *b* when
(*b* − *a*) mod 1,024 lies between 1 and 511. Slots in different banks with
equal stamps are ordered by bank, lower first, and so are two stamps 512
apart. The order is exact while the slots that a port chooses between became
ready within 511 cycles of each other, and beyond that a younger slot may come
first. That costs throughput only. Any order of ready slots is free of
deadlock, because a ready slot receives its remaining rows from one link, in
the chunk that the link has started, whatever the egress ports do. An order of
claims is not, because a reduce slot claimed first can wait for flits that sit
behind a slot that only the egress can free.

A bank announces each slot in the cycle after the grant edge that claims it (a
shard) or completes its map (a result), and the slot is ready at the edge that
ends that cycle. The announcement carries the fields in the following table.
Its fields leave the bank from registers, because the announcement crosses
SRAM column 1 to every egress port. They are loaded at the grant edge from the
granted request and from values formed for each port ahead of the grant (its
slot's map for ``valid``, and the untaken counts). The result equals the slot
table as written at that edge, since the edge changes the granted slot only
through the grant and the other slots' ``untaken`` bits only through the
announcement and takes of that cycle. Assertions in the bank compare the two
in every testbench run. The fields other than ``valid`` are significant only
while it is set. The edge that ends the cycle loads the slot's ``untaken``,
``stamp`` and pair bits from the announcement. For a shard the announcement
comes in the cycle before the first write, so a port that takes the slot at
once receives the first flit by write-through.

Every bank's stamp counter leaves reset at the same edge and counts every
cycle, so all of them hold the same value. Each egress port keeps a counter of
its own that does the same, and it stamps an announcement from its own
counter rather than from the bank's ``stamp`` field. An assertion in the port
compares the two in every cycle.

===================  =======  ======================================================================
Field                Bits     Meaning
===================  =======  ======================================================================
valid                1        a slot is announced
slot                 4        the slot
gather               1        shard slot, else result slot
stamp                10       the edge that ends the cycle, modulo 1,024
group, rank, chunk   4, 3, 5  sideband fields of the slot
want                 8        the targets of the shard, or the destination of the result
older                8        per port, at least one other slot of this bank is ready and wants the port untaken
older_two            8        per port, at least two such slots
===================  =======  ======================================================================

A slot is older than the one announced, for port *q*, when it is another slot
of the bank that is busy and ready with ``untaken`` bit *q* set, leaving out a
slot whose take by *q* reaches the bank in the same cycle. Every other ready
slot of the bank is older than the one announced. The bank forms both counts
from its registers alone, and the port chooses between them: it reads
``older_two`` in the cycle in which its take of a slot of that bank reaches
the bank, since the slot that it takes is one of those counted, and ``older``
otherwise. That equals the rule above because a port takes only a slot that
it has not taken, and never the slot announced in the same cycle. The slot
model checks that as an invariant, and two assertions in the bank check it
on every take in every testbench run. The take thus makes no round trip from
the port through the bank and back within one cycle. Run place-3 missed setup
by 491.3 ps on that round trip.

Every port keeps one offer for each bank, held beside the port. An offer is a
slot of that bank that wants the port and that the port has not taken, and no
older such slot exists. An offer can also be empty (no such slot), or unknown
while a search for the port runs in that bank, and an unknown offer can hold a
candidate. The changes at each edge are given in the following table, in
order of precedence, for port *q* and bank *b*. "Announced" means a slot of
bank *b* that wants *q*, announced in the cycle that the edge ends.

=========================================  ===============================================================
Event in the cycle                         Offer at the edge
=========================================  ===============================================================
*q* takes a slot of bank *b*               unknown, with the announced slot as its candidate unless *q*
                                           took that slot
a search result of bank *b* for *q*        the slot found, else the offer it already holds, else the
                                           candidate, else the slot announced, else empty
a slot is announced, the offer is empty    that slot
a slot is announced with ``older`` clear,  that slot, and the search goes on
the offer is unknown
a slot is announced with ``older`` set,    unknown, with that slot as its candidate
the offer is unknown without a candidate
=========================================  ===============================================================

In every other case the offer keeps its value. A slot announced while the offer
holds a slot is younger than that slot, and a search will find it later.

Every take starts a search. The take is a register loaded with the port's
window, the bank sees it in the following cycle, and the edge that ends that
cycle clears the port's bit of ``untaken`` and marks the port for a search. Each bank has one search unit, which serves the
marked ports round-robin, one port per cycle. From the pair bits it finds the
oldest slot of the bank that is busy, ready and has the port's ``untaken`` bit,
leaving out the slot announced in the same cycle and a slot whose take by that
port reaches the bank in the same cycle, so a search never returns a slot that
its port has taken. It returns the slot with its kind, stamp and sideband
fields, or none, on a result bus registered in the bank, with the port number,
and the port's offer loads it one edge later.
An offer is therefore unknown for at least three cycles after the edge at which
its port takes a slot in that bank. A slot that becomes ready after the cycle of a search is
younger than any slot that the search can find, which is why the candidate and
the announcement of the result cycle are used only when the search finds none.
A take that reaches the bank while the port is still marked leaves it marked,
and the port takes the later result as well. A result that reaches the port in
the cycle after it took a slot of that bank is ignored, because the search may
have run before the bank saw the take. The take marks the port again, so a
later result follows.

Each edge, lane *k* loads one of the following, in order of priority: the
result row written to SRAM *k* at that edge, the shard half written to SRAM *k*
at that edge, the answer to a pull of SRAM *k* (a row, a trailer or an end
answer), or nothing. A pull is not picked when a result row will be written to
its SRAM at the edge of its answer. A pull answer that meets a shard
write-through is dropped, and the pull counts as refused. The lane carries the
fields in the following table. The port rebuilds the sideband from them and
from the group, rank and chunk that came with the slot's announcement or
search result.

=====================  =======  ================================================================
Lane field             Bits     Meaning
=====================  =======  ================================================================
valid                  1        the lane carries a row or an answer
slot                   4        slot of the bank
row                    5        shard row 0 to 7, result row 0 to 15, 16 for the trailer
op                     2        shard row, result row, trailer, or end answer
low, high              1, 1     the halves that carry flits, or for an end answer the first
                                flit that does not exist
last                   1        the higher half carried is the chunk's last flit
parity                 1        even parity over the fields above
data                   64       the row, or the trailer word in bits 31:0
=====================  =======  ================================================================

A half of a lane row that is not marked carries no flit, and no check covers
it. No half is sent before it is written.

Each port keeps its own copy of every bank's lane tag register (the fields
above but the data), loaded at every edge from the tag that the bank's
register loads and reset with it, so the two are equal in every cycle after
reset. The port's window and send logic reads its copy, and only the lane
data crosses SRAM column 1 in the cycle that uses it. In run pass-4 the
tag took about 180 ps from the bank's register to the first egress gate,
ahead of some 20 gate levels. The copies add 16 flops per lane and port
(1,024 in all). An assertion in the port compares its copy with the bank's
lane tag in every cycle.

A port names a pull by slot and flit index, 0 to 15 or 16 for the trailer of a
result. The bank maps it to the row that holds the flit, row *f* of a result
slot and row *f* div 2 of a shard slot. A pull takes three edges from the
port's pull register to the lane. At the first edge the bank registers the
pulls addressed to it, each with a verdict formed in the cycle before that edge
from the slot table of that cycle, which holds every write up to the edge that
starts the cycle. The verdicts are given in the following table.

===========  ===============================================================================
Verdict      Condition, for a pull of flit *f*
===========  ===============================================================================
readable     flit *f* is written. The answer carries every half of the row written so far, and
             ``last`` when the higher of them is the chunk's last flit.
end          the chunk is closed, every flit is written and *f* lies beyond the last flit.
             The answer names the first flit that does not exist, so the port learns the
             exact end whatever flit beyond it was pulled.
trailer      *f* is 16, and the result slot is closed with every row written
none         otherwise, and the pull is not answered
===========  ===============================================================================

The SRAM is read at the second edge and the lane loads at the third. A verdict
one cycle old is safe, because the written count only grows while a slot is
busy and busy is checked again at the pick. A flit written at the edge that
registers the pull, or at the edge of the read, is missed by the verdict, and
the port takes it by write-through or pulls it again.

Each SRAM answers one pull per cycle. Its pick takes the pulls of its rows with
a verdict other than none, and leaves out a pull of the row that the SRAM
answered in the cycle before or that is on its lane, because that answer
serves it. In a cycle in which a reduce read takes the read port only trailer
and end answers, which need no read, can be picked. Every port that pulls the
same row in the cycle of the pick is served by the one answer. The pick is
round-robin in two classes, each with its own pointer. A port whose pull was
refused is waiting, and waiting ports go before all others. A pull is refused
when it is not picked and not served by the answer picked, or when its answer
is dropped for a shard write-through. A port stops waiting when an answer that
serves it reaches the lane, and only that moves the pointer of its class past
it.

A port repeats a refused pull in every other cycle from the cycle in which its
answer was due (section 3.7) until the row arrives, so its pull reaches the
pick again four cycles after the refusal and then in every other cycle. The
waiting mark belongs to the port and not to the row, so an answer to another of
its rows of that SRAM also ends it, and the next refusal sets it again. The
waiting pointer seen by a pick was set by the last waiting-class answer
delivered from a pick at least two cycles earlier. A cycle is free when no
reduce read takes the read port at the edge that ends it and no result row or
shard flit is written to the SRAM at the edge after. While the port is waiting
and every cycle that its repeats reach is free, the pointer seen by each repeat
was set at the port's previous repeat, and it passes every other waiting port
at most once before it reaches the port. The pointer set by a pick in a cycle
between two repeats is seen by a later repeat only when the repeat after that
pick met a cycle that is not free, and it can then lie past the port. The waits
that follow from these rules are derived in section 10.3.

Egress port
-----------

An egress port holds two slots, the one it is sending and the next, each with
a receive window of four rows from its expected row on (rows 0 to 3 for the
next slot). Entry *i* of a window holds the window's row that is *i* modulo 4,
so lane *k* fills only the entries of its own row parity. An entry keeps each
half with a valid bit, and the port holds a flit when the valid bit of its
half is set. A valid lane of the slot's bank that carries the slot and a row
inside the window fills the halves that it carries, whether or not the port
holds a credit. The data of lane *k* is selected once per port, from the bank
of the current window when its lane *k* carries a row of that window, else
from the bank of the next window. A row of the next window that meets a row of
the current window on the same lane is therefore dropped and pulled again. A
lane row marked ``last``, or an end answer, gives the chunk's end.

The port sends the flit at its expected flit index, which is the low or high
half of row *f* div 2 for a shard and the low half of row *f* for a result. It
takes the flit from the lane in the cycle in which the lane carries it, or from
the window, and sends it when it holds a credit. The flit carries ``last`` when
the chunk's end is known and this is its last flit. A shard port ends the slot in the cycle in which it sends the flit with
``last``. A result port goes on from that flit to the trailer in row 16, sends
it and ends the slot in that cycle. When the end becomes known only after the
last flit was sent, from an end answer, the port sends nothing in one cycle and
then ends the data rows. A shard has no flit 16, so a shard port whose expected
flit is 16 ends the slot without a pull. At the end of a slot the port sends a
done to the bank, and the next slot becomes the current one, so the next
slot's first flit can be sent in the following cycle.

A port with an empty window takes the oldest slot that it knows. These are its
valid offers that do not name the slot of one of its own windows, and the
slots announced in this cycle that want it with ``older`` clear. The port
takes the first of them in bank order and replaces it by each later one that
is older. It sends a take to that bank at the edge at which it loads the
window. The take and the done are registers, at most one of each per cycle. A
slot of a bank whose offer is unknown is not yet known to the port, so the
common order holds among the slots that a port knows.

A port pulls at most one flit per cycle, naming the lowest flit of the current
window that it needs and neither holds nor has pulled in the last three
cycles, or else the lowest such flit of the next window. A flit is needed when
it lies at or after the expected flit and not beyond a known end. A result's
trailer is needed once the end of its data rows is known. A pull not answered
when due, four cycles after it was chosen, counts as refused while its row is
still inside the window, and the row then waits until a lane row fills its
entry. A pull of a waiting row counts as pulled in the last cycle only, so the
port repeats a waiting row every other cycle and pulls two waiting rows of a
window in turn. A repeat in every cycle would reach the pick once more after
the answer has left the lane, three cycles after the answered pull, and read
the row a second time. When the current window is a shard that holds, or
takes from the lane, every flit that it still needs of its expected row, and
the port holds two credits, or one while a credit pulse returns in that
cycle, it may also pull the row four beyond, which will take that entry. The
expected row then leaves in that cycle and the next, so its entry is free
before the answer arrives. With ``EG_CREDITS`` equal to the credit loop of
section 4.2, a port that sends in every cycle holds one credit and receives
one, so the look-ahead keeps pace with the returning credits. Pulls reserve
no credits, and a port without credits fills both windows and then has
nothing left to pull.

A shard row carries two flits and is sent in two cycles at full rate. The row
four beyond is pulled while the expected row is sent and is due eight cycles
later, and a pulled row is on the lane four cycles after the pull is chosen.
So one refused pull of each row is repeated in time, and a second refusal of
the same row costs empty cycles. A result row carries one flit, so results
that are pulled rather than written through leave no slack for a refused
pull. The credit count starts at ``EG_CREDITS`` at the edge at which the
port's local reset ends.

The port keeps the control state of its two windows by role, front and next.
This state is the slot and its bank select, the held halves, the waiting
rows and the window named by each pull on its way. When the windows swap it
moves to the other role. The window data is not moved. Each half stays in
the set of entry registers that its lane filled, and ``front_set`` names the
set of the front window. No select by a window pointer then lies ahead of the
send decision, the window update and the take. In run place-6 the worst
paths ran from the former pointer register through about 21 levels to the
offers (-38.1 ps).

Two registers repeat state that the port also holds elsewhere, so that the
lane compares need no adder and the clock-gate enables see a small load. They
are given in the following table. An assertion in the port compares each with
the value that it repeats in every cycle after reset. The copy of
``front_set`` toggles from its own output and carries the keep attribute, so
synthesis keeps it apart from ``front_set``.

==================  ======  ===============================================  ==============================
Register            Bits    Equal to                                         Used by
==================  ======  ===============================================  ==============================
``front_rows``      4 x 5   expected row of the front window plus 0 to 3     lane compares, head lane
``fill_front_set``  1       ``front_set``                                    fill selects of the clock gates
==================  ======  ===============================================  ==============================

Chunk end by error
------------------

When a flit breaks its link's open chunk, decode writes a close marker into the
buffer in its place. The marker's index is the number of flits accepted in the
chunk, so the marker after a 16-flit chunk (at a seventeenth flit) carries
index 0. Its sideband is rebuilt from the open chunk (op, group, rank and
chunk) with ``last`` at 0 and fresh parity. Its data, that of the flit it
replaces, is not used, because the marker is never written to the SRAM. At the bank it releases the owner and closes the
slot with last row equal to the index less one, which wraps to 15 for the
seventeenth-flit case.

Every release of a reduce slot writes the closed flag and ``last_row``, and
every join clears the closed flag, so a result's length is that of the final
contribution, also when an earlier contribution ended early. A slot is freed
only after its destination's done, which follows the final owner's release.

Group-table writes
------------------

The links share one write port of the group table, whose check is split over
two pipeline stages so that no path runs from an ingress input register
through the whole check into the entry registers. The outcomes seen at the
ports are given in the *ccr interface specification*, section 5.

Each link decodes a table write into a write register of its own (valid,
group and the four stored fields). The link has a write pending while that
register is loaded, and it clears the register at the edge at which the port
applies or drops the write. The port takes one write at a time. In a cycle in
which neither check stage holds a write, a round-robin arbiter picks one of
the links with a write pending, starting from the link after the last one
taken, and the first stage register loads that link's write. The stages are
given in the following table, for a write taken at edge *a*.

=====================  =========================  =============================================================
Cycle after edge       Stage                      Work and inputs
=====================  =========================  =============================================================
*a* − 1                arbiter                    round-robin over the write registers, 8:1 select
*a*                    first check                slot range of the write, range fault, overlap with the
                                                  registered slot map, entry *g* selected and compared (repeat)
*a* + 1                second check               group *g* in use, apply or drop, link's write register cleared
=====================  =========================  =============================================================

The first check reads the entries directly and a slot map registered from
them at every edge (for each slot, whether a valid entry holds it and which
one). Only one write is in the check at a time, so the entries do not change
between the two stages, and the slot map, one edge behind the entries, already
shows the previous write because the arbiter picks only after that write has
left the second stage. The register between the stages also carries the
current value of entry *g*, whether that entry is valid, the repeat result and
the range faults.

The second check decides on the in-use state of group *g*. It ORs a
registered in-use vector with the data flits in the input registers of the
links that have no write pending, in the same cycle. The vector is loaded at every edge with the OR of the
following, each a register or a few gates from registers:

1. per link, the group of a data flit (op 0 or 1) in the input register,
   while the link has no write pending,
2. per link, the open chunk's group,
3. per link, the groups of buffer entries with op 0 or 1, decoded ones always
   and waiting ones while the link has no write pending,
4. per link, the group of the head moved to a request register at the last
   edge,
5. per bank, the groups in the request registers and the groups of claimed
   slots, both registered in the bank.

Items 1 and 3 leave out flits on a link with a write pending, because those
flits come after the write and are decoded only after it. Every way in which a
group comes into use starts with a data flit in an input register or waiting
in a buffer, so whatever is in use in the second check's cycle was already in
the vector's sources one cycle earlier or is in an input register now. A
first flit decoded in the second check's cycle reads the old entry and is
counted, and one decoded in the next cycle reads the new entry. The vector
counts a freed slot for one cycle longer than its sources do, which only
delays an accepted rewrite.

Each entry's clock gate opens when the second stage holds a write to that
entry (or while the unit's local reset is asserted). The entry then loads the
write if it is applied and its current value, taken from the stage register,
if not, so the apply decision drives data and no gate enable. The error flag
of the table loads at the same edge.

A link with a write pending, or with flits that wait for decode, writes every
flit that passes parity into its buffer undecoded, with a waiting flag set in
the entry. A decode pointer runs between the head and the write pointer and
marks the oldest waiting entry. In every cycle in which the link has no write
pending and some entry waits, decode takes its flit from the entry at the
decode pointer instead of the input register, and the input register's flit,
if any, is written into the buffer undecoded. The decode input is a copy
register that is loaded at every edge with the entry that the decode pointer
will address, or with the flit entering that entry at the same edge, and the
choice between it and the input register comes from a flop, so the entry
select stays out of the decode path. Waiting flits are therefore decoded in
order at one per cycle, faster than the port drains the link, so the link
returns to decode at entry soon after the write has left the check.

Each buffer entry is kept in two parts with a clock gate each, because a
flit entering the buffer and a waiting flit being decoded write different
entries in one cycle. The flit part (sideband and data as sampled) is written
from the input register. The decoded part (bank, slot, row, flags, mask,
derived parity and the sideband as sent to the bank, which a close marker
rebuilds) is written from decode, at the write pointer for a flit decoded at
entry and at the decode pointer for a waiting one. A close marker keeps the
data of the flit that it replaces, which the bank never uses. A waiting flit
that decode drops, or that is a table write, is marked void. It stays in its
entry until it reaches the head, where it leaves in one cycle without going
to a bank and returns its credit, because an entry cannot leave the middle
of the buffer. The head moves to its bank only when it is decoded and not
void.

Each flit part's clock gate opens when the input register holds a flit and
the write pointer addresses the entry, and each decoded part's gate opens
for the same case while the link decodes at entry, or when the decode
pointer addresses the entry while the link decodes a waiting flit (and every
gate in reset). These enables are a few gates from registers. An entry that a
gate opens for a flit that is then not kept lies beyond the write pointer and
is never read.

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

Flits that wait for decode behind a table write keep their entries and
credits, so the depth also holds a link's flits while its write is in the
port. A write that finds the port free is applied four edges after it was
sampled, and the first flit behind it reaches its request register three
cycles later than it would without the write. A link whose write waits for
the writes of the seven other links, 21 cycles, stops on its credits and
loses no flit. After reset the buffer is
empty and the link returns its ``IG_DEPTH`` credits one a cycle, from the
first edge after its local reset ends.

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
write-back, so a dependent grant one or two edges after its row's grant finds
no value to forward. Forwarding at three and four edges (section 3.4) covers
the write-back edge itself, whose read is not used, and the edge after it. The window therefore holds the reduce rows granted at the last
two edges, and it advances at every edge, with an empty place for an edge
without a reduce grant. Without forwarding it would hold four edges, and a
one-flit final contribution one cycle behind its predecessor would wait four
cycles and take 14, beyond the bound of 12.

Only the older row of the window is kept in a row register. The newer row is
still in the request register that was granted (section 3.3).

The admission also spaces the contributions to one reduce chunk, which bounds
the latency of the final contribution. A flit sampled at edge *s* is granted at
*s* + 3 without delay, and a final row granted at edge *g* is sampled by the
partner at *g* + 7, so the final meets the bound of 12 cycles with at most two
edges of delay. A first flit that joins is granted no earlier than two edges
after the grant of the previous owner's last flit, at edge *L*, because its
eligibility is loaded at the edge after that release. A row is granted no
earlier than three edges after its previous grant, so for one-flit chunks the
join waits until *L* + 3. Longer chunks lose nothing more to the window, since
their rows are then at least four edges apart. The final's later flits, sent
one every other cycle, keep the delay of its first flit.

The reduce bound therefore holds when the contribution accepted before the
final was itself granted without delay, and the final's first flit is sampled
no earlier than that contribution's last flit (one edge later for one-flit
chunks). A contribution meets no delay from the one before it when its first
flit is sampled at least two edges after that contribution's last flit (three
for one-flit chunks). Closer contributions are contention, and their delays
add up along the chunk. The latency of the final row in some cases is given in
the following table, counted from the edges of the RTL as grant edge plus 7,
with no other traffic in the bank.

=============================================  =======  ======================  ==========
Case                                           Flits    Sampling edges          Cycles
=============================================  =======  ======================  ==========
first flit two edges after the previous last   2        1, 3 / 5, 7 / 9, 11     10
final's first flit with the previous last      2        1, 3 / 3, 5             12
final one edge after a one-flit contribution   1        1 / 2                   12
final's first flit before the previous last    2        1, 3 / 2, 4             13
first flits at one edge                        *n* ≥ 2  1, 3, ... / 1, 3, ...   2\ *n* + 10
first flits at one edge                        1        1 / 1                   13
four one-flit contributions                    1        1 / 3 / 5 / 7           13 or 15
=============================================  =======  ======================  ==========

The last case depends on the round-robin order of the two contributions that
become eligible at one edge.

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
all-gather, high half written after the    9       9      0       derived
low half, pulled at its write edge
reduce final, pulled at the write edge     13      12     −1      derived
=========================================  ======  =====  ======  ===========

The latency run prints 6 cycles for all-gather and 12 for reduce as the worst
values seen (``signoff run signoff/ccr.toml --only lock,design,bench``). A port
without contention takes a shard slot in the cycle of its readiness event,
before the edge that writes its first flit, so it takes every flit at
write-through. A row is pulled only when the port was busy with other slots,
and a pulled result row then takes 13 cycles. Each half of a shard row is
readable from the edge after its own write, so a pulled flit never waits for
the other flit of its row, and the admission never holds a shard flit in the
window. No stage can be added on the reduce path, and at most one on the
all-gather write-through path.

Throughput
----------

With chunks spread evenly each bank has two ports' requests. Each port is
granted at most every other cycle, so two ports keep a bank busy and the eight
ports give at most four contributions per cycle. The target is 98% of
min(``NUM_BANKS``, 4) contributions per cycle, which with four banks is every
bank busy at half the port rate. There is no spare rate, so the workload must
keep two ports on every bank.

In all-gather the eight egress links need eight flits per cycle, and with seven
targets per shard the ingress needs 8/7 flits per cycle. Each bank reads at
most two rows per cycle, one per SRAM, and a shard row carries two flits, so
the four banks can read 16 flits per cycle for ports that share no read, twice
the demand. A port that sends a shard at full rate pulls one row every other
cycle, and eight such ports need four reads per cycle of the eight available.
Ports that take slots in the common order of section 3.6 reach the same rows at
about the same time, so that one read often serves several of them, and
write-through serves the ports that keep pace with the source.

The figures measured by the workload run of ``make bench-local`` on the RTL of
commit e5d31ba are given in the following table. The loss split below was
measured on commit dce796c, before the repeat of refused pulls per row.

===================  ========  ====  ======
Figure               Measured  Goal  Status
===================  ========  ====  ======
``reduce_bank_pct``  100       98    met
``gather_link_pct``  98.37     98    met
===================  ========  ====  ======

The gather run of section 10.3 measures ``gather_link_pct`` with the partner
of the credit loop of section 4.2. Its figures on the RTL of commit 1e76079,
from ``make bench-local`` and ``make bench-params`` on commit 38663a0, are
given in the following table. Eight credits cover a loop of eight edges, so
the run at the eighth edge, a loop of nine, stays below the goal.

==========  ==========  ===========  ========  ====  ======
Banks       Credits     Credit edge  Measured  Goal  Status
==========  ==========  ===========  ========  ====  ======
4           12          7            99.89     98    met
5           8           6            98.78     98    met
5           8           7            98.78     98    met
5           8           8            88.55     98    missed
==========  ==========  ===========  ========  ====  ======

The following table splits the egress link cycles of the run's all-gather
window by what each idle link waited for, before (commit 523bfd4, one flit per
row, 2,871 cycles) and after (1,966 cycles). The split comes from a probe of
the egress state outside the testbench's own checks.

=========================================================  ======  =====
Link cycles, share of the window                           Before  After
=========================================================  ======  =====
a flit sent                                                69.89   98.35
a row written but not yet pulled or answered (read ports)  27.43   1.64
no slot taken (slot choice)                                2.16    0
a row not yet written                                      0.52    0
no credit                                                  0       0
=========================================================  ======  =====

The remaining loss is links waiting for a pull that was refused and repeated
(1.61 points) or still on its way (0.03). In the window 458 pulls lost the pick
to another port's row on the same SRAM and 408 answers were dropped for a
shard write-through of the next collective. A refusal costs link cycles only
when the repeat comes too late for the row, because the window holds the
four-cycle margin of section 3.7.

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
gate's enable is ORed with the inverted local reset register of its unit
(section 6.2), so a synchronous reset reaches every gated flop, and its test
enable is ``scan_en``. The wrapper
instantiates the kit's RVT clock gate (``ICGx1_ASAP7_75t_R``), so the flow
loads the RVT library for that cell alone while LVT is the base.

The clock is distributed by one tree from the pin. Its sinks are the 416
clock gates, the 7,560 ungated registers and the 16 SRAM clock pins (``rclk``
and ``wclk`` of eight macros), and the 20,056 gated registers lie below the
gates (run closing-2's tree; the plan was derived for 284 gates and 18,899
registers). The tree builder first builds the gates' tree: a root buffer at the
centre of the gates' region, three trunk levels, and leaf buffers beside
groups of up to four gates. Each gate is placed at the centre of its
registers' region and drives them through a tree of two levels. The builder
builds the ungated registers' tree in the same way and would join the two at
the pin through delay buffers. The flow removes those delay buffers and
instead hangs the ungated registers' tree, as the eight subtrees below its
third trunk level, on nets of the gates' tree whose arrival brings the ungated
registers' mean onto the gated registers' mean. Every register therefore
shares the root and the trunk, and a path between the two kinds of register
gets back the on-chip variation of the clock path they share.

The builder's leaf wires differ in length, and some gated registers sit one
level deeper than the rest, so its groups still arrive over a wide band
(run pass-5: 364.9 to 442.8 ps at SS). A group is the set of registers below
one clock gate or one register leaf buffer. Every group whose mean arrival
lies more than 10 ps from the mean of all registers, at SS or FF, is re-hung
on the tree net within 30 um that brings its mean closest. The choice also
weighs a tenth of the clock path that the group stops sharing with its old
neighbours. A net that drives registers takes no group, a leaf below a
clock gate stays below that gate, and a net takes at most two new groups a
round. Two rounds of moves are made, and the second and a last measure
each take back the moves before them whose group came out further off. On
pass-5's tree database this took the spread from 77.9 to 52.0 ps at SS and
from 60.6 to 50.7 ps at FF. Further rounds widened it again, because the
loads they add delay the groups left in place.

Each SRAM clock pin has a leaf buffer of its own, because a clock pin of 25 fF
on a register leaf net would give about 108 ps of slew and 57 ps of skew, and
every SRAM input would then fail hold at FF by about 45 ps. The buffer is fed
from a nearby register leaf net, or a net into a register leaf buffer, that
puts the pin at least 8 ps inside the registers' spread at SS and FF, and
from a trunk net only where none does.

The trunk routes on M5 vertically and M6 horizontally with a non-default rule
of double spacing at the default width, because these layers allow only the
widths of their width tables. The rule holds on the main tree's trunk from
the clock pin only. The trunks below the clock gates take the default rule,
because with the rule on them global routing of pass-4's tree (80% of the
core) dropped it one net per ten extra passes and had not ended after an
hour. Leaf nets route on M2 to M4. In pass-3's routed
database M5 and M6 carry 91% of the trunk's wire and M2 to M4 carry 96% of
the leaf nets' wire. Estimates before routing therefore give clock wires the
resistance and capacitance of M5 and M6. On pass-3's final database this
puts the registers' mean arrival 13.8 ps above the extracted one at SS and
5.0 ps at FF, against 18.5 ps and 9.9 ps with M5 alone and 81.6 ps and
80.4 ps with the kit's average for clock wires (51 ohm/um).

The project's clock-tree check holds the targets in the following table at
SS and FF, on the final database with its extracted parasitics.

=====================================  ===========================================
Target                                 Value
=====================================  ===========================================
root                                   one buffer at the pin, branching at once
insertion delay, latest register       420 ps at SS, 280 ps at FF
spread of the registers' arrivals      70 ps at SS, 60 ps at FF
SRAM clock pins                        inside the registers' spread at each corner
clock gate to its registers' centre    at most 25 um
=====================================  ===========================================

Every branch has eight cells below the pin and its ``BUFx4`` driver (in run
closing-2's tree every register but 390 gated ones, which have nine): the root,
three trunk levels and the leaf buffer of a gate group, then either the gate
and the two levels under it or three levels of the ungated registers' tree. On
pass-3's placement (run cts-2, estimate) the pin takes at most 51 ps at SS
with the late derate, the root 49 ps, a trunk level 40 ps, a gate group's leaf
48 ps, the gate 36 ps and any level below it 44 ps. An ungated register's
branch then takes at most 400 ps and a gated one's 392 ps. The target adds 5%
for the spread of wire lengths, which gives 420 ps. At FF the cells take about
two thirds of their SS delay, which gives 280 ps.

A register path pays the clock twice: the spread between its launch and
capture registers, and the variation (5% late on one, 5% early on the other)
of the clock path that they do not share. At SS the tree may cost a path 10%
of the period besides the 30 ps of uncertainty. Registers in different halves
of the die share only the pin and the root, about 100 ps of 420 ps, so the
unshared 320 ps cost 32 ps and the spread may take 70 ps. At FF only hold
binds. A register that feeds the next one directly, as every scan link does,
holds with about 30 ps to spare before any skew, because ``SDFHx1`` takes
about 43 ps from clock to output at FF and its hold time and the hold
uncertainty take 5 ps and 8 ps. A spread of 60 ps keeps every register within
30 ps of the spread's middle. Between two registers on one leaf the skew and
the unshared variation are only a few picoseconds, so the scan chains are
re-ordered by leaf once the tree is built (section 6.4).

A gate within 25 um of its registers' centre lies inside the region that
one register leaf buffer of the tree builder serves (clusters of at most
50 um across), so the gate adds no wire that its registers' own tree would
not need.

Port budgets count from the mean clock arrival at the registers. The registers
behind ``mgmt_error`` and ``mgmt_idle`` are placed beside their pins on a
branch ahead of any clock gate. Measured from the clock pin instead, the
insertion delay and the clock-to-output time would leave about 60 ps of the
500 ps budget, and one gate level would use it all. Each scan chain ends on an
existing ungated flop near the south edge rather than on a register of its own
beside its pin.

Reset
-----

``rst_n`` is synchronous and active low, and it is registered before it
reaches any unit, because its 500 ps input budget leaves too little of the
cycle to reach every flop and clock-gate enable across the die. The top
samples it in one register beside the pin (``reset_pin_n``) with no logic in
front of it. That register drives the reset input of every unit instance and
the top's own south-edge registers. Each unit samples it once more in a
register of its own (``reset_local_n``), and every flop of the unit, its
sub-modules included, resets synchronously from that register. So every unit
enters and leaves reset at the same edge, two edges after the pin. The local
registers carry a keep attribute, so that synthesis does not merge the copies
of different units into one register with a fan-out across the die.

Every clock-gate enable is the OR of its functional enable and the inverted
``reset_local_n`` of its unit, so a synchronous reset reaches every gated
flop. The functional enable comes from registers through a few gates, because
a gate's clock arrives about one tree level ahead of its registers'.

While a unit is in reset its link outputs are low. Each ingress link loads its
count of credits owed with ``IG_DEPTH`` in reset and returns them one pulse a
cycle once its local reset ends, so no flit reaches a unit that is still in
reset. The egress links start from ``EG_CREDITS`` credits at the same edge.
``mgmt_idle`` is registered from ``reset_pin_n`` and the units' idle flags,
with no path from ``rst_n``, and stays low until the credits have been
returned. ``mgmt_error`` is cleared by the error unit's own local register.
The reset latency, the shortest pulse and the rules for the link partners are
given in the *ccr interface specification*, section 11. A reset must follow
scan shift before functional traffic.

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

Scan is mux-D full scan with 16 chains, balanced within one flop. The flow's
own odb script swaps flops for scan flops and stitches the chains, because
the flow's scan replacement fails on ASAP7. The chains run from ``scan_in``
to ``scan_out`` on the south edge. ``scan_out`` is tied low in the RTL. With
the 27,392 scan flops of run pass-5's RTL each chain holds 1,712, and a load
takes about 17.1 us at 100 MHz.

The chains are stitched at the end of global placement. Each ``scan_out``
pin takes the nearest ungated flop as its chain end, and no chain ends on a
flop whose D comes from an input port or that drives an output port. The
other flops are cut west to east into stripes of equal count, one for each
chain, and a chain climbs one half of its stripe and comes down the other.
A link longer than 10 um goes through a buffer beside its driving flop.
Every scan flop (``SDFHx1``) has only an inverted output, so a chain of odd
length inverts.

The stitch comes before the clock tree, so most links join flops on
different leaves of the tree. Such a link pays the skew between the two
leaves and the variation of the clock path that they do not share, so hold
repair after the tree has to delay many of them. Once the tree is built, and before any repair, the tree stage re-orders the chains
by clock leaf. The chain ends stay in place. The other flops are grouped by
the net on their clock pin, the groups are cut west to east by their centres
into stripes of each chain's own length, and a group on a cut is split by x.
A chain visits its groups up one half of its stripe and down the other, and
within a group the flops follow nearest first. A flop can therefore move to
another chain, but every chain keeps its length and so its polarity. The
tree stage then rewrites the chain records (``scan_chains.tsv`` and
``scan_order.tsv``), which the chain check and the shift simulation read.

The following table gives the chains before and after the re-order in run
cts-3, whose tree is the same as pass-4's. The last row counts the scan
inputs fed by hold buffers after the tree stage's repair, in pass-4 for the
stitched chains.

=====================================  ==========  ==========
Figure                                 Stitched    Re-ordered
=====================================  ==========  ==========
links between flops                    26,348      26,348
links across clock leaves              20,662      2,535
scan wire                              49.1 mm     81.4 mm
buffers on links over 10 um            191         1,191
scan inputs fed by hold buffers        9,441       977
=====================================  ==========  ==========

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

East-west wires cross a macro column only on M6 over the macro, because the
macros block M1 to M4 and M5 and M7 run north-south. In the gap of about
19.8 um between a macro's keep-outs and the band edges they can also use M4.
The gap holds about 73 cell rows, and each rail there takes a via stack under
the M9 strap of its net over the column. Each port's buffer head crosses
column 0 once, at its own band, and fans out north to south in the bank strip.
Each bank shares its two lanes between pull reads and write-through. The
following table gives the budget of one bank band across each column, with
about 3 tracks blocked by each via stack and 25% of the rest kept back for the
global router, and the demand from the unit interfaces.

=================================================  ========  ========
Figure                                             Column 0  Column 1
=================================================  ========  ========
M6 tracks over a macro (33.6 um at 64 nm)          525       525
blocked by 46 SRAM supply stacks                   138       138
M6 tracks over the macro, after the 25% cut        290       290
M6 tracks in the gap (19.8 um at 64 nm)            309       309
blocked by 73 rail stacks                          219       219
M6 tracks in the gap, after the 25% cut            68        68
M4 tracks in the gap (19.8 um at 48 nm)            412       412
M4 tracks in the gap, less the stacks, after cut   145       145
supply in all                                      503       503
demand                                             170       396
share of the supply                                34%       79%
=================================================  ========  ========

Column 0 carries two ports' buffer heads (2 × 73 wires), their full flags back
(2 × 4) and the bank's group-busy vector (16). Column 1 carries the items in
the following table, with the bank field of the egress signals decoded in the
egress region.

=====================================  =========  =====
Item                                   Wires      Total
=====================================  =========  =====
lanes, 64 data bits and a 16-bit tag   2 × 80     160
announcements                          44         44
search results                         32         32
pulls (valid, slot, flit)              8 × 10     80
takes (valid, slot)                    8 × 5      40
done signals (valid, slot)             8 × 5      40
total                                             396
=====================================  =========  =====

The lanes (160 wires) and part of the other wires fit over the macro's 290
tracks. At least 106 wires need the gap, where M6 gives 68 tracks, so M4 in the
gap must carry at least 38. Column 1 therefore depends on M4 in the gap, which
the plan's budget over the macro alone did not count. Stacking only every other rail under the column
straps would give the gap about 150 M6 tracks after the cut. Global-route
congestion must confirm the budget.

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
throughput          98% of min(``NUM_BANKS``, 4) contributions per cycle, 98% of egress link cycles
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

The bank count stays at four because of the reduce rate. Each bank accepts
one contribution per cycle, and the target of four contributions per cycle
needs four banks. All-gather does not set the count, because a shard row
carries two flits: three banks could read 12 flits per cycle against the 8
that the links need. Five banks are excluded by the size bar and by the rule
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
timed inputs                       82 per macro, 656 in all, the two mask nets included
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
that two valid entries never share a slot, that a port takes each ready
slot once, and that a take names a slot that its port has not taken and that
is not announced with it, on which a bank's second older count relies. Both
pass under ``make model`` (1,222,500 and 233,926 states, 234 s and 137 s with
rumur on four threads).

``make model-mutants`` removes each rule of the models in turn and expects the
counterexample that *CCR protocol models*, section 5, numbers. Every one of
its 23 removals fails as expected. The testbench replays the counterexamples
with every rule in place, in the hazard run 1 to 5, 7, 8, 18 and 23 to 27, in
the reuse run 9 to 13 and 15 to 17, in the table run 19 to 22, and 16 in the
latency run as well (section 10.3 lists the cases). Counterexample 6, a shard
served twice, is caught in every run by the scoreboard, which fails on a
shard that it does not expect. Counterexample 14 is traffic that breaks the
common order and is not replayed. The rule of counterexample 28 is held in
every run by two assertions in the bank on each take that reaches it. The
models fixed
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

============  ===========================================================================
Run           Content
============  ===========================================================================
workload      sustained reduce-scatter and all-gather, chunks spread evenly, power
              activity, sustained reduce right behind a table write on every link,
              slots sent from the windows one after another, pulls beside one reduce
              read, two ports pulling one SRAM, two ports pulling one written shard
              from its first row, a written shard pulled behind a held shard at every
              port, a shard row refused at its first pick and its first repeat at
              port 1
gather        all-gather with the downstream partner of the egress credit loop
              (section 4.2), 8 collectives of two alternating groups
latency       single chunks without contention, 16-flit and one-flit, shards with one to
              four idle cycles between the two flits of a row, shards and finals just
              after a take in their bank, the final-row latency cases of section 4.3
fp            special values, the check case, single-rank reduce and all-gather groups
hazard        dependent rows at every grant distance, shard writes against write-backs,
              short, odd-length and error-ended shards with a port that joins late,
              write-through against pull answers, odd-length shards over old rows
              after reset
reuse         slot reuse across collectives, a rank one collective behind, crossed
              orders, two reduce groups that share ranks and a slot's bank and port,
              the order of readiness at one port, results found by a search in every
              slot, a shard found by a search against a younger shard of another bank,
              a shard announced while its port reads the bank's list
table         writes through the shared port, data right behind its own link's write,
              data overtaking another link's write, writes dropped with data waiting,
              shards sent at the port's rate behind a write, rewrites of a group
              during its first flit's decode
errors        every error case, parity injection, live-group rewrite, 17-flit chunk
starve        one egress link held without credits for at least 200 cycles, then every
              link held while all-gather shards are written and let go in turn, pulls
              beside a stream of reduce contributions, every port pulling two shards of
              one bank at once, result rows pulled after a credit stall
reset         reset in mid-traffic with credits owed on both sides and one bank idle,
              reset during table writes, the first flit and egress flit after reset,
              twelve rounds of scan shift in mid-traffic, each followed by a reset
random        random legal traffic against the model, seeds 1, 2 and 3
============  ===========================================================================

The link partners of the testbench are reset by the same ``rst_n`` as the
block and leave reset when it is sampled high. At every reset the testbench
checks the edges of the *ccr interface specification*, section 11.
``mgmt_error`` must keep its value until it loads 0 at *R* + 2, the link
outputs and ``mgmt_error`` must stay low from *R* + 2 to *H* + 1, every link
must load its ``IG_DEPTH`` credit pulses at *H* + 2 to *H* + 9 and none
before, and ``mgmt_idle`` must load 0 at *R* + 1 and 1 at *H* + 11 when no
flit was sent. The partners drive random ``ig_valid`` and ``eg_credit`` pulses
while the block is in reset. Every run uses the shortest ``rst_n`` pulse of 8 edges or a longer one.
The reset run stops traffic with three flits in one ingress buffer and seven
flits held by one downstream partner and checks that each egress link then
sends exactly ``EG_CREDITS`` flits to a partner that returns none.

The reset run ends with twelve rounds of scan shift in mid-traffic, with
every assertion of the RTL enabled. Each round sends reduce contributions and
all-gather shards of one or two flits on every link, raises ``scan_en`` 2 to
30 edges later for 20 to 300 edges with ``ig_valid`` and ``eg_credit`` low,
and holds ``rst_n`` low for 8 edges from 0 to 3 edges after ``scan_en``
falls. The testbench ignores every output from the first edge that samples
``scan_en`` high to the first that samples ``rst_n`` low, and drops the
traffic in flight at that reset. After the reset each link's first flit must
leave with the first credit, and new traffic in the same slots must arrive in
full.

In the workload run's case of a row refused twice, port 1 pulls three
16-flit shards of bank 0 at full rate while one-flit contributions to two
reduce chunks there read SRAM 0 four edges apart, at 48 offsets. Every flit
of rows 4 to 7 must follow the flit before it by one cycle, and a row's first
flit may come no later than ten cycles after the first flit of the row four
before it: the row four beyond is chosen while that flit is sent, is on the
lane four cycles after its choice, and is repeated every other cycle
(sections 3.6 and 3.7).

The gather run measures the egress link figure against the credit loop of
section 4.2. Every downstream partner takes each flit at once and returns one
credit pulse for it, which the block samples at the seventh edge after the
edge that loads the flit into the output register (``+credit_edge`` moves
that edge). Every link writes two all-gather groups with mask 0xFF, group 9
on slots 0 to 6 and group 10 on slots 7 to 13, and then sends eight
collectives that alternate between them. Rank *p* sources chunks *p*,
*p* + 8, *p* + 16 and *p* + 24 as 16-flit shards as fast as its credits
allow. The run prints ``gather_link_pct`` over the window from 300 cycles
after the first egress flit to 100 cycles before the first link runs out of
work, and fails below 98.

``make bench-local`` runs the sign-off bench's twelve runs and the gather run.
``make bench-params`` builds the testbench with ``NUM_BANKS`` = 5 and
``EG_CREDITS`` = 8 and runs the gather, reset and errors runs and random
seed 1, and CI runs it. It stands outside the sign-off bench, which overrides
no parameter. The workload, latency, reuse and starve runs place chunks in
banks for four banks and are not run at five.

The testbench steps a model of the shared table-write port, with its
round-robin pointer and one write taken in three cycles, to know which of the
writes presented at one edge is taken first and when each is applied. A write
of one link is checked against another link's first flits sampled at *a* + 1,
which find the old entry, and at *a* + 2, which find the new one (*ccr
interface specification*, section 5).

The egress order of the *ccr interface specification*, section 8, depends on
arbitration inside the banks, so the testbench accepts any order of chunks on
a link, except in the order cases below, where no other traffic meets the
chunks in their banks and each is ready four edges after its first flit. The
reuse run checks the case in which a port order by claim would
deadlock: groups A (ranks 0, 1 and 5) and B (ranks 0, 2 and 5) both use bank
0 for port 0, rank 1 claims A's slot first, and ranks 0 and 5 send B, B and A.

The starve run measures the wait of a port for its next shard flit. Every
egress link is held while each rank writes one 16-flit shard to every bank for
all other ranks, and the links are then let go five cycles apart, so that every
port pulls nearly all of its flits. For every flit after the first of a chunk
the run measures the wait of each target beyond the cycle after its previous
flit, and leaves out a flit before which the port held no credit at some edge.
The bound on this wait follows from the rules of sections 3.6 and 3.7, counted
from the edge *p* at which the partner samples the flit before.

The port sends that flit in the cycle that ends at *p* − 1, and in that cycle
at the latest it chooses a pull of the row that holds the next flit, unless the
row is held, on its way or waiting already. A row on its way or waiting already
is picked no later than one first chosen in that cycle. The pull register loads
at *p* − 1 and the bank registers the pull at *p*, so the pick that first
refuses the row ends at *p* + 1 at the latest. A row picked in the cycle that
ends at *e* is on the lane in the cycle that ends at *e* + 2, when the port
sends it, and the partner samples it at *e* + 3. The repeats reach the pick in
the cycles that end 4, 6, 8 and more edges after the refusing pick ends. An
answer to another row of the same port can end its waiting mark before the
first repeat, which the pick then takes as a new pull. A refusal of that repeat
sets the mark again, so the port is waiting at every repeat from the second on,
six edges after the first refusal.

With every shard written and no reduce traffic in the bank, every cycle is
free, and each repeat of a waiting port is a waiting-class pick whose answer is
delivered. The pointer that each repeat sees therefore passes every other
waiting port at most once (section 3.6), so at most seven repeats serve another
port first. The row is picked by the cycle that ends at *p* + 1 + 6 + 2 × 7 =
*p* + 21 and sampled by *p* + 24, so the wait is at most 23 cycles. This bound
does not assume that the first repeat goes to the waiting class, and no run has
reached it.

The starve run also has every egress port pull two shards of one bank at once.
Four all-gather groups pair link *q* with link *q* + 4, and every link writes a
16-flit shard in bank 1 and then two in bank 0. The partner's port spends its
credits on the bank-1 shard and is held there until every row is written, and
the ports are then let go in eight patterns of release edges. Each port pulls
12 of its 16 bank-0 rows, all eight ports together, and every flit's wait is
checked against 23 cycles. The case prints the worst wait of each pattern, 14
cycles at most over 1,920 flits in the starve run of ``make bench-local`` on
commit 4b63b45. In a copy of the RTL outside the repository the case failed
with waits of up to 40 cycles when the waiting pointer never moved, and up to
38 when the pick had no waiting class.

Each row of the *ccr design review* from N1 to N10, and N14, has directed
cases that check the outcome stated in this specification and the *ccr
interface specification*. A case prints the flits at the pins, edge by edge,
at its first failure. The cases are given in the following table.

=====  ========  ===============================================  ===============================================
Row    Run       Case                                             Check
=====  ========  ===============================================  ===============================================
N1     table     a write and two 16-flit shards of its group on   every row within 12 cycles and no later than
                 the same link 1 to 3 edges later, one flit       the first row, the flit right after the write
                 every other cycle, and a third shard after ten   3 cycles later than the third shard's first
                 idle cycles                                      flit, the third shard within 9
N1     workload  a write of both groups on every link, each       at least 98 % of bank cycles over the window
                 link's contributions right behind it             of the first phase
N2     latency   two one-flit shards in one bank from two links   every row within 9 cycles
                 2 to 10 edges apart, groups of 3 and 8 ranks
N2     latency   a reduce final of 1 or 2 flits 2 to 5 edges      the result within 12 cycles, the shard
                 after a one-flit shard to seven targets in its   within 9
                 bank, its destination among them
N3     hazard    a port pulling a shard of bank 0 while another   every row of the idle port within 9 cycles
                 link writes a shard there for an idle port, at
                 32 offsets
N4     latency   a shard for a port with both windows in use,     the shard served
                 announced 1 to 6 edges after the port's take
                 in that bank
N5     latency   the cases of the table of section 4.3            the final's worst row as given there, within
                                                                  12 cycles or 2\ *n* + 10 where that is the
                                                                  bound
N6     starve    a port pulling three shards of bank 0 while      each flit within 9 cycles of the flit before
                 eight ranks stream 16-flit contributions to
                 one chunk there, at eight phases
N7     workload  a port that leaves a slow shard and sends eight  no empty cycle after a slot's last flit
                 shards and two results from its windows
N8     workload  a port pulling three 16-flit shards of bank 0    no empty cycle
                 while one middle contribution reads a row
                 there, at 16 offsets
N8     workload  two ports pulling different rows of one SRAM,    each flit within 23 cycles of the flit before
                 0 to 7 cycles apart
N9     reuse     one-flit shards and results for one port in      the order of readiness, the lower bank first
                 banks and at edges that fix their readiness      at one edge
N9     reuse     a one-flit shard of bank 1 that port 4 can only  the found shard first, with its ready edge in
                 reach by a search, and one of bank 0 or 2 ready  each 64-cycle phase modulo 1,024
                 8 edges later
N10    hazard    a 4-flit shard at 16 offsets behind two reduce   every row intact
                 streams on SRAM 0 of its bank
N14    hazard    shards of 1, 3 and 5 flits after a reset over a  exactly the new flits, never the old high half
                 16-flit shard in their slot, written through
                 and pulled
=====  ========  ===============================================  ===============================================

The bound of 12 cycles for flits behind a write is the 9-cycle bound plus the
three cycles that the *ccr interface specification*, section 5, adds for the
flit after a write. The N8 case with two ports has every row written and no
reduce read, so the starve run's bound of 23 cycles applies.

In the N6 case port 3 is the only port that pulls in bank 0 while the reduce
stream runs. The case checks that at least two ranks have yet to send their
last flit when port 3 sends its last shard flit, so the final contribution has
not been granted and no result row is written or pulled. Each contribution
after the first reads every other row, and a link is granted at most every
other cycle, so reads of one SRAM are at least four cycles apart within a
contribution and at least three at a change of owner. Reads in cycles of one
parity are therefore at least four cycles apart, and of two consecutive repeats
at most one meets a read. The row is picked by the second repeat, six edges
after the first refusal, and the wait is at most 1 + 6 + 3 − 1 = 9 cycles.

Further cases were added for mutants that the testbench did not catch, each
shown to fail on its mutant. The reset run resets the block while slot 15 of
bank 3 is busy, and checks that ``mgmt_idle`` rises and the next shard for
that slot completes. The hazard run keeps a written 16-flit shard in slot 15
of bank 0 for a link without credits while a slow shard goes through slot 0
of the same bank. The reuse run has a port take a bank-2 shard while two more
become ready 1 to 8 edges later in every slot, the first flit behind a
repeated table write waiting in entry 7 of link 4, and a grant, an idle cycle
and two first flits at one edge in bank 0, which must be granted in
round-robin order.

The workload run has each port pull a written 16-flit shard from its first
row, two cycles behind another port that pulls the same shard, with nothing
else in the bank. Both ports pull rows 0 to 3 in consecutive cycles, so each
row named by the later port is on the lane, and neither port may leave an
empty cycle inside the shard (mutants 12 and 20 of the all-module draw on
commit 400f590). The reuse run announces a one-flit result in
every slot of every bank while its port holds two slots and an offer of that
bank, so that only a search finds it, and the result must follow the
offered slot (mutant 108 of the control draw on commit 400f590, a
clock-gate term of bank 3).

The reuse run also has port 4 take a one-flit shard of bank 1 while a second
one there waits for the search after that take, and a younger shard of bank 0
or 2 is offered. The found shard must be sent first. Mutant 107 of the
control draw holds bit 7 of bank 1's stamp counter at 1, so for part of every
1,024 cycles bank 1 stores stamps 128 to 512 cycles too young and the younger
shard would go first. The trials therefore place the found shard's ready edge
in every 64-cycle phase modulo 1,024. In a scratch copy of the RTL with that
bit held at 1, 8 of the 16 trials failed, and the mutant check of the function
sign-off on commit 0e088df reports mutant 107 caught by the same 8 failures of
the reuse run.

The starve run holds each port's partner once the port has sent a filler
shard and 2 or 7 rows of a 16-row result, until the result is written and the
port's window is full, and then returns credits from one of four successive
edges. The port sends the four rows that it holds in consecutive cycles. A
later row enters the window when the row four before it is sent, is pulled in
the next cycle and is on the lane four cycles after that. Row *i* must
therefore be sampled no later than one cycle after row *i* − 1 or five cycles
after row *i* − 4, whichever is later. Mutant 2 of the all-module draw on
commit 7c0a68e compares the front window's row three beyond the expected row
as the row one beyond in egress 1, so a row that reaches that place during
the stall is dropped and pulled again. In a scratch copy of the RTL with that
change, port 1 failed at one of the four release edges for both stall points,
and the mutant check of the function sign-off on commit 4c9f955 reports
mutant 2 caught by the starve run.

The reuse run has every port send a slow 6-flit shard F of bank *c* while it
holds a one-flit shard N of bank *d* in its next window, and one-flit shards
A and X become ready in bank *b*, so that its offer of bank *b* holds A and X
waits behind it. The port takes A as it sends F's last flit, and a one-flit
shard Y of bank *b* is sampled 1 to 4 edges after F's last flit. Every bank
is tried as bank *b* for every port. A Y announced while the port reads bank
*b*'s list after the take is not yet known to the port, because the older X
waits for it (*ccr interface specification*, section 8), so X must be sent
before Y at every edge. Mutant 108 of the control draw on commit 7c0a68e
holds ``!older[b]`` at 1 in the offer update of egress 4, which makes such an
announcement the port's offer at once. In a scratch copy of the RTL with the
term held at 1 for every bank of egress 4, the first form of the case, which
tried bank 0 alone for port 4, failed with Y sent before X when Y was sampled
2 or 3 edges after F's last flit. The sign-off's mutant check on commit
4c9f955 still reported mutant 108 as a survivor, and the reuse run passed on
its mutated build with that mutant on, so the mutant changes one bank's part
of the offer update only. With every bank tried, the mutant check of the
function sign-off on commit cc51261 reports mutant 108 caught by the reuse
run, which sent Y first in bank 1 when Y was sampled 2 or 3 edges after F's
last flit.

The counterexamples of the protocol models (*CCR protocol models*, section 5)
are replayed by the cases in the following table. Each case for 15 to 27
was seen to fail in a scratch copy of the RTL with the model's rule removed,
the rule of 18 being the admission's pair hold, which holds both the first
flit behind a claim and the window's newer row.

=====  ===============  ==========================================================================
Trace  Run              Case
=====  ===============  ==========================================================================
1, 2   hazard           one-flit contributions of ranks 1 and 0, two and three edges apart
3      hazard           rank 0's first flit four edges after rank 1's row 0
4      hazard           a shard flit four edges behind a 2-flit contribution of its link
5      hazard           ranks 1 and 0 one edge apart, rank 1's row 1 twelve edges after row 0
6      every run        the scoreboard, which fails on a shard that it does not expect
7      hazard           a missed shard row pulled against the read of a joining contribution
8      hazard           a contribution and a shard of rank 1 ahead of rank 0's contribution
9-13   reuse            a rank a collective ahead, a shard source a collective ahead, a
                        single-rank result held to its trailer, a shard for its one target, two
                        ranks releasing chunk 0
15     reuse            the trace's groups, B, the next B and A in that order at port 0, rank 0
                        up to three edges late, and review case C4
16     reuse, latency   a third shard announced 1 to 6 edges after a take by a port with both
                        windows in use and no credits, and the N4 case
17     reuse            two results taken at consecutive edges, each sent once
18     hazard           ranks 1 and 0 one edge apart, rank 1's row 1 late or at the link's rate
19     table            a rewrite of another range one edge after its take, with the first flit
                        of a chunk of the old range in its input register, and the sweep of an
                        invalidating write against one-flit chunks
20     table            the same rewrite sampled with a one-flit chunk, and the same sweep
21     table            a first flit two edges behind its link's write after reset, and the
                        skewed setup of group 3
22     table            a second write of slot 0 two edges after the first, and two writes of
                        overlapping ranges at one edge
23     hazard           port 2 joining late over shards of 1 to 5 flits (review C2 and C3)
24     hazard           a 2-flit shard written through to an idle port
25     hazard           port 2 joining late over shards of 1 to 5 flits
26     hazard           a 4-flit result pulled after the final's last grant
27     hazard           the N10 case
=====  ===============  ==========================================================================

The figures that the runs print are given in the following table with the
values of ``make bench-local`` on commit e5d31ba. Only the
workload run prints the throughput figures, each over a steady-state window of
at least 1,000 cycles, only the starve run prints the pull wait, and only the
latency run prints the latency figures, each the worst value seen and counted
as in section 3.2.

=========================================  ========  ============  ========
Printed line                               Run       Goal          Measured
=========================================  ========  ============  ========
``FIGURE reduce_bank_pct``                 workload  at least 98   100
``FIGURE gather_link_pct``                 workload  at least 98   98.37
``FIGURE gather_pull_wait_cycles``         starve    at most 23    2
``FIGURE gather_latency_cycles``           latency   at most 9     6
``FIGURE reduce_latency_cycles``           latency   at most 12    12
=========================================  ========  ============  ========

Both throughput goals are met (section 4.5). The reduce latency meets its
bound with no margin.

The testbench showed two gaps in the latency bounds as first written, and the
*ccr interface specification*, section 8, now states both as conditions. A port
drains into one bank at most every other cycle, so the bounds hold only when a
link sends a chunk's flits no faster than one every other cycle. A 16-flit
shard sent back to back gives 18 cycles for its last row. Two ranks' first
flits for one reduce chunk at one edge are contention, because one of them
waits for the other's ``last``, and an *n*-flit final can then take up to
2\ *n* + 10 cycles.

Known weaknesses
----------------

The following weaknesses are known in the design as built and are open.

1. The parity checks of the lane tag and of the bank pipeline registers cannot
   be reached from the pins, so they are untested.
2. The clock-gate wrapper instantiates the RVT cell while LVT is the base
   threshold (section 6.1).
3. The scan chains end on existing ungated flops near the south edge instead
   of dedicated registers beside the pins (section 6.1).
4. The pull wait is derived only with every row written and no reduce read, and
   for a single port pulling beside one reduce stream (section 10.3). Elsewhere
   a pick between two repeats can move the waiting pointer past a waiting port
   (section 3.6), and no bound is derived. The bound of 23 cycles also allows
   the first repeat to fall outside the waiting class, so it counts to the
   ninth repeat, one more than the eighth free cycle that the *ccr interface
   specification*, section 9, gives for pulls of several ports on one SRAM. A
   probe with every egress port pulling two shards of one bank at once saw
   links wait 22 to 30 cycles. The probe is not a run of the testbench, and the
   starve run's case with the same groups and every row written measures at
   most 14 cycles against 23.
5. The local reset registers carry ``(* keep *)`` on their processes, so a
   flattened synthesis keeps one per unit. Without it on the process Yosys
   merges them when it flattens the design.
6. Every bank's lanes reach every egress port in the cycle that uses them,
   so a lane of bank 0 travels about 130 um north to south to port 7 (run
   pass-4). The lane tags are therefore copied into each port one edge
   early and only the lane data crosses in that cycle. No stage can be added
   on the reduce path, whose worst case meets its bound of 12 cycles with no
   margin.
7. The mutant check of the function sign-off on commit 73447ce, on the RTL
   of commit af31dfa, catches 27 of 30 in the all-module draw and 18 of 20
   in the control draw, which meets both bars, and five mutants survive.
   Survivors 5 and 6 are argued equivalent, not proven. Survivor 5 disables
   bank 1's request-parity check, which no pin can reach because the ingress
   drops a flit that fails parity (item 1). Survivor 6 lets a close marker
   of port 4 hold a reduce row of the same row in bank 3's pair hold. A
   close marker names a slot that its port owns, so no other port has a
   later row there, and another port's first flit for that slot is held in
   that cycle by the registered eligibility anyway. Survivors 27 and 103
   change which of two pulls of one SRAM is answered first (in bank 1 port 0
   goes first among waiting ports, in bank 3 the pointer of the other class
   restarts at port 0 after a cycle without an answer). This shows at the
   pins only as the cycle of a row, and no case derives the expected order.
   Survivor 104 brings egress 1 to a result's trailer one cycle later, which
   the *ccr interface specification*, section 8, leaves free. Mutants 2 and 108,
   which survived on commit 7c0a68e, are caught by the starve run's
   credit-stall case and the reuse run's search-time case, and mutant 20 of
   the draw on commit 38663a0 (a wrong row in port 1's search with the row
   four beyond) by the workload run's case of a row refused twice
   (section 10.3).
