=================================
ccr interface specification
=================================

.. sectnum::
   :suffix: .

Ports
=====

``ccr`` has eight ingress links on its west edge, eight egress links on its
east edge, and its clock, reset, management and scan ports on its south edge.
Every port name starts with the prefix of its interface. Link *p* uses bits
[32\ *p* + 31 : 32\ *p*] of a data bus and [16\ *p* + 15 : 16\ *p*] of a
sideband bus. The ports are listed in the following table.

==============  ===  =====  =====  ==========================================================
Port            Dir  Width  Edge   Function
==============  ===  =====  =====  ==========================================================
``ig_valid``    in   8      west   flit valid, one bit per link
``ig_data``     in   256    west   two BF16 values, or a group-table entry
``ig_side``     in   128    west   sideband
``ig_credit``   out  8      west   one pulse returns one ingress buffer entry
``eg_valid``    out  8      east   flit valid
``eg_data``     out  256    east   two BF16 values, or a trailer
``eg_side``     out  128    east   sideband
``eg_credit``   in   8      east   one pulse returns one downstream buffer entry
``core_clk``    in   1      south  the only clock
``rst_n``       in   1      south  synchronous reset, active low
``mgmt_error``  out  1      south  sticky error, cleared only by reset
``mgmt_idle``   out  1      south  nothing buffered or in use, all egress credits home
``scan_en``     in   1      south  scan shift enable, also the clock gates' test enable
``scan_in``     in   16     south  scan chain inputs
``scan_out``    out  16     south  scan chain outputs, tied low in the RTL
==============  ===  =====  =====  ==========================================================

Every input is sampled at the rising edge of ``core_clk``, and every output
comes straight from a register. ``eg_data`` and ``eg_side`` carry no meaning
while ``eg_valid`` is low.

The state that the ports can see or change is given in the following table.

======================  ==========================  ===================  ======================================
State                   Size                        After reset          Access
======================  ==========================  ===================  ======================================
group table             16 entries of 18 bits       every entry invalid  written in band (section 5), never read
ingress credits owed    one count per link          0                    returned on ``ig_credit``
egress credits          one count per link          ``EG_CREDITS`` (12)  taken per flit, returned on ``eg_credit``
acceptance order        one per reduce slot         none                 read out in the trailer (section 3.4)
error flag              1 bit                       0                    ``mgmt_error``
======================  ==========================  ===================  ======================================

Links
=====

Transfers
---------

A flit is transferred at every rising edge at which a link's valid bit is
high. There is no ready signal. The sender may present a flit only while it
holds a credit, and it spends the credit with the flit.

On ingress the partner starts with ``IG_DEPTH`` (8) credits. Every flit that
the block samples returns exactly one credit on ``ig_credit``. A flit that is
dropped at decode, and every group-table write, returns its credit at once. A
flit that enters the buffer returns it when it leaves the buffer for its bank.
``ig_credit`` is a one-cycle pulse from a register, at most one per cycle, and
the link keeps a count of credits still owed. Counting the edge that samples the
flit as the first, the pulse is high after the second edge at the earliest for
a flit that leaves no entry, and after the third for a buffered flit.

On egress the block starts with ``EG_CREDITS`` (12) credits per link, takes one
for each flit it sends, and adds one for each cycle with ``eg_credit`` high.
The partner returns one credit for each flit it has taken out of its buffer,
at most one per cycle. The block does not check for surplus credits.

Chunks
------

A chunk is at most 16 flits, sent contiguously on one link in order and
closed by ``last``, on both ingress and egress. Flit *i* of a chunk is stored
at place *i* of its slot (section 4). All contributions to one chunk have the
length of the first. A group-table write may be sent between the flits of a
chunk and does not end or change that chunk.

Sender rules
------------

The following rules bind the ingress partners. The block checks only those
marked as checked, and breaking any other gives an undefined result.

