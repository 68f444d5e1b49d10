..
   ==========================================================================
   gather-throughput.rst : all-gather workload figure, packing and order
   ==========================================================================

=============================================
All-gather throughput and egress slot order
=============================================

The workload run of the testbench measures ``FIGURE gather_link_pct``, the
busy share of the eight egress links over the all-gather window, against a goal
of at least 98. On main (commit 523bfd4) it printed 69.89. The RTL of commit
dce796c packs two shard flits per row, reads rows half by half, orders the
egress slots by readiness and picks pulls fairly, and the same run prints
98.35. Every figure below comes from ``make bench-local`` with the testbench
of main, and the split by cause from a probe of the egress and bank state
added to a copy of the testbench outside the repository.

Cause and fix
=============

With one flit per row, eight ports that each pull their own rows need all
eight SRAM read ports in every cycle. The probe split the lost link cycles of
the window as follows: 27.43 points waiting for a row that was written but not
yet pulled or answered, 2.16 with no slot taken, and 0.52 waiting for the
write. The ports took slots round robin over banks, lowest slot first, so
they rarely read the same row in the same cycle. Several slot-choice rules were
tried on that RTL first. They count as one attempt, and the best reached 87.69
with exact 16-bit claim stamps, as given in the following table.

=========================================================  ===============
Variant on one flit per row (workload run)                 gather_link_pct
=========================================================  ===============
round robin over banks, lowest slot (main)                 69.89
oldest offer across banks, lowest slot in a bank           59.28
oldest first with exact 16-bit claim stamps                85.80
the same with 10-bit stamps                                66.10
each bank offers its two oldest slots, 16-bit stamps       87.69
=========================================================  ===============

The second attempt follows the changed plan. A shard row holds two flits,
each written alone under one of two write-mask nets, so a read serves a port
for two cycles and the four banks can read twice what the links need. The
ports take ready slots in one common order of readiness (pair bits within a
bank, 10-bit stamps across banks), so that ports reach the same rows together
and one read or one write-through serves several. Each port holds four rows
per slot window and may pull the row four beyond, which leaves time to repeat
one refused pull, and each SRAM picks pulls in two round-robin classes with
refused ports first. The specification, sections 3.5 to 3.7 and 4.5, gives the
rules.

Results
=======

The figures of the runs before and after are given in the following table.

======================================  ==========  ===========  ====
Figure                                  523bfd4     dce796c      Goal
======================================  ==========  ===========  ====
``gather_link_pct`` (workload)          69.89       98.35        98
``reduce_bank_pct`` (workload)          100.00      100.00       98
``gather_latency_cycles`` (latency)     6           6            9
``reduce_latency_cycles`` (latency)     12          12           12
all-gather window                       2,871       1,966
======================================  ==========  ===========  ====

The following table splits the link cycles of each window by what an idle
link waited for, in percent of the window.

=========================================================  ======  =====
Link cycles                                                Before  After
=========================================================  ======  =====
a flit sent                                                69.89   98.35
a row written but not yet pulled or answered (read ports)  27.43   1.64
no slot taken (slot choice)                                2.16    0
a row not yet written                                      0.52    0
no credit                                                  0       0
=========================================================  ======  =====

Of the 1.64 points left, 1.61 are links waiting for a pull that was refused
and is being repeated, and 0.03 for a pull on its way. In the window the banks
made 4,095 reads, 840 pulls were served by an answer already on its way, 458
pulls lost the pick to another port's row on the same SRAM, and 408 answers
were dropped for a shard write-through of the next collective. A refusal costs
link cycles only when the repeat comes too late for its row.

Two changes of the repeat rule were measured and not taken. Repeating only
pulls that the bank reported as refused, with a refusal signal from each bank,
gave 97.30, because rows that a port dropped itself then waited four cycles.
Giving a refused pull of the next window priority over the current window's
pulls gave 96.27.

Wait for a row
==============

The same probe timed every pull from its first refusal to the answer that
served it, in every run. In the all-gather phase of the workload run no pull
waited longer than 8 cycles, against about 110 seen before. The longest waits
are in reduce traffic, given in the following table. There a port's repeated
pull of a result row can meet a reduce read at every try, because a port
repeats only its latest unanswered pull in every cycle. This is listed as open
in the specification, section 10.4.

=========  =========  ==================================
Run        Refusals   Longest wait after the first refusal
=========  =========  ==================================
workload   579        72 cycles (reduce phase, bank 1)
reuse      150        28 cycles
random 2   106        24 cycles
starve     172        20 cycles
random 1   148        20 cycles
random 3   71         18 cycles
hazard     209        12 cycles
errors     606        12 cycles
table      51         9 cycles
=========  =========  ==================================

A testbench run that measures this wait from the pins has not been written.

Cost
====

The flow's synthesis (``make synth``, ``synth_units.txt``) gives the counts in
the following table for main and for dce796c.

=======================  ===============  ===============  ==============
Unit                     523bfd4          dce796c          Change
=======================  ===============  ===============  ==============
bank, per copy           20,351           24,291           +3,940
egress port, per copy    3,510            5,971            +2,461
design                   143,641          179,088          +35,447
flops                    18,899           24,523           +5,624
=======================  ===============  ===============  ==============

The design is 24% above the planned 145,000 cells. In each port the receive
windows hold 512 data flops against 256, and the offers, the pull choice and
the pipeline of pulls add the rest. In each bank the order (ports not yet
taken, stamps and pair bits, 408 flops), the search unit, the 64-bit lanes and
the pull pick with its repeat filter and two classes add most of it.

What failed or went unchecked
=============================

The reset run of the testbench fails on dce796c, because it expects the
outputs low one edge after ``rst_n`` is sampled low, and the local reset
registers of the bank and egress take one more edge. With those registers
bypassed in a copy, the reset run passes. Yosys merges the local reset
registers of all units when it flattens the design, because ``(* keep *)``
marks the wire and not the flop, while the flow's hierarchical synthesis keeps
one per unit. No placement, timing or route was run on this RTL, so the
clock-gate enables, the track budget over SRAM column 1 and the paths through
the announcements and the pick are not yet checked.
