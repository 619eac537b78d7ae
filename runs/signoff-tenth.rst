Tenth whole sign-off run, the layout with the clock balance
===========================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 3d16352 rebuilt the level in
a fresh clone beside the locked limits, with an empty build folder, on 8
threads. It is the first whole run of the layout with the spare groups, the
clk_core slots and the clock balance stage, and the ECO stage's buffer
sizing. The rebuild gave the same routed DEF as the flow's own run (sha256
d1d220025555), and the rebuilt check found the committed views equal to
the ones it built.

::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  gatesim      24 of 24 items passed, 721 s
   PASS  electrical   28 of 28 items passed, 866 s
   PASS  slack        60 of 60 items passed, 875 s
   PASS  lvs          11 of 11 items passed, 1416 s
   FAIL  clocks       24 of 27 items passed, 1628 s
     fail slew/high_rate/typ_1p20V_25C: 165.62 ps (at most 150),
       u_line_buffer.u_set1_ram1.rdata[22]$_DFF_P_/CLK; 2 of 28881 pins over
   PASS  ir           2 of 2 items passed, 1758 s
   PASS  routing      6 of 6 items passed, 1940 s
   PASS  mutants      2 of 2 items passed, 2233 s

All other checks that had reported passed as well (design, size, placement,
structure, grid, bench, equiv, macros, coverage, antenna, crossings,
parasitics, corners, power, rtl, exceptions, constrained, sdc). The clocks
check failed on the clock slew of two registers at the typical corner, the
same in all three modes: the leaf net ``clk_core_tap_0_0_2_2`` of a
register tap's tree clocks read-data registers of two line-buffer SRAMs
(``u_set1_ram0`` and ``u_set1_ram1``), which stand in two stack channels
about 250 um apart, so its wire gives 165.6 ps against the 150 ps limit.
The tree's leaf grouping by location put them on one leaf in this
placement; on the release 1.1 layout the clocks check passed.

The run had not reached the end of the rule decks (which run the kit's extra
rules on a run without ``--release``) when the work was landed, so the drc,
goals and record results and the verdict are not known, and runs/signoff.csv
was not rewritten: it still holds release 1.1's figures. The project's own
checks, which run after sign-off, had not run either.

This layout is not signed off. Release 1.1 stays the signed-off release.
