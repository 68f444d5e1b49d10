..
   ==========================================================================
   place-1.rst : first full-size synthesis and placement
   ==========================================================================

=======================================
place-1: first synthesis and placement
=======================================

The first run took the whole RTL through synthesis (ABC off, adders left to
Yosys, LVT with SLVT allowed), the floorplan, scan insertion and stitching,
global and detailed placement and the flow's post-placement timing repair.
The RTL was the working tree before the first RTL commit, so the run can't be
repeated from a commit. It gave 145,270 synthesized cells and 149,851 placed
cells, against the estimate of about 50,000.

Before repair the worst path ended at the egress pull register::

   [INFO RSZ-0099] Repairing 1291 out of 1291 (100.00%) violating endpoints...
          0* | ... | -146.043 | -23763.9 | -31497.8 | 1291 | g_egress\[3\].u_egress/pull\[7\]$_SDFF_PP0_/D
       3100* | ... |  -25.307 |  -1502.1 |   -347.1 | 1291 | g_egress\[0\].u_egress/pull\[7\]$_SDFF_PP0_/D

The path ran from a bank's slot state through the combinational offer, about
31 cells, into the egress slot choice and its pull register. The offer is
combinational by design, because a port must select a newly claimed slot at
the next edge to catch its first row from the write-through. The fix was made
in the egress: the next slot is chosen while the current one drains, and each
receive window keeps its bank one-hot for the lane select, which shortened the
path and cut the egress from about 4,700 to about 3,900 cells.

Global placement took 1,003 s and timing repair 48.5 minutes at this size.

===============  =========  =========
Figure           Before     After
===============  =========  =========
WNS              -146.0 ps  -28.1 ps
TNS              -31.5 ns   -0.29 ns
===============  =========  =========

Not run: clock tree, routing, hold, shift mode, IR drop.
