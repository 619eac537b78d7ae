Sixteenth whole sign-off run, release 1.4
=========================================

``make signoff SIGNOFF_ARGS=--release`` at commit b44063d rebuilt the level
in a fresh clone beside the locked limits, with an empty build folder, on 8
threads. The rebuild gave the same routed DEF as the flow's own run and the
fifteenth record (sha256 309320b55ef2), and the rebuilt check found the
committed views equal to the ones it built. The whole target took 61
minutes: 14 for the flow, 40 for the sign-off command, then the project's
checks, with the density configuration beside them.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  bench        18 of 18 items passed, 225 s
   PASS  electrical   28 of 28 items passed, 930 s
   PASS  slack        60 of 60 items passed, 993 s
   PASS  gatesim      24 of 24 items passed, 1223 s
   PASS  power        5 of 5 items passed, 1305 s
   PASS  clocks       27 of 27 items passed, 1505 s
   PASS  ir           2 of 2 items passed, 1830 s
   PASS  routing      6 of 6 items passed, 2162 s
   PASS  lvs          11 of 11 items passed, 2167 s
   PASS  drc          3 of 3 items passed, 2189 s
   PASS  mutants      2 of 2 items passed, 2378 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kilrush_prc: 31 passed; not applicable: frozen, levels, faults

The other checks passed as well (design, size, structure, placement, grid,
equiv, antenna, crossings, coverage, macros, parasitics, corners,
exceptions, constrained, sdc, rtl). With ``--release`` the rule decks leave
out the kit's extra rules, which passed in the fifteenth record on the same
layout. The record check held all 21 items to runs/signoff.csv from the
fifteenth record, each equal: setup +0.106 ns, hold +0.039 ns, 91.61 mW,
cell area 3.0773e6 um2, and the restart after the short core resets, 7.04
clk_osc cycles.

The project's checks after sign-off, in the same run, passed: clock report
(clk_core skew 0.447 and 0.453 ns slow, 0.427 and 0.435 ns typical, 0.417
and 0.423 ns fast, insertion 2.825 and 2.823 ns, 0.002 ns apart, bus flops
1.544 ns and 0.131 ns, worst clock-pin slew at typical 0.113 ns), floorplan
and scan check (40 chains, the longest 761 flops), route check with the
first-route overflow of 3 gcells listed as open, reset, scan and unit
simulations, and the equivalence of the final netlist with the RTL.

The density configuration ran beside them on the same GDS, with the kit's
main rules and its density rules, in 46 minutes on two threads:

::

   OPEN  drc          3 of 4 items passed, 2768 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1452.00, 968.00) in kilrush_prc [open: TopMetal2 is the chip's layer, ...]
   SIGNOFF PARTIAL kilrush_prc_density (not signed off): 0 passed; open: drc; not run: ...

Every density rule of Activ to TopMetal1, global and in 800 um windows,
passed. The global figures are Activ 37.41%, GatPoly 18.81%, Metal1 39.76%,
Metal2 38.32%, Metal3 38.18%, Metal4 35.66%, Metal5 39.72%, TopMetal1
33.82% and TopMetal2 0.00%. TM2.c is the only open item, on the pending list
because TopMetal2 is the chip's layer.

Release 1.4 is named on commit b44063d.
