..
   ==========================================================================
   gather-throughput.rst : all-gather workload figure and slot choice
   ==========================================================================

=============================================
All-gather throughput and egress slot choice
=============================================

The workload run prints ``FIGURE gather_link_pct 69.89`` (``signoff run
signoff/ccr.toml --only lock,design,bench``), against a goal of at least 98.
The reduce figure is 100.

A trace of the all-gather window shows the banks using 3.9 of their 8 read
ports per cycle. The links lose time in three ways. On average 0.87 of the four
banks have no port pulling from them while about 0.38 carry three or more
slots, so some banks run out of read ports. About 0.92 pulls per cycle go
unanswered and each costs several cycles before the retry arrives. A slow last
shard also holds back the testbench's next collective.

Ports share a read only when they reach the same row in the same cycle, which
happens when they serve the same shard in lockstep. The egress picks its next
slot round robin over banks, lowest slot first, so ports drift apart. Several
slot-choice rules were tried on a private copy of the RTL with the twelve runs.

=========================================================  ===============
Variant (workload run)                                     gather_link_pct
=========================================================  ===============
round robin over banks, lowest slot (as built)             69.89
oldest offer across banks, lowest slot in a bank           59.28
oldest first with exact 16-bit claim stamps                85.80
the same with 10-bit stamps                                66.10
each bank offers its two oldest slots, 16-bit stamps       87.69
=========================================================  ===============

Only exact claim order in every bank and across banks keeps the ports in
step, and it cost about 26,000 cells a bank in the form that worked. The
change was not taken, and the goal stays open in ``signoff/pending``. A
variant with other slot-choice timing also showed one port waiting about 110
cycles for a row, because the bank's pull pick is round robin over ports that
request only now and then. No run covers that case.
