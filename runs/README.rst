..
   ==========================================================================
   README.rst : table of implementation runs of ccr
   ==========================================================================

==========
ccr runs
==========

Each run below was made by ``make place`` (or the stage named) on the
commit given, with 8 threads and seed 1, at the slow corner (SS) in ``func``
with ideal clocks and placement parasitics. Hold and DRC are not reached
before routing. The overflow of place-2 comes from a trial global route of its
placed database, described in its record. The records beside this table give the cause and fix
behind each run that decided something.

.. table:: Runs

   ===========  ==============  ======================  ========  =========  ======  ========  =====  ==============================================
   Run          RTL             Stage reached           WNS (ps)  TNS (ps)   Hold    Overflow  DRC    Area
   ===========  ==============  ======================  ========  =========  ======  ========  =====  ==============================================
   place-1      uncommitted     placement, repaired     -28.1     -288.5     n/r     n/r       n/r    die 175.2 x 226.6 um, 149,851 cells, 58.0 %
   place-2      b8bc11f         placement, repaired     -2.9      -20.0      n/r     0         n/r    die 174.7 x 225.9 um, 139,495 cells, 56.7 %
   ===========  ==============  ======================  ========  =========  ======  ========  =====  ==============================================

``n/r`` means not reached. Area gives the die, the placed standard cells and
the utilization (cells, taps and macros over the core).

Records:

* ``place-1.rst``: the first full-size synthesis and placement.
* ``place-2.rst``: placement after the egress and offer changes, timing met
  within 3 ps.
* ``sizing.rst``: cell counts per unit and the bank count.
* ``gather-throughput.rst``: the all-gather workload figure and an egress
  slot-choice experiment that was not taken.