=========================================================================  =========
Rule                                                                       Checked
=========================================================================  =========
the rank field equals the link number                                      yes
the group is valid, of the flit's operation, and its mask holds the link   yes
the chunk lies in the group's slot range (section 4)                       yes
a chunk is contiguous, at most 16 flits, and closed by ``last``            yes
all contributions to a chunk have one length                               no
a rank sends all chunks of one collective before any of the next           no
a group is written on each link that uses it before that link's data       no
a group is not rewritten while any of its chunks is in flight              yes
ranks that share groups send their collectives in one common order         no
=========================================================================  =========

A rewrite of a group that is in use is dropped (section 5). A rewrite that
repeats the entry is not a rewrite, so each link can write the group before
its own data whenever its partner starts.

Ranks whose groups overlap in more than one group must send the collectives
of those groups in one order that all of them share. A rank that sends group X
twice while another sends group Y twice, each before the other group, leaves
each link's second first flit waiting for a slot that only the other link's
queued flit can complete, and both links stop without an error.

Formats
=======

Sideband
--------

The sideband fields are given in the following table. Parity is even over all
16 bits.

=====  ========  ==========================================================================
Bits   Field     Values
=====  ========  ==========================================================================
15:14  op        operation (below)
13:10  group     group-table index
9:7    rank      sender on ingress, shard source or result destination on egress
6:2    chunk     chunk index within the group
1      last      last flit of a chunk
0      parity    even parity of the sideband
=====  ========  ==========================================================================

The op codes are given in the following table.

==  ===========================  ========================================
op  Ingress                      Egress
==  ===========================  ========================================
0   reduce contribution          result row
1   all-gather shard row         shard row
2   error (section 10)           trailer
3   group-table write            not used
==  ===========================  ========================================

Data
----

A data word holds element 0 in bits 15:0 and element 1 in bits 31:16, both
BF16. A shard row leaves exactly as it arrived. A result row holds the two BF16
results, computed by the rules of the *Collective chunk router specification*,
section 5.

The egress sideband of each flit type is given in the following table.

=========  ==  ==================  ==================================================
Flit       op  rank                last
=========  ==  ==================  ==================================================
shard row  1   source rank         as on the source's flit for that row
result     0   destination rank    on the final row
trailer    2   destination rank    always 1
=========  ==  ==================  ==================================================

Group and chunk are those of the chunk, and the parity is generated afresh.

Group-table write
-----------------

A group-table write is a flit with op 3. Its group field is the entry index,
and its rank, chunk and last fields are ignored. Its data word is given in the
following table.

======  =========  ===================================================
Bits    Field      Values
======  =========  ===================================================
7:0     mask       ranks of the group, bit *r* for rank *r*
8       operation  0 reduce-scatter, 1 all-gather
12:9    base       first slot of the range
17:13   count      slots in the range, 1 to 16
31:18   unused     ignored, sent as zero
======  =========  ===================================================

An entry with an empty mask is invalid. A write with an empty mask invalidates
the entry and has no range to check.

Trailer
-------

The trailer follows the last result row of a reduce chunk on the destination's
link and reports the acceptance order. Its data word is given in the following
table.

=======================  ==============================================
Bits                     Field
=======================  ==============================================
3\ *k* + 2 : 3\ *k*      rank accepted *k*-th, for *k* = 0 to 7, 0 when unused
27:24                    number of contributions, 1 to 8
31:28                    zero
=======================  ==============================================

Addressing
==========

The chunk index selects bank ``chunk mod NUM_BANKS``. Within the bank, slot
``base + (chunk div NUM_BANKS)`` holds the chunk, and a chunk whose quotient is
not below ``count`` is an error. Slots never alias within a collective, so a
group that uses all 32 chunk indices needs 8 slots with four banks. Flit *i* of
a reduce chunk is row {slot, *i*} of the bank, and flit *i* of a shard is the
low (even *i*) or high (odd *i*) half of row {slot, *i* div 2}. Even rows lie
in SRAM 0 of the bank and odd rows in SRAM 1, which matters only for the
conflicts of section 9.

