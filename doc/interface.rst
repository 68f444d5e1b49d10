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
ingress credits owed    one count per link          8                    returned on ``ig_credit``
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

On ingress the partner holds no credits after reset and receives ``IG_DEPTH``
(8) once the block's reset has ended (section 11). Every flit that the block
samples returns exactly one credit on ``ig_credit``. A flit that is dropped at
decode, and every group-table write, returns its credit at once, or when it
leaves the head of the buffer if it waited for decode there (section 5). A
flit that enters the buffer returns it when it leaves the buffer for its
bank.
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
queued flit can complete, and both links can stop without an error.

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

The table has one write port, which the eight links share. A link that
decodes a group-table write holds it in a write register of its own, and the
link has a write pending from the edge that loads that register until the
edge at which the write is applied or dropped. The port takes one write at a
time from the links with a write pending, round-robin from the link after the
last one taken (link 0 first after reset), and checks it in two stages. The
following table gives the edges of a write that the link samples at edge *w*
and that the port takes at edge *a*. Without a wait for the port, *a* is
*w* + 2 and the write leaves the check at *w* + 4.

==========  ============================================  ==================================================
Edge        Event                                         What the write is checked against
==========  ============================================  ==================================================
*w*         input register samples the write
*w* + 1     the link's write register loads
*a*         the port takes the write                      (only while no write is in either stage)
*a* + 1     first stage done                              the entries as they stand after edge *a*
*a* + 2     entry written, or write dropped               group in use in the cycles after *a* and *a* + 1
==========  ============================================  ==================================================

The port takes the next write at edge *a* + 3 at the earliest, so it checks
at most one write in three cycles. No other write changes the table while a
write is in the check, so the first stage sees the table to which the write
is applied.

A write whose sideband parity passes and whose mask, operation, base and count
all equal those of the valid entry *g* is a repeat. A repeat is accepted with
no error and leaves the entry as it is, whether or not group *g* is in use.
Data bits 31 to 18 are not stored and are not compared. A write of an empty
mask is never a repeat, and is checked like any other write.

Group *g* is in use for a write when its entry is valid and any of the
following holds in the cycle after edge *a* or in the cycle after edge
*a* + 1:

1. a flit with op 0 or 1 and group field *g* is in the input register of a
   link that has no write pending, whether or not decode accepts that flit,
2. a link has an open chunk of group *g*,
3. a flit of group *g* waits in an ingress buffer or a request register,
   which covers a chunk whose flits have all been decoded. A flit that waits
   for decode (below) counts only while its link has no write pending, and
   one that decode has dropped does not count,
4. a slot of group *g* is claimed in any bank, counted from the grant that
   claims it until one cycle after the slot is freed.

An invalid group is never in use, because a flit for it is dropped at decode.
A write to entry *g* that is not a repeat is dropped with an error when any
of the following holds:

1. its sideband parity fails, which decode finds before the port,
2. its mask is not empty and its count is 0, above 16, or base + count
   exceeds 16,
3. its mask is not empty and its range overlaps the range of another valid
   entry,
4. group *g* is in use.

A flit decoded at entry is decoded against the table as it stands after the
edge that samples it. A first flit of group *g* that another link samples at
edge *a* + 1 or earlier and decodes at entry is therefore decoded against the
old entry, and while its chunk is in use the write is dropped unless it is a
repeat. A flit sampled at *a* + 2
or later is decoded against the new entry. No group is rewritten while a
first flit decoded against its old entry holds a slot or waits for one.

A write orders only the later flits on its own link. A flit that a link
samples while it has a write pending, or while an earlier flit of that link
waits for decode, enters the buffer undecoded and waits for decode there. A
flit whose sideband parity fails is the exception and is dropped at once.
Waiting flits are decoded in order, one per cycle, in the cycles in which
their link has no write pending, each at the earliest in the cycle after the
edge that writes it into the buffer. Each is decoded against the table as it
stands then, so a group written on a link is in force for that link's next
flit. A table write decoded there becomes the link's pending write, and the
flits behind it wait for it in turn. A waiting flit that is dropped at its
decode, and a waiting table write, stay in the buffer until they reach its
head and return their credit when they leave it there, one a cycle.

A flit that a link samples at the edge after its write, when the write finds
the port free, reaches its bank three cycles later than it would without the
write, and the flits behind it keep that delay while the link sends at the
rate at which its port drains. The latency bounds of section 8 do not hold
for such flits.

Each link keeps a copy of its open chunk's entry from the first flit to
``last`` and checks the chunk against that copy, so a later write cannot
split a chunk.

Reduce-scatter
==============

Every rank in the group's mask contributes the same chunk with op 0. A slot is
owned by one contributing rank at a time. The first flit of a rank's chunk
claims a free slot, or joins a slot that holds the same group and chunk when no
rank owns it, its result has not started and the rank has not contributed to
it. The rank's ``last`` flit ends its ownership. Any other first flit waits in
its bank's request register and holds its link's later flits for that bank. A
later flit for another bank goes on, unless a flit for the waiting bank is
ahead of it in the buffer. The order of the claims is the acceptance order,
and every row of the chunk is summed in that order.

