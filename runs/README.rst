..
   ==========================================================================
   README.rst : table of implementation runs of ccr
   ==========================================================================

==========
ccr runs
==========

Each run below was made by the flow's stages on the RTL given, with 8
threads (14 for detailed routing) and seed 1. Setup figures are at the slow
corner (SS) in ``func`` and hold figures at the fast corner (FF), from the
last stage reached: ideal clocks and placement parasitics before the tree,
propagated clocks after it, and from the sign-off run's extracted timing
for pass-3 and closing-3. The overflow of place-2 comes from a trial global
route of its placed database, described in its record. The records beside
this table give the cause and fix behind each run that decided something.

.. table:: Runs

   ===========  ==============  ======================  ========  =========  ======  ========  ======  =======================================================
   Run          RTL             Stage reached           WNS (ps)  TNS (ps)   Hold    Overflow  DRC     Area
   ===========  ==============  ======================  ========  =========  ======  ========  ======  =======================================================
   place-1      uncommitted     placement, repaired     -28.1     -288.5     n/r     n/r       n/r     die 175.2 x 226.6 um, 149,851 cells, 58.0 %
   place-2      b8bc11f         placement, repaired     -2.9      -20.0      n/r     0         n/r     die 174.7 x 225.9 um, 139,495 cells, 56.7 %
   cts-trial    b8bc11f         tree, repair stopped    -119.1    -84,071    n/r     n/r       n/r     the place-2 database
   pass-1       c122ab7         global route, DRT stop  -349.0    -201,381   -24.4   0         n/r     die 175.446 x 228.150 um, 162,701 cells, 63.9 %
   pass-2       466fb82         DRT pass 6, stopped     -197.7    -135,495   -18.2   0         10,149  die 175.446 x 228.150 um, 162,481 cells, 64.0 %
   drt-trial    466fb82         DRT pass 5, trial       n/r       n/r        n/r     0         0       the pass-2 global route, new clock rule and rail stacks
   pass-3       466fb82         sign-off run            -213.9    -206,000   -20.8   0         0       die 175.446 x 228.150 um, 162,693 cells, 63.8 %
   cts-2        466fb82         tree and repair, trial  -137.3    -74,146    +3.9    n/r       n/r     the pass-3 placed database, one clock tree, 4 threads
   place-3      60ec471         placement, no repair    -491.3    -704,548   n/r     n/r       n/r     die 175.446 x 228.150 um, 187,482 cells, 73.5 %
   place-4      400f590         placement, no repair    -79.8     -49,158    n/r     n/r       n/r     die 175.446 x 228.150 um, 182,440 cells, 73.05 %
   pass-4       400f590         global route, stopped   -153.7    -161,744   -4.0    0         n/r     die 175.446 x 228.150 um, 80.00 % after the tree
   cts-3        400f590         tree and repair         -71.8     -73,210    +5.0    n/r       n/r     the place-4 database, scan chains by clock leaf, 78.28 %, 4 threads
   place-5      472768b         placement, no repair    -11.6     -238.4     n/r     n/r       n/r     die 175.446 x 228.150 um, 186,161 cells, 75.19 %, 4 threads
   pass-5       472768b         routed, no ECO          -54.5     -21,562    -21.4   0         0       die 175.446 x 228.150 um, 80.64 % after the tree; timing on global-route parasitics
   place-6      e9a4bbe         placement, no repair    -38.1     -1,981.6   n/r     n/r       n/r     die 175.446 x 228.150 um, 194,706 synthesized cells
   place-7      7c0a68e         placement, no repair    +17.3     0          n/r     n/r       n/r     die 175.446 x 228.150 um, 193,139 synthesized cells, 75.24 %, 5 threads
   cts-4        7c0a68e         global route            -38.4     n/r        n/r     0         n/r     the place-7 database, leaf groups re-hung, hold +4.9 ps and 80.61 % after the tree, 5 threads
   closing-1    7c0a68e         routed, ECO unfinished  -59.7     n/r        -20.3   0         0       clean clone of 92d3ac8, extracted before the ECO, 937 setup endpoints at SS
   closing-2    7c0a68e         routed, ECO unfinished  -32.9     n/r        -25.8   0         0       clean clone of 515dd39 (route stage on 5d1f999), extracted before the ECO, 272 setup endpoints at SS
   closing-3    af31dfa         sign-off run            -24.1     -214.9     +3.3    0         0       die 175.446 x 228.150 um, 197,396 cells, 80.73 %; clean clone of af31dfa (ECO and sign-off on 8aaf0e5, same netlist database); -45.4 ps before the ECO
   ===========  ==============  ======================  ========  =========  ======  ========  ======  =======================================================