Each destination rank owns four consecutive chunk indices, so the result of
chunk *c* goes to rank *c* div 4 on egress link *c* div 4. A shard goes to
every rank of the mask except its source, each on the egress link of that
rank number.

Group table
===========

Writes are applied at the edge after the edge that sampled them, so a flit
sampled on the same link at the next edge is already decoded against the new
entry. Every check below sees the table as it stands before that edge.

A write whose sideband parity passes and whose mask, operation, base and count
all equal those of the valid entry *g* is a repeat. A repeat is accepted with
no error and leaves the entry as it is, whether or not group *g* is in use.
Data bits 31 to 18 are not stored and are not compared. A write of an empty
mask is never a repeat, and is checked like any other write.

Group *g* is in use while its entry is valid and any of the following holds:

1. a flit with op 0 or 1 and group field *g* is in the input register of any
   link, in the cycle in which the write is checked, whether or not decode
   accepts that flit,
2. a link has an open chunk of group *g*,
3. a flit of group *g* waits in an ingress buffer or a request register,
   which covers a chunk whose flits have all been decoded,
4. a slot of group *g* is claimed in any bank, counted from the grant that
   claims it until one cycle after the slot is freed.

An invalid group is never in use, because a flit for it is dropped at decode.
A write to entry *g* that is not a repeat is dropped with an error when any
of the following holds:

1. its sideband parity fails,
2. its mask is not empty and its count is 0, above 16, or base + count exceeds 16,
3. its mask is not empty and its range overlaps the range of another valid
   entry, or of a write to another entry with a non-empty mask presented by a
   lower-numbered link in the same cycle, whether or not that write is
   accepted. A write with an empty mask has no range and is not counted in
   this check of higher links' writes in the same cycle,
4. group *g* is in use.

A repeat does not take part in the choice between two writes to one entry in
one cycle. When a lower link's write changes entry *g* and a higher link's
write repeats the old entry in the same cycle, the lower link's value is kept.

Each link keeps a copy of its open chunk's entry from the first flit to
``last`` and checks the chunk against that copy, so a later write cannot split
a chunk. A write orders only the later flits on its own link.

Reduce-scatter
==============

Every rank in the group's mask contributes the same chunk with op 0. A slot is
owned by one contributing rank at a time. The first flit of a rank's chunk
claims a free slot, or joins a slot that holds the same group and chunk when no
rank owns it, its result has not started and the rank has not contributed to
it. The rank's ``last`` flit ends its ownership. Any other first flit waits,
and holds the later flits of its link behind it. The order of the claims is the
acceptance order, and every row of the chunk is summed in that order.

The contribution whose claim completes the mask is the final one. Its rows
become BF16 results, which leave on the destination's link in row order,
followed by one trailer. The slot is then freed. A group with one rank gives
its contribution, flushed and with any NaN made canonical, as the result, with
a trailer of one entry.

All-gather
==========

The source rank sends its shard with op 1 into a free slot. Every other rank
in the mask receives every row in order, with the source's ``last`` on the
final row. The slot is freed when every target has been served, or at the
source's ``last`` when the mask holds the source alone, which then sends
nothing. A shard that is ended by an error reaches every target with the
flits accepted before the error (section 10).

Egress order
============

Each egress link carries one slot's flits at a time, rows in order from row 0.
A result chunk is followed directly by its trailer, a flit of its own with
``last`` set. A flit is sent only after it is written, and never waits for
another flit of the chunk to be written.

The links take chunks in one order common to all of them, the order in which
the chunks became ready. A chunk is ready at the edge after the grant edge of
its first flit (a shard) or of the first flit of the contribution that
completes the mask (a result). Without waiting in the bank a shard is thus
ready at the fourth edge after the edge that sampled its first flit, the edge
that writes that flit. Each link chooses its next chunk while it sends the
current one, among the ready chunks for it that it knows and has not taken,
and takes the one that became ready first. Of two chunks that became ready at
one edge in different banks it takes the one in the lower bank
(``chunk mod NUM_BANKS``). A link knows every ready chunk except the chunks of
a bank in which it took a chunk in the last three cycles, whose list it is
still reading, and the chunks announced while that list is read unless no
older chunk of that bank is waiting for the link. The order is exact while the
chunks that a link chooses between became ready within 511 cycles of each
other. Because the grant edges depend on the arbitration inside the banks, a
testbench that does not model the banks must accept any order of chunks on a
link.