The contribution whose claim completes the mask is the final one. Its rows
become BF16 results, which leave on the destination's link in row order,
followed by one trailer. The slot is then freed, at the edge after the
destination's port loads the trailer into its output register. A group with one rank gives
its contribution, flushed and with any NaN made canonical, as the result, with
a trailer of one entry.

All-gather
==========

The source rank sends its shard with op 1 into a free slot. Every other rank
in the mask receives every row in order, with the source's ``last`` on the
final row. The slot is freed when every target has been served, or at the
source's ``last`` when the mask holds the source alone, which then sends
nothing. A slot is freed at the edge after its last target's port loads the
chunk's last flit, or a result's trailer, into its output register. For a
chunk ended by an error whose final flit left without ``last``, it is freed
when that port learns the end. A shard that is ended by an error reaches every target with the
flits accepted before the error (section 10).

Egress order
============

Each egress link carries one slot's flits at a time, rows in order from row 0.
A result chunk is followed by its trailer, a flit of its own with ``last``
set, as the next flit on that link. The cycles between them are free. A flit is sent only after it is written, and never waits for
another flit of the chunk to be written.

The links take chunks in one order common to all of them, the order in which
the chunks became ready. A chunk is ready at the edge after the grant edge of
its first flit (a shard) or of the first flit of the contribution that
completes the mask (a result). Without waiting in the bank a shard is thus
ready at the fourth edge after the edge that sampled its first flit, the edge
that writes that flit. A link holds two chunks, the one that it sends and the
next. It chooses a chunk in the cycle in which it sends its current chunk's
last flit (a result's trailer) and in every cycle in which it holds fewer than
two, so the chunk after the current one was chosen while the one before it
was sent. It chooses among the ready chunks for it that it knows and has not
taken, and takes the one that became ready first. Of two chunks that became
ready at one edge in different banks it takes the one in the lower bank
(``chunk mod NUM_BANKS``). A link knows every ready chunk except the chunks of
a bank in which it chose a chunk in the last three cycles, counted from that
choice, whose list it is still reading, and the chunks announced while that list is read unless no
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
   final contribution can then take up to 2\ *n* + 10 cycles, and 13 for
   *n* = 1.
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
       flits for that bank (section 6). It is not an error.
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
     - one is answered per cycle, and a port refused before goes first. A
       refused port repeats its pull every other cycle, two refused rows in
       turn, and its row reaches the port at the latest two edges after the
       eighth cycle that one of its repeats reaches at the bank and that no
       reduce read, result write or shard write takes from that SRAM.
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
   * - table writes pending on several links
     - the port takes them one at a time, round-robin from the link after
       the last one taken, and checks each against the table as the writes
       before it left it. Of two accepted writes to one entry the one taken
       later is kept.
   * - a write that repeats a valid entry while the group is in use
     - accepted with no error, and the entry is unchanged.
   * - writes to different entries with overlapping ranges, pending on two
       links
     - the write taken first is checked against the table. The second is
       dropped with an error if the first was applied.
   * - a table write and flits that follow it on its own link
     - the flits wait undecoded in the buffer and are decoded in order, one
       per cycle, after the write is applied or dropped (section 5), against
       the table as it then stands. Only that link waits.
   * - a table write and another link's flit, of another group or of the
       written group while its entry is invalid
     - the flit is decoded against the entry as it stands after the edge
       that samples it, so against the old entry up to edge *a* + 1 of the
       write (section 5) and against the new one from *a* + 2.
   * - a table write that is not a repeat and a flit with op 0 or 1 of its
       valid group in another link's input register in either cycle of the
       check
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
   * - a flit or a credit pulse at an edge from *R* to *H* + 1 of a reset
     - lost or ignored (section 11).
   * - a reset while a table write is pending or in its check
     - the write is lost, and every entry is invalid after the reset.

Errors
======

Every error sets ``mgmt_error`` at a fixed number of edges after the edge
that loads the failing register or starts the cycle of the failing check,
which gives the following. An error found at decode sets it at the third
edge, counting the edge that starts the cycle of the decode as the first.
For a flit decoded at entry that is the edge that sampled it. A waiting flit
(section 5) is decoded only after its link's write has left the check and
the flits ahead of it have been decoded. A table write that fails its check
sets it at the third edge after the port takes the write, which is edge
*w* + 5 for a write sampled at *w* that finds the port free and *w* + 26 at
the latest, after the writes of the seven other links. An error found in a
bank or at egress sets it no later than the sixth edge after the edge that
loaded the failing register. Recovery from any error is a reset. The errors
are given in the following table.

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
     - dropped. Its credit has been returned as for any table write
       (section 2.1), and the link's waiting flits are decoded after it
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

The block has one clock domain and one synchronous, active-low reset.
``rst_n`` is sampled by a register beside its pin and passed through one more
register in each unit, so the block enters and leaves reset two edges after
the pin. Let *R* be the first edge that samples ``rst_n`` low and *H* the first
edge after it that samples ``rst_n`` high. The following table gives the
block's reset at its ports. An output that loads at an edge is sampled by a
partner at the next edge.

============================  ========================================================================
Edge                          Event
============================  ========================================================================
*R*, *R* + 1                  the block runs on, and what it samples here is lost at *R* + 2
*R* + 1                       ``mgmt_idle`` loads 0 and stays low until the credits are returned
*R* + 2                       every register takes its reset value, and ``ig_credit``, ``eg_valid`` and
                              ``mgmt_error`` load 0
*R* + 2 to *H* + 1            the block is in reset, ``ig_valid`` and ``eg_credit`` are ignored, and
                              the link outputs stay low
*H* + 2                       first edge of normal operation: ``ig_credit`` loads its first pulse, and
                              each egress link holds ``EG_CREDITS`` credits
*H* + 3                       the upstream partner samples the first credit
*H* + 4                       the first flit sent with that credit is sampled and accepted
*H* + 9                       ``ig_credit`` loads the last of its ``IG_DEPTH`` (8) pulses
*H* + 11                      ``mgmt_idle`` loads 1 when no flit has arrived since the reset
============================  ========================================================================

The reset latency is therefore two edges in each direction. During reset:

1. the input registers, buffers, write registers, open chunks and the table's
   write port are cleared, so a write that waits or is in its check is lost,
2. every group-table entry becomes invalid,
3. request registers, admission windows, pipelines and lanes are emptied, and
   every slot is freed,
4. every egress port becomes idle,
5. every clock gate is held open, so gated state is reset too.

The SRAM contents are kept, but no half row is sent before it is written
again.

After reset every link returns ``IG_DEPTH`` credits on ``ig_credit``, one pulse
a cycle, loaded at edges *H* + 2 to *H* + 9. A flit is never sampled while the
logic behind it is in reset, because the upstream partner holds no credit
then. The first flit that the upstream can send, with the first credit, is
sampled at *H* + 4 at the earliest and is accepted. The table is empty after
reset, so that flit is a group-table write on any link whose data is to be
accepted. A data flit that arrives before its group is written is dropped with
an error, and its credit is returned.

The egress starts from ``EG_CREDITS`` credits at *H* + 2, and a flit needs no
credit pulse before it is sent. The downstream partner must take a flit from
edge *H* + 3 on. The earliest egress flit after reset is a one-flit shard
sampled at *H* + 8 or earlier behind a write of its group sampled at *H* + 4,
which the downstream samples at *H* + 14. The shard may be on the writing link
or on another one.

Every link partner must be reset by the same ``rst_n``, and its reset must end
no later than the block's. The upstream partner then holds no credit and counts
``ig_credit`` pulses from *H* + 3 on, and the downstream partner has an empty
buffer, owes no credit and takes flits from *H* + 3 on. A partner that is
not reset with the block would keep credits for entries that the reset
emptied, and both links would then count those credits twice.

``rst_n`` must be low at no fewer than 8 consecutive edges (*H* ≥ *R* + 8).
The pulse covers the reset pipeline (two edges) and the credit loop of each
link. The last flit and credit pulse that the block started before its reset
are sampled by a partner at *R* + 2, while the partner is still in reset. A
credit pulse that the downstream partner had already started for a flit sent
at *R* + 1 arrives within the egress credit loop of about 8 cycles (*Collective
chunk router specification*, section 4.2), at *R* + 8 at the latest, and the
block ignores ``eg_credit`` until *H* + 1.

During scan shift the link outputs carry scan data. The partners ignore the
links while ``scan_en`` is high, and a reset must follow shift before
functional traffic. The outputs carry no meaning from the first edge that
samples ``scan_en`` high until that reset, including the edges between the
fall of ``scan_en`` and the fall of ``rst_n``.

Management and scan
===================

``mgmt_error`` is the sticky OR of every check in section 10. It is registered
on a clock branch ahead of any clock gate and cleared only by reset.

``mgmt_idle`` is high when all of the following hold: every input register,
buffer and open chunk is empty, no link has a write pending, no ingress credit
is owed, every request register, bank pipeline and lane is empty, every slot
is free, and every egress port is idle with all ``EG_CREDITS`` credits home.
It follows this condition at most two edges late. After reset it rises once
every link has returned its credits (section 11).

In ``func`` mode ``scan_en`` is held at 0 and ``scan_in`` is ignored.
``scan_en`` is also the test enable of every clock gate, which includes the
gates of the egress receive-window entries, so gated flops shift with it.
``scan_out`` is tied low in the RTL and carries the chain outputs in the
netlist.
