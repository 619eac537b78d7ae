Fourth whole sign-off run, freeze outline
=========================================

The layout of commit 2fb3bd9, the first in the freeze outline of 2,904 x
1,936 um, was built from an empty flow folder (``make gds power-sources``)
and judged by the whole sign-off run with ``--record`` on 8 threads, started
at that commit. It took about 2 h 44 min, of which the rule decks ran
2 h 41 min beside the other checks.

::

   PASS  slack        60 of 60 items passed, 1316 s
   PASS  gatesim      24 of 24 items passed, 1658 s
   FAIL  clocks       24 of 27 items passed, 2063 s
           fail slew/high_rate/typ_1p20V_25C: 158.24 ps (at most 150), u_clocks.u_vid_reset.stage1_q$_DFF_PN0_/CLK; 2 of 28881 pins over
   PASS  lvs          11 of 11 items passed, 2883 s
   PASS  ir           2 of 2 items passed, 3079 s
   PASS  drc          3 of 3 items passed, 9688 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kilrush_prc (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Every check but one passed in the new outline: the rule decks with 862
rules and no violation, LVS, static IR drop of 0.128% on VDD and 0.109% on
VSS at the 240 feed points of each net, the goals with the die area of
5,622,144 um2 at its limit, and slack in every mode at every corner.

.. list-table:: Sign-off slack, worst over the three modes (ns)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow
     - +0.071
     - +0.385
   * - typical
     - +1.792
     - +0.218
   * - fast
     - +2.387
     - +0.087

The worst setup path runs from ``g_lane[1].u_seam.s1_pixel[15]`` to
``s2_table_gain[10]`` in high_rate, and the worst hold path at the slow
corner into the gain table's SRAM data input.

The one failure is the clock slew check at the typical corner: the two flops
of the clk_vid reset synchronizer sit on the output of the clk_vid root mux
beside the bus spine buffer, and their clock slew is 158 ps against 150 ps.
The tree stage now puts registers on that output behind a buffer of their
own (commit 2775103). runs/signoff.csv is the sign-off command's own output
of this run, written by ``--record`` and committed unchanged.

The project's checks on the same layout: the floorplan check, the four-state
reset simulation and the scan shift simulation through all 40 chains passed.
The clock report failed on clk_core skew at the slow corner (0.750 ns in
high_rate, 0.752 ns in low_rate, limit 0.6 ns), and the route check on 41
gcells over capacity at the first global route; both stand in the pending
list (closure record).