Without contention the latency from the edge that samples a flit to the edge
at which the partner samples the output is at most 9 cycles for an all-gather
shard row and at most 12 cycles for a final reduce contribution becoming a
result. The bounds hold under the following conditions:

1. The link sends the flits of a chunk no faster than one every other cycle.
   The block takes a link's flits into a bank at most every other cycle, so a
   16-flit shard sent back to back gives 18 cycles for its last row.
2. The first flit of the final reduce contribution is sampled no earlier than
   the last flit of the contribution before it, and that contribution was
   itself without contention, with its grants of one row at least three edges
   apart. Two ranks' first flits for one reduce chunk sampled at one edge are
   contention. One of them waits for the other's ``last``, and an *n*-flit
   final contribution can then take up to 2\ *n* + 10 cycles.
3. The egress port of the flit holds no other chunk with flits left to send in
   the cycle after the grant edge of the chunk's first flit (or of the first
   flit of the completing contribution), and no older ready chunk waits for
   it. An egress link without credits is contention too.

The bound holds for every flit of a shard, including a flit sent one or more
cycles after the flit before it, because each flit is readable on its own.

Conflicts
=========

The outcome wherever requests meet on one address or resource is given in the
following table. "Free" means that any order is legal and the testbench must
accept each.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two links' flits for one bank in one cycle
     - one grant per bank per cycle, round-robin from the port after the last
       one granted. The order is free, and for reduce it is reported in the
       trailer. A link is granted at most every other cycle.
   * - two ranks' first flits for one reduce slot
     - one claims and the other joins after the owner's ``last``. The order is
       free and reported in the trailer. At one edge this is contention for
       the latency bound (section 8).
   * - a first flit for a slot busy with another chunk, another collective or
       a finished result
     - the flit waits until the slot is freed and holds its link's later
       flits. It is not an error.
   * - two shards for one slot
     - the second waits until the first has served every target.
   * - a reduce row granted within two cycles of the same row
     - held until the earlier sum can be forwarded. Only latency is seen.
   * - a shard write and a reduce write-back on one SRAM in one cycle
     - the shard write waits until its SRAM takes no reduce write-back at the
       edge after its grant.
   * - a reduce read and pull reads of one SRAM
     - the reduce read goes first and the pulls are repeated.
   * - pulls of several ports for different rows of one SRAM
     - one is answered per cycle, and a port refused before goes first. While
       a refused port's repeats reach the bank in every cycle, its row
       reaches the port at the latest two edges after the eighth cycle, from
       the one in which its repeats reach the bank, that no reduce read,
       result write or shard write takes from that SRAM.
   * - several ports pulling one row in one cycle
     - one read serves all of them.
   * - several ports waiting for the row being written
     - every port waiting for exactly that row takes it in that cycle.
   * - a pull answer and a written shard flit on one lane
     - the written flit is sent and the pull is refused and repeated.
   * - a pull answer and a written result row on one lane
     - cannot occur, because the pull is not answered in that cycle.
   * - two ready chunks for one egress link
     - the one that became ready first is sent first, by the rule of
       section 8.
   * - two writes to one table entry in one cycle
     - each is checked as in section 5. If both pass and neither is a repeat,
       the higher link's value is kept. A repeat never replaces the other
       write's value.
   * - a write that repeats a valid entry while the group is in use
     - accepted with no error, and the entry is unchanged.
   * - two writes to different entries with overlapping ranges in one cycle
     - the lower link's write is checked against the table and the higher
       link's write is dropped with an error.
   * - a table write and another link's data in one cycle, of another group
       or of the written group while its entry is invalid
     - the data is decoded against the old entry and later data against the
       new one.
   * - a table write that is not a repeat and a flit with op 0 or 1 of its
       valid group on another link in one cycle
     - the write is dropped with an error, and the flit is decoded against
       the old entry.
   * - a table write that is not a repeat and a chunk of its valid group whose
       flits have all been decoded but whose first flit has not claimed its
       slot
     - the write is dropped with an error, and the chunk proceeds with the
       old entry.
   * - an egress link without credits
     - its slots stay claimed. First flits for those slots wait, and the other
       links go on unless they wait on those slots.
   * - a flit or a credit pulse at an edge that samples ``rst_n`` low
     - ignored (section 11).

