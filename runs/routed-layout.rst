First routed layout
===================

``make signoff`` at commit 2c4c4f4 rebuilt the level from synthesis to GDS in
the trial outline and then ran the sign-off command on it. The hold margin of
the repair after the tree was raised from 0.10 to 0.15 ns (the next commit)
while this run was at the repair after the clock tree, so global routing and
every later stage used 0.15 ns and the repair after the tree 0.10 ns. The
change followed a sign-off timing run on the layout before this one, whose
fast-corner hold missed by 17 ps at one scan path into a gain register
(``delay_yi[5]`` to ``g_row[90].row_gain[15]/SCD``) with a margin of only
5 ps at the SRAM inputs.

.. list-table:: Stage times on 8 threads
   :header-rows: 1

   * - Stage
     - Time
   * - floorplan to scan stitch
     - 8 s
   * - global placement
     - 78 s
   * - detailed placement with repair
     - 80 s
   * - clock tree
     - 80 s
   * - repair after the tree, slow and fast corners, all modes
     - 294 s
   * - global routing with repair and antenna repair
     - 105 s
   * - detailed routing
     - 53 s
   * - fill and final files
     - 36 s

Global routing left three gcell edges one track over their adjusted capacity,
each with free tracks, and detailed routing ended with no violation, no
antenna violation and no unrouted net.

.. list-table:: Routed timing from the flow's own extraction, worst slack in ns
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - high_rate
     - +0.112
     - +0.236
     - +2.426
     - +0.075
   * - low_rate
     - +0.757
     - +0.236
     - +2.497
     - +0.075
   * - scan_shift
     - +4.195
     - +0.236
     - +6.400
     - +0.075

Total negative slack is 0 in every mode and corner.

Clock trees
-----------

The clk_core tree is a designed trunk from the switch output
(``clk_core_root``) at the die centre, split into a west and an east half and
then into quarters, with register taps and gate taps below it. The stock tree
builder builds only the register taps, the bus bands and the clk_ring,
clk_osc and falling-edge trees. With the builder below the clock gates as
well, insertion was 3.07 to 3.12 ns and skew 1.2 ns, so the trees below the
gates are designed too, with buffers added until the register taps and the
SRAMs arrive with the gated registers. The ``clk_vid`` and ``clk_osc`` legs
from the pins to the switch measure 1,564 and 1,603 um.

The layout before this one, with the same tree, gave these figures from the
project's clock report (``make clock-report``, extracted wires, no OCV
derates, SRAM clock pins included):

.. list-table:: Clock insertion and skew in ns, layout before this run
   :header-rows: 1

   * - Corner
     - high_rate clk_core
     - low_rate clk_core
     - rate modes apart
     - bus flops
   * - slow
     - 2.285 to 2.747, skew 0.462
     - 2.321 to 2.782, skew 0.461
     - 0.035
     - at most 1.538, skew 0.071
   * - typical
     - at most 1.817, skew 0.328
     - at most 1.836, skew 0.326
     - 0.019
     - at most 0.995, skew 0.049
   * - fast
     - at most 1.265, skew 0.244
     - at most 1.274, skew 0.242
     - 0.009
     - at most 0.685, skew 0.040

The report fails, as it must, on a copy of the layout whose west trunk root is
a ``sg13g2_buf_1`` in place of the ``sg13g2_buf_16``: 4.12 ns insertion and
1.83 ns skew.

Project checks on the routed netlist
------------------------------------

The same flow was run again at commit 15e5409 with the hold margin at
0.15 ns from the start, as CI runs it, into a second flow folder. Its route
check passed with no router violation, no unrouted net and no negative slack
in the flow's own timing. On that routed netlist:

- ``make scan-sim`` shifted a pattern through all 40 chains in test mode
  (longest 761 flops) with no wrong or unknown bit: SCAN PASS. Before the
  loss flop was gated by ``test_mode`` (commit bc24678), chains 20 and 26 lost
  half their bits, because that scan flop cleared the vid leg and the host
  guard asynchronously while patterns shifted through it.
- ``make reset-sim`` passed in four states on the RTL in the high-rate,
  low-rate and clk_vid-absent cases: no control output is unknown after
  reset, and clk_core_px runs at its source's period.
- ``make equivalence`` proved the routed netlist of the sign-off run equal to the
  RTL with ``scan_en`` held at 0 and the scan outputs left out.
