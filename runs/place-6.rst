..
   ==========================================================================
   place-6.rst : placement with the ports' own stamp counters
   ==========================================================================

=====================================================
place-6: placement with the ports' own stamp counters
=====================================================

Every violating endpoint of run place-5 (27, worst -11.6 ps) was an egress
offer fed by a bank's stamp counter across SRAM column 1. Commit e9a4bbe
makes each port stamp announcements from its own copy of the counter, with
the same cycle behaviour (all 12 testbench runs with the same figures, an
assertion that holds the copies equal, and the mutant check passing on
0e088df).

The run placed the RTL of e2db59c (that of e9a4bbe) with ``make place`` at
8 threads and seed 1, while CI shared the machine, and was timed as
place-5 (OpenSTA on ``3_place.odb``, ``func``, ideal clocks, SS) and by
``make admission-report``.

=====================================  ===================  ===================
Figure                                 place-5, 4 threads   place-6, 8 threads
=====================================  ===================  ===================
WNS in ``func``                        -11.6 ps             -38.1 ps
TNS in ``func``                        -238.4 ps            -1,981.6 ps
violating endpoints                    27                   143
admission slack, banks 0 to 3 (ps)     +119.5, +122.9,      +71.6, +76.0,
                                       +90.0, +87.3         +76.7, +51.8
=====================================  ===================  ===================

No violating path starts at a stamp counter any more. The worst now start
at the port's own ``front`` register and end in its offers (129 endpoints,
-38.1 ps), and a few end in ``have_low``, ``have_high``, ``link_data`` and
``info``. The two placements differ in thread count as well as in RTL, so
the change in the figures cannot be laid on the stamp change alone: the
admission paths, which the change does not touch, lost 17 to 47 ps between
the two runs. The change is kept, because it takes a column crossing off
the offer paths, and the offer logic behind ``front`` is the next egress
path to shorten. The runs to come are at 8 threads.
