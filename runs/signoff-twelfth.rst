Twelfth whole sign-off run, release 1.2
=======================================

``make signoff SIGNOFF_ARGS=--release`` at commit de4195e, from a fresh clone
beside the locked limits with an empty build folder, on 8 threads. The
commit holds the layout of bd5a745 (the eleventh record's) and its record
in runs/signoff.csv; the clone rebuilt synthesis, layout and views before
sign-off.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  electrical   28 of 28 items passed, 470 s
   PASS  slack        60 of 60 items passed, 491 s
   PASS  gatesim      24 of 24 items passed, 549 s
   PASS  power        5 of 5 items passed, 746 s
   PASS  clocks       27 of 27 items passed, 885 s
   PASS  lvs          11 of 11 items passed, 1456 s
   PASS  ir           2 of 2 items passed, 1515 s
   PASS  routing      6 of 6 items passed, 1619 s
   PASS  drc          3 of 3 items passed, 1665 s
   PASS  mutants      2 of 2 items passed, 1840 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=3.0822e+06 wire_length_um=1.1032e+07
     power_mw=92.297 period_ns=8 setup_slack_ns=0.11703 hold_slack_ns=0.06828 ...
   SIGNOFF PASS kilrush_prc: 31 passed; not applicable: frozen, levels, faults

The other checks passed as well (design, size, structure, placement, grid,
crossings, antenna, bench, coverage, macros, parasitics, corners,
exceptions, constrained, sdc, rtl). Every recorded figure equalled the
eleventh record's, and the lock check compared the locked limits.

The project's checks after sign-off, in the same run, passed: clock report
(clk_core skew 0.450 and 0.451 ns slow, 0.375 and 0.379 ns typical, 0.335
and 0.338 ns fast, worst clock-pin slew 0.081 ns at typical), floorplan
check, route check with the first-route overflow of 1 gcell listed as open,
reset simulation in the three cases, scan shift through every chain of the
final netlist, the tile signature's unit testbench, and the equivalence of
the final netlist with the RTL (EQUIVALENT). The whole make signoff took 44
minutes.

Release 1.2 is this commit.
