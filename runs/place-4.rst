..
   ==========================================================================
   place-4.rst : placement after the egress take path change
   ==========================================================================

=================================================
place-4: placement after the egress take path change
=================================================

Run place-3 missed setup by 491.3 ps on a path from an egress port's
``take`` register into the bank, through the announcement's older bit and
back into the port's pick, offers and windows. The bank's older bit left out
a slot whose take reached the bank in the same cycle, so each take made a
round trip through the bank within one cycle. The RTL of commit 400f590 has
the bank count, from its registers alone, up to two older slots per port,
and the port reads the second count in the cycle in which its own take
reaches the bank. The port's pick also compares the four stamps pairwise
ahead of the known bits. Behaviour is unchanged, which the testbench (all 12
runs with the same figures) and the slot model's new invariant on takes
show.

The run placed that RTL (unchanged in 3825091) in the frozen outline with
``make place``, 8 threads and seed 1, while CI and other runs shared the
machine. The figures come from an OpenSTA session on ``3_place.odb`` with
``ccr_func.sdc`` and ``ccr_func_mode.sdc`` (``scan_en`` at 0), ideal clocks
and placement parasitics at SS, from ``make admission-report`` and from
``make check-floorplan``. The placement stage has no timing repair.

Timing
======

The following table compares the two placements.

=====================================  ============  ============
Figure                                 place-3       place-4
=====================================  ============  ============
synthesized cells                      184,281       183,717
egress cells (8 ports)                 48,656        47,277
placed cells                           187,482       182,440
utilization at start / placed          67.38 / 73.5  67.40 / 73.05 %
WNS in ``func``                        -491.3 ps     -79.8 ps
TNS in ``func``                        -704,548 ps   -49,158 ps
admission slack, banks 0 to 3 (ps)     +78.3, +76.3, +78.5, +113.6,
                                       +77.9, +72.1  +120.3, +105.5
=====================================  ============  ============

The violating endpoints by register are these (count and worst slack)::

   g_egress[*].u_egress/offer[*]          894    -79.8
   g_egress[*].u_egress/pipe[*]            94    -64.3
   g_egress[*].u_egress/have_low/high[*]   60    -59.2
   g_egress[*].u_egress/info[*]           331    -55.2
   g_egress[*].u_egress/pull[*]            57    -54.9
   g_egress[*].u_egress/take[*]            33    -48.1
   g_bank[*].u_bank/g_lane[*].u_reduce_lane/align_shift  28  -33.5
   g_egress[*].u_egress/link_data[*]       13     -8.8

The worst path now starts at a bank's ``grant_q_slot`` register, selects the
granted slot's map for the announcement's ``want`` bits (465 ps at the bank's
edge, with buffers across SRAM column 1) and ends in the port's offer update
at 1,020.6 ps. The pipe and window paths start at the lane registers. These
are the paths that timing repair after the tree must close; the admission
now clears its aim of +80 ps in banks 1 to 3, and bank 0 is 1.5 ps under it.

The placed database is pictured in ``place-4.png``, written by ``make
place-report``: ingress on the west, banks and the two SRAM columns in the
middle, egress on the east.

Not run
=======

The tree, global route and later stages follow in the same build. The start
utilization is still listed as ``floorplan_utilization_start``.
