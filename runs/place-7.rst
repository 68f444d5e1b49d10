..
   ==========================================================================
   place-7.rst : placement with the egress window control kept by role
   ==========================================================================

=========================================================
place-7: placement with the egress window control by role
=========================================================

Run place-6 missed setup by 38.1 ps with ideal clocks. Every worst path
started at an egress port's ``front`` register, which selected the front
window's lane, row and end state and then passed about 21 gate levels of
send, skip, window swap and slot pick into the offers (129 endpoints),
``have_low``, ``have_high``, ``link_data`` and ``info``.

Two RTL changes followed, with the same behaviour at the ports (all 12
testbench runs pass with every figure unchanged, and coverage and mutants
pass on 7c0a68e):

* 261fb12: the control state of the two windows is kept by role, front and
  next, and moves across when they swap, so ``front`` selects nothing ahead
  of the send. A register ``front_set`` names the data set that holds the
  front window, and ``front_rows`` holds its four rows, so that the lane
  compares are equalities. The lane terms are formed per lane and selected
  last, and the offers are formed for a slot taken and not taken.
* 7c0a68e: the pick is formed for each of the 16 sets of known banks, and
  the known bits select among them.

The run placed RTL 7c0a68e in the frozen outline with ``make place``, 5
threads and seed 1, while a detailed route shared the machine, and was timed
as place-6 (OpenSTA on ``3_place.odb``, ``func``, ideal clocks, placement
parasitics, SS) and by ``make admission-report`` and ``make
check-floorplan``, which gives 75.24 % of the core for cells and macros
after placement and lists the start utilization against 53 %. Place-6's
start figure is that of CI's check on the same RTL (92f22e8).

The following table compares the two placements.

=====================================  ===================  ===================
Figure                                 place-6, 8 threads   place-7, 5 threads
=====================================  ===================  ===================
synthesized cells                      194,706              193,139
egress cells a port                    6,187                5,995
WNS in ``func``                        -38.1 ps             +17.3 ps
TNS in ``func``                        -1,981.6 ps          0
violating endpoints                    143                  0
admission slack, banks 0 to 3 (ps)     +71.6, +76.0,        +51.1, +58.3,
                                       +76.7, +51.8         +76.6, +73.3
start utilization                      70.93 %, CI          70.80 %
=====================================  ===================  ===================

The worst paths now run inside an egress port from ``lane_select`` to
``pull`` (+17.3 ps), and in a bank from the granted slot register to
``answer_served`` (+21.7 ps)::

   Startpoint: g_egress[6].u_egress/lane_select[0]$_SDFFE_PN0P_
   Endpoint: g_egress[6].u_egress/pull[11]$_SDFF_PP0_
                   17.3   slack (MET)
   Startpoint: g_bank[3].u_bank/grant_q_slot[1]$_DFF_P_
   Endpoint: g_bank[3].u_bank/answer_served[7]$_DFF_P_
                   21.7   slack (MET)

The admission slack stays short of the +80 ps per bank that the closure aims
at before the tree, and the worst admission paths of banks 0 and 1 start at
ingress 5's read pointer. The two runs differ in thread count as well as in
RTL, so the admission figures, which the change does not touch, cannot be
compared between them. The tree stage of this placement is recorded in
run cts-4.
