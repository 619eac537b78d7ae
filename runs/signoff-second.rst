Second whole sign-off run
=========================

``make signoff`` at commit 5920227 rebuilt the level from synthesis to GDS
with the ECO stage (runs/route-eco.rst) and ran ``signoff run
signoff/kilrush_prc.toml`` whole on it, with 8 threads, against the pending
list of the first run. The checks below had reported when this record was
written (35 minutes into the run); the others were still running, and their
outcome is not known here.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  bench        18 of 18 items passed, 128 s
   PASS  placement    3 of 3 items passed, 187 s
   PASS  coverage     3 of 3 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  crossings    14 of 14 items passed, 263 s
   PASS  antenna      1 of 1 items passed, 283 s
   PASS  grid         7 of 7 items passed, 340 s
   PASS  gatesim      24 of 24 items passed, 741 s
   PASS  parasitics   3 of 3 items passed, 744 s
   FAIL  electrical   28 of 29 items passed, 752 s
   PASS  power        5 of 5 items passed, 782 s
   PASS  macros       11 of 11 items passed, 790 s
   PASS  corners      15 of 15 items passed, 804 s
   FAIL  slack        60 of 62 items passed, 818 s
   PASS  exceptions   3 of 3 items passed, 1146 s
   FAIL  clocks       27 of 28 items passed, 1149 s
   PASS  constrained  26 of 26 items passed, 1150 s
   PASS  sdc          35 of 35 items passed, 1150 s
   PASS  ir           2 of 2 items passed, 1412 s
   PASS  lvs          11 of 11 items passed, 1576 s
   PASS  routing      6 of 6 items passed, 1802 s

Every item of the first run's pending list now passes: setup at the SRAM
read, hold at the fast corner, the SRAM pin's slew and port skew in shift.
The checks fail only because each pending row no longer covers a miss
("nothing fails under the pending row ... remove the row"), so the rows are
removed and signoff/pending is empty after this run.

Not yet reported when written: drc, rtl, mutants, goals, faults and record. The run is not a sign-off until a whole run reports SIGNOFF PASS.
