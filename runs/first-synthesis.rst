First synthesis and the lane count
==================================

The first synthesis of the full RTL ran at commit 1a6fc9f with ``LANES`` at 4,
at the slow corner with the high_rate constraints (8 ns), flat, registers kept
by name. The area with scan flops counts every flop at the area of
``sg13g2_sdfrbpq_1`` (63.504 um2), since flops are swapped after the
floorplan.

::

   standard cells                            95449
   standard-cell area                    2402172.5 um2
   flops                                     36785
   flop area                             1802053.0 um2
   standard-cell area with scan flops    2936114.1 um2
   macros                                       12
   macro area                            1700615.0 um2
   worst setup slack                       -1.3775 ns

The sizing rule of the specification (section Sizing rule) allows 2.86 mm2 of
cells with scan flops, 62% of the 4.62 mm2 left for cells in the trial outline
after the stacks with their channels, the bus bands and the switch site. Four
lanes need 2.94 mm2, 2.7% over, so ``LANES`` is 3. The plan's first form of
the rule, 62% of all core area less SRAM (3.22 mm2), would have passed four
lanes that fill their regions to about 91% before clock and hold buffers.

.. list-table:: Synthesis at both lane counts
   :header-rows: 1

   * - ``LANES``
     - cells
     - cell area with scan
     - flops
     - worst slack
   * - 4
     - 95,449
     - 2.936 mm2
     - 36,785
     - -1.38 ns
   * - 3
     - 76,617
     - 2.311 mm2
     - 28,821
     - -1.33 ns
   * - 3 (kept)
     - 81,431
     - 2.354 mm2
     - 28,881
     - -1.29 ns

The last row keeps the boundaries of the seam lanes and bus stages, so that
their cells carry instance paths for the placement regions. It costs 6% more
cells, mostly because equal registers are no longer shared between lanes. This
is the netlist the layout flow takes.

At three lanes the design has 81,431 cells against the estimate of 105,000,
which assumed four lanes. The specification's planned size is corrected to
about 82,000 synthesized cells, with 15 to 20% more expected from the clock
tree, hold and timing repair.

The worst paths at synthesis are in the seam lanes, from the class and gain
registers through the blend weight and the gain multiply. Synthesis's own
layout estimate reports the clock met with 0.25 ns to spare, and placement
with timing repair decides.
