First whole sign-off run
========================

``make signoff`` at commit 2c4c4f4 rebuilt the level from synthesis to GDS
(runs/routed-layout.rst) and ran ``signoff run signoff/kilrush_prc.toml``
whole on it, with 8 threads. The checks below had reported when this record
was written; the others were still running, and the record says so rather
than guess their outcome.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    6 of 6 items passed, 144 s
   PASS  placement    3 of 3 items passed, 223 s
   PASS  grid         7 of 7 items passed, 361 s
   PASS  antenna      1 of 1 items passed, 364 s
   PASS  equiv        6 of 6 items passed, 588 s
   PASS  crossings    14 of 14 items passed, 693 s
   PASS  bench        18 of 18 items passed, 930 s
   PASS  coverage     3 of 3 items passed, 939 s
   PASS  parasitics   3 of 3 items passed, 1175 s
   FAIL  electrical   22 of 28 items passed, 1177 s
   PASS  corners      15 of 15 items passed, 1213 s
   FAIL  slack        56 of 60 items passed, 1216 s
   PASS  macros       11 of 11 items passed, 1497 s
   PASS  power        5 of 5 items passed, 1677 s
   PASS  exceptions   3 of 3 items passed, 2104 s
   FAIL  clocks       25 of 27 items passed, 2108 s
   PASS  constrained  26 of 26 items passed, 2111 s
   PASS  sdc          35 of 35 items passed, 2112 s

When this record was last written (06:22, 62 minutes into the run) these
checks had not reported: rtl, gatesim, mutants, routing, ir, drc, lvs,
goals, faults and record. DRC with the kit's extra rules and LVS in Magic
were running. Their outcome is not known here, and the run is not a
sign-off until they have reported.

Misses
======

Each miss stands in signoff/pending with its figure and cause.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - setup, high_rate, slow corner
     - -0.007 ns at 1 of 59,603 endpoints
     - the line buffer's read from ``u_set0_ram1`` ``A_DOUT[44]`` to its read
       register: the macro's 6.77 ns clock to output leaves no room for the
       extracted wire, so the register must sit at the pin
   * - hold, all modes, fast corner
     - -0.082 ns at 21 endpoints, 0.56 ns in all
     - scan data into the seam lanes' gain registers (``out_rate[7]`` to
       ``g_row[88].row_gain[17]/SCD``); the flow's own extraction reads
       these paths about 0.1 ns better than sign-off's, so the 0.15 ns hold
       margin was not enough
   * - port skew, scan_shift, slow and typical corners
     - 1.89 ns from the mean against 1.2 ns (121 of 698 port registers) at
       slow, 1.29 ns at typical
     - in shift, scan_clk reaches the short clk_osc, clk_vid and clk_ring
       trees about 1.9 ns before the mean of the clk_core tree; the trees are
       balanced only for the functional modes
   * - slew, every mode, slow and typical corners
     - 0.98 ns against 0.595 ns (slow), 0.60 ns against 0.476 ns (typical)
     - one pin, ``u_line_buffer.u_set1_ram0`` ``A_DIN[3]``, driven over a long
       wire into the south-west stack with no buffer

The flow's route check passed the same layout with no negative slack, so the
difference lies between the flow's extraction and sign-off's. The timing
misses are small and local, and the next step is a scripted ECO stage on the
routed database: a buffer at the SRAM data pin, hold delay cells on the 21
scan paths, the read register moved to the macro pin, and delay on the short
trees' scan_clk legs so that shift sees the trees balanced.

The power check ran the workload at clk_osc 25 ns, where the high_rate mode
signs it off at 23.8 ns; the figure is noted, not failed.
