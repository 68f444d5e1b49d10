..
   ==========================================================================
   place-5.rst : placement with registered announcements and local lane tags
   ==========================================================================

====================================================================
place-5: placement with registered announcements and local lane tags
====================================================================

Run pass-4 missed setup by 153.7 ps on global-route parasitics. Its worst
paths started at two kinds of bank register and crossed SRAM column 1 into
the egress ports. A bank's lane tag register reached the first egress gate
of port 7 about 180 ps after its clock, from bank 0's band at y = 191 um to
port 7's logic at y = 60 um, and some 20 gate levels of window match, send
and data select followed. A bank's grant register selected the claimed
slot's fields from the slot table for the announcement (``ready``) and left
the bank at 908 ps toward eight ports, where 550 ps of offer logic followed.

Two RTL changes followed, with the same cycle behaviour (all 12 testbench
runs pass with every figure unchanged, coverage and mutants pass):

* e4d1e00: the bank loads every announcement field into a register at the
  grant edge, from the granted request and from values formed per request
  register ahead of the grant, and assertions compare them with the slot
  table in every announcement cycle. The request register's clock gate takes
  a registered enable, and the reduce lane's alignment shift comes from the
  exponents alone.
* b5c5ea4: every egress port keeps its own copy of each bank's lane tag
  register, loaded from the tag that the bank's register loads, so that only
  the lane data crosses the column in the cycle that uses it. An assertion
  compares the copy with the bank's tag in every cycle, and it was seen to
  fail when one copied bit was inverted.

The run placed RTL 472768b (the same RTL as 2058179) in the frozen outline
with ``make place``, 4 threads and seed 1, while other runs shared the
machine. The figures come from an OpenSTA session on ``3_place.odb`` with
``ccr_func.sdc`` and ``ccr_func_mode.sdc`` (``scan_en`` at 0), ideal clocks
and placement parasitics at SS, from ``make admission-report`` on
``3_place.odb`` and from ``make check-floorplan``.

Timing
======

The following table compares the placement with run place-4.

=====================================  ==================  ==================
Figure                                 place-4             place-5
=====================================  ==================  ==================
synthesized cells                      183,717             193,844
bank cells (4 banks)                   101,395             110,252
egress cells (8 ports)                 47,277              48,547
flops                                  26,364              27,424
placed cells                           182,440             186,161
utilization at start / placed          67.40 / 73.05 %     70.74 / 75.19 %
WNS in ``func``                        -79.8 ps            -11.6 ps
TNS in ``func``                        -49,158 ps          -238.4 ps
violating endpoints                    1,638               27
admission slack, banks 0 to 3 (ps)     +78.5, +113.6,      +119.5, +122.9,
                                       +120.3, +105.5      +90.0, +87.3
=====================================  ==================  ==================

Every violating endpoint is an egress ``offer`` register. The worst path
starts at a bank's stamp counter (``next_stamp``), which leaves the bank at
189 ps, and runs through the port's pairwise stamp compares (a chain of
five ``MAJx2``), its pick and its offer update to 952.7 ps::

   g_bank[0].u_bank/next_stamp[1]$_SDFF_PN0_/QN     74.6
   place29673/Y (BUFx5)                            188.9
   g_egress[0].u_egress/_07504_/Y (MAJx2)          305.0
   g_egress[0].u_egress/_07626_/Y (AOI211x1)       541.8
   g_egress[0].u_egress/_07914_/Y (NOR3x1, 15)     783.4
   g_egress[0].u_egress/offer[8]$_SDFFE_PN0P_/D    952.7   slack -11.6

Every admission now clears the aim of +80 ps at placement. Its worst paths
start at the ingress buffers' read pointers.

The placed database is pictured in ``place-5.png``, written by ``make
place-report``.

Not run
=======

The tree stage follows in the same build. The start utilization, 70.74 %
against 53 %, stays listed as ``floorplan_utilization_start``.
