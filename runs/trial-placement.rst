Trial placement at three lanes
==============================

The three-lane netlist (81,431 cells, 28,881 flops) was placed in the trial
outline of 3,240 x 2,160 um with the flow of this commit, from synthesis to
detailed placement, with the flops swapped for scan flops after the floorplan
and 40 chains stitched by location after global placement. Placement took 48
s, detailed placement with timing repair 22 s, and the whole of ``make all``
with the three timing reports, the floorplan check and the early sign-off run
8 minutes 44 seconds on 8 threads.

.. list-table:: Placed timing at the slow corner, ideal clocks
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - high_rate
     - +0.109
     - 0
     - 0
   * - low_rate
     - +1.553
     - 0
     - 0
   * - scan_shift
     - +3.481
     - 0
     - 0

The worst high_rate path is the line buffer's read, from the macro's clock
through ``A_DOUT`` (6.77 ns at the slow corner) to the read register beside
the macro:

::

   u_line_buffer.u_set0_ram0.u_macro/A_DOUT[28]     6.767    6.767 ^
   max_cap100444/X (sg13g2_buf_8)                    0.160    6.927 ^
   u_line_buffer.u_set0_ram0.rdata[28]$_DFF_P_/D     0.246    7.173 ^
   library setup time                               -0.479    7.281
   slack (MET)                                                0.109

This is the finding R11 of the plan review, and the register right at the
macro is what keeps it positive. Clock insertion, extracted wires and hold
are not in these figures.

.. list-table:: Floorplan check on the placed design
   :header-rows: 1

   * - Check
     - Result
   * - utilization at start
     - 45.5% of 5.176 mm2 (cells with scan flops 2.355 mm2)
   * - utilization placed
     - 48.5% (cells 2.509 mm2 after repair)
   * - seam lane regions
     - 68.2%, 69.2% and 68.3% dense
   * - bus stage bands
     - 25.4% and 25.6% dense, nothing else inside
   * - scan
     - 40 chains, longest 761 flops, each on one tree
   * - pins, layers, grid
     - every port on its edge and layer, signals on Metal2 to Metal5, nothing on TopMetal2

The utilization is below the 62% of the requirements because the trial
outline is the 7.0 mm2 cap. The outline is set from the synthesized area at
RTL freeze.

``signoff run --early`` on the placed DEF gave SIGNOFF PARTIAL with lock, sdc,
constrained and exceptions passing in all three modes:

::

   PASS  exceptions   3 of 3 items passed, 340 s
   PASS  constrained  26 of 26 items passed, 345 s
   PASS  sdc          35 of 35 items passed, 346 s
   figures: timed_endpoints=1.9533e+05 exceptions=36 excepted_endpoints=11812 max_delays_ns=8

Not run here: clock tree, routing, extraction, hold and the fast corner.
