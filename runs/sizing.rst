..
   ==========================================================================
   sizing.rst : cell counts per unit and the bank count
   ==========================================================================

==================================
Sizing: cell counts and bank count
==================================

The hierarchical statistic of the place-2 synthesis (``flow/unit_cells.tcl``
on the flow's ``synth_stat.txt``, RTL b8bc11f, ABC off, LVT and SLVT) gives
the counts in the following table.

===========  ======  ===============  ========  ===============
Unit         Copies  Cells per copy   Total     Flops per copy
===========  ======  ===============  ========  ===============
bank         4       20,192           80,769    2,390
egress       8       3,892            31,143    449
ingress      8       2,207            17,662    653
group table  1       11,559           11,559    289
error        1       15               15        1
top          1       41               41        1
total                                 141,189   18,667 in all
===========  ======  ===============  ========  ===============

Of these, 13,209 are buffers and 27,733 are SLVT. The same RTL mapped by
Yosys with ABC (LVT only, no placement) came to 105,008 cells, so about a
quarter of the count follows the mapping and not the function.

The requirements estimate about 50,000 placed cells. The bank count is the
parameter that moves the size most, and the rule for the trial netlist was to
take the count within 3 to 5 that comes nearest to 50,000. Three banks would
save about 20,000 cells (about 121,000 in all), four give 141,000 and five
about 161,000, so three is nearest. The bank count stays at 4 all the same.
The all-gather requirement keeps eight egress links busy, which needs eight
rows read per cycle unless several ports share a read. Three banks have six
SRAM read ports, and the workload run shows that shared reads are rare, so
three banks could not meet that requirement even in principle. Five banks
would move the count further from the estimate. A trial build with three banks also failed ten of
the twelve testbench runs, because the testbench's group tables hold only the
slots that four banks need; that was not pursued.

The design stays about 2.8 times the estimate at any legal bank count. The
main contributors are the bank's local logic (request registers, 16-slot
state and its selects, offers and pulls, about 16,000 cells a bank), the
group table's eight checked write ports (about 11,500) and the egress
receive windows.
