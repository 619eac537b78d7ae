Eighth whole sign-off run, the record compared
==============================================

``make signoff`` (without ``--record``) at commit 43b0303 rebuilt the level
from an empty build folder, synthesis included, to the filled GDS, ran the
whole sign-off run on 8 threads and then the project's own checks. Since
commit f1e5908 of the seventh run only documents and records changed, so
the design, constraints, flow and fill are those of the seventh run. This
run compares every figure with runs/signoff.csv as the seventh run wrote it.
It took 1 h 41 min, of which the rule decks took 1 h 28 min (5,263 s).

::

   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       27 of 27 items passed
   PASS  lvs          11 of 11 items passed, 1703 s
   PASS  routing      6 of 6 items passed, 1738 s
   PASS  ir           2 of 2 items passed, 1866 s
   PASS  rtl          7 of 7 items passed, 1972 s
   PASS  mutants      2 of 2 items passed, 2416 s
   OPEN  drc          3 of 4 items passed, 5263 s
     fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
       [open: TopMetal2 is the chip's layer ...]
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN kilrush_prc (not signed off): 29 passed; open: drc; not
   applicable: frozen, rebuilt, levels, faults

The record check passed: all 18 recorded figures were measured again and
each equals its recorded value (setup slack 0.14436 ns, hold slack
0.10402 ns, power 90.053 mW, cell area 3.0274 mm2, wire length 10.911 m,
synthesized cells 81,508, die area 5,622,144 um2 among them). The routed DEF
has the same content as in the fifth to seventh runs (sha256 f655a93a21de).
The merged and filled GDS (sha256 d85eeb451286) has the size of the seventh
run's and differs from it in 1,500 bytes, all of them in the date fields of
the library and structure header records. The rule decks ran the same 862
rules and failed only TopMetal2's global density, on the pending list.

The project's checks all passed on this rebuild: clock report (clk_core
insertion 2.741 ns and skew 0.563 ns in high_rate at the slow corner, every
target met), floorplan and scan check, route check (0 router violations,
0 nets without wire, flow slack setup +0.081 ns and hold +0.065 ns, the
first-route overflow of 4 gcells open on the pending list), four-state
reset simulation in every case, scan shift through all 40 chains, the tile
signature's unit testbench and the equivalence of the final netlist with
the RTL (``EQUIVALENT``, scan_en held at 0).

This is the closing run of the release. Two items remain on the pending
list, so the verdict is SIGNOFF OPEN and the design is not signed off: the
first-route overflow of 4 gcells, which the attempts of the route
congestion record did not close, and TopMetal2's density, the chip's
layer.