Errors
======

Every error sets ``mgmt_error`` no later than the sixth edge after the edge
that sampled the flit or loaded the failing register. An error found at
decode sets it at the third edge, counting the edge that sampled the flit as
the first. Recovery from any error
is a reset. The errors are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Cause
     - Found at
     - Outcome
   * - sideband parity fails on any flit
     - decode
     - dropped, credit returned at once, open chunk unchanged
   * - first flit of op 0 or 1 for an invalid group, a group of the other
       operation, a rank other than the link, a link outside the mask, or a
       chunk outside the range
     - decode
     - dropped, credit returned at once, no chunk opened
   * - op 2 on ingress with no open chunk
     - decode
     - dropped, credit returned at once
   * - in an open chunk, a flit of another op, group or chunk, a rank other
       than the link, op 2, or a seventeenth flit
     - decode
     - dropped, and the chunk ends as if the flit before it had carried
       ``last``. The credit returns when the chunk's end leaves the buffer
       for the bank.
   * - group-table write that fails a check of section 5
     - group table
     - dropped, credit returned at once
   * - parity of a bank request or pipeline register
     - bank
     - processed as read
   * - parity of a lane tag
     - egress
     - processed as read

A chunk ended by an error leaves with its accepted rows in order. Its final
row carries ``last`` only when the end reached the bank before that row left
it, and a result chunk is still followed by its trailer.

Reset
=====

The block has one clock domain and one synchronous, active-low reset. A single
edge that samples ``rst_n`` low is a complete reset. Clock gates are held open
while ``rst_n`` is low, so gated state is reset too. At every such edge:

1. the input registers, buffers, open chunks and credits owed are cleared,
2. every group-table entry becomes invalid,
3. request registers, admission windows, pipelines and lanes are emptied, and
   every slot is freed,
4. every egress port becomes idle with ``EG_CREDITS`` credits,
5. ``ig_credit``, ``eg_valid``, ``mgmt_error`` and ``mgmt_idle`` load 0,
6. ``ig_valid`` and ``eg_credit`` are ignored, so no transfer is accepted.

The SRAM contents are kept, but no half row is sent before it is written
again. The
link partners reset their credit counts at the same edge, the upstream to 8
and the downstream to an empty buffer.

At the first edge that samples ``rst_n`` high every input is sampled
normally. A group-table write there is applied. A data flit there is dropped
with an error because the table is empty, and its credit is returned.

During scan shift the link outputs carry scan data. The partners ignore the
links while ``scan_en`` is high, and a reset must follow shift before
functional traffic.

Management and scan
===================

``mgmt_error`` is the sticky OR of every check in section 10. It is registered
on a clock branch ahead of any clock gate and cleared only by reset.

``mgmt_idle`` is high when all of the following hold: every input register,
buffer and open chunk is empty, no ingress credit is owed, every request
register, bank pipeline and lane is empty, every slot is free, and every egress
port is idle with all ``EG_CREDITS`` credits home. It follows this condition at
most two edges late. After reset it rises within two edges when no flit
arrives.

In ``func`` mode ``scan_en`` is held at 0 and ``scan_in`` is ignored.
``scan_en`` is also the test enable of every clock gate, which includes the
gates of the egress receive-window entries, so gated flops shift with it.
``scan_out`` is tied low in the RTL and carries the chain outputs in the
netlist.