``n/r`` means not reached. The DRC column gives the router's violations
after its last finished pass; pass-3's sign-off deck found five rules broken,
listed in its record. Area gives the die, the placed standard cells and
the utilization (cells, taps and macros over the core).

Records:

* ``place-1.rst``: the first full-size synthesis and placement.
* ``place-3.rst``: placement of the closure RTL batch, with its size, the egress paths and the admission slack per bank.
* ``place-4.rst``: placement after the egress take path change, from
  -491.3 to -79.8 ps.
* ``pass-4.rst``: the closure RTL through the tree and global route, the
  hold buffers, the clock rule at global route and the one-hot grant trial.
* ``place-5.rst``: placement with the bank's announcement in registers and
  the lane tags copied into each egress port, from -79.8 to -11.6 ps.
* ``place-6.rst``: placement with the ports' own stamp counters, at 8
  threads, -38.1 ps with the worst paths from the port's ``front`` register.
* ``place-7.rst``: placement with the egress window control kept by role,
  from -38.1 to +17.3 ps.
* ``cts-4.rst``: place-7 through the tree stage with the leaf groups
  re-hung onto the mean arrival, setup and hold met at the stage, and
  global route at -38.4 ps.
* ``closing-1.rst``: the first closing run from a clean clone, routed in
  75 minutes with no violation, setup -59.7 ps at SS extracted before the
  ECO, and the ECO stage's stop on DRT-1231.
* ``closing-2.rst``: the second closing run, with setup repaired with a
  margin after the tree and again at global route, from -49.4 to -6.4 ps
  at the end of the global-route stage, routed with no violation in
  3 h 17 min and -32.9 ps at SS extracted before the ECO, now in the banks'
  admission logic.
* ``closing-3.rst``: the third closing run, on the RTL with the look-ahead
  pull at the returning credit, the credit path in three placements, the
  tree stage at +8.0 ps and the global-route stage at -6.6 ps, the ECO
  stage from -45.4 to -24.1 ps with hold met, and the sign-off run.
* ``pass-5.rst``: place-5 through the tree and global route, the scan
  chains by clock leaf, hold left to the ECO stage, and the clock spread
  that now sets the worst paths.
* ``cts-3.rst``: pass-4's tree stage with the scan chains re-ordered by
  clock leaf, from 14,410 hold buffers to 4,353.
* ``place-2.rst``: placement after the egress and offer changes, timing met
  within 3 ps.
* ``sizing.rst``: cell counts per unit and the bank count.
* ``gather-throughput.rst``: the all-gather workload figure and an egress
  slot-choice experiment that was not taken.
* ``cts-trial.rst``: first clock trees on the place-2 database, the stock
  metrics stall, a false skew figure and the unbuffered scan enable.
* ``pass-1.rst``: the first full pass of the frozen RTL, from synthesis to
  the GDS and the whole sign-off run.
* ``pass-2.rst``: the second full pass with the SRAM pins on the track grid,
  the chain ends in the south rows, and the clock-tree and reset findings.
* ``pass-3.rst``: the third full pass, the first to finish routing and reach
  the GDS and the whole sign-off run, and the trial that took the tree's
  delay buffers out before repair.
* ``cts-2.rst``: one clock tree on pass-3's placement, the ungated registers'
  tree hung on the gates' tree, the clock wire estimate, and the full tree
  stage against pass-3 and its trial.
* ``eco-trial.rst``: the ECO stage after routing, tried on the flow's small
  ``gcd`` example and not yet on ccr.
