Eleventh whole sign-off run, the gap-split clock tree
=====================================================

``make signoff SIGNOFF_ARGS=--record`` at commit bd5a745 rebuilt the level in
a fresh clone beside the locked limits, with an empty build folder, on 8
threads, in 105 minutes. The layout differs from the tenth record's in one
step: the clock stage now splits a tree's sinks at a gap of 40 um or more
(clock balance record, Leaf groups across a gap). The rebuild gave the same
routed DEF as the flow's own run (sha256 6eedde779ccf), and the rebuilt
check found the committed views equal to the ones it built.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  slack        60 of 60 items passed, 676 s
   PASS  gatesim      24 of 24 items passed, 861 s
   PASS  power        5 of 5 items passed, 863 s
   PASS  clocks       27 of 27 items passed, 1083 s
   PASS  lvs          11 of 11 items passed, 1666 s
   PASS  ir           2 of 2 items passed, 1738 s
   PASS  routing      6 of 6 items passed, 1955 s
   PASS  mutants      2 of 2 items passed, 2444 s
   PASS  drc          3 of 3 items passed, 5328 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=5.6221e+06 core_area_um2=5.5159e+06
     cell_area_um2=3.0822e+06 wire_length_um=1.1032e+07 power_mw=92.297
     period_ns=8 setup_slack_ns=0.11703 hold_slack_ns=0.06828 ...
   SIGNOFF PASS kilrush_prc: 30 passed; not applicable: frozen, levels, faults, record

The other checks passed as well (design, size, structure, placement,
antenna, bench, grid, crossings, macros, equiv, parasitics, electrical,
corners, coverage, exceptions, constrained, sdc, rtl). The run was made
without ``--release``, so the rule decks ran the kit's extra rules too, and
it wrote the 18 figures of runs/signoff.csv without comparing them. The
clock-pin slew that failed the tenth run passed at every corner.

The project's checks after sign-off, in the same run, passed: clock report
(clk_core skew 0.450 and 0.451 ns slow, 0.375 and 0.379 ns typical, 0.335
and 0.338 ns fast, insertion 2.815 ns, worst clock-pin slew at typical 0.081
ns), floorplan check, route check with the first-route overflow of 1 gcell
listed as open, reset, scan and unit simulations, and the equivalence of the
final netlist with the RTL (EQUIVALENT).

Power from the power check's per-instance table at the workload: 92.3 mW in
all; the buffers of every clock tree 37.5 mW, the clk_core slots (in use and
open) and their ties 2.8 mW, the clock gates 1.5 mW, 45% together.

This run is a record, not a release: a release needs ``--release`` from a
clean checkout, with the record's figures compared.
