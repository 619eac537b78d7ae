Fourteenth whole sign-off run, release 1.3
==========================================

``make signoff SIGNOFF_ARGS=--release`` at commit 27b5e8f rebuilt the level
in a fresh clone beside the locked limits, with an empty build folder, on 8
threads. The rebuild gave the same routed DEF as the flow's own run and the
thirteenth record (sha256 5f9cee106a1c), and the rebuilt check found the
committed views equal to the ones it built. The whole target took 58
minutes: 13 for the flow, 37 for the sign-off command, then the project's
checks, with the density configuration beside them.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  bench        18 of 18 items passed, 203 s
   PASS  electrical   28 of 28 items passed, 619 s
   PASS  slack        60 of 60 items passed, 628 s
   PASS  gatesim      24 of 24 items passed, 1006 s
   PASS  clocks       27 of 27 items passed, 1138 s
   PASS  power        5 of 5 items passed, 1334 s
   PASS  routing      6 of 6 items passed, 1866 s
   PASS  lvs          11 of 11 items passed, 1890 s
   PASS  ir           2 of 2 items passed, 2008 s
   PASS  drc          3 of 3 items passed, 2089 s
   PASS  mutants      2 of 2 items passed, 2224 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kilrush_prc: 31 passed; not applicable: frozen, levels, faults

The other checks passed as well (design, size, structure, placement, grid,
equiv, antenna, crossings, coverage, macros, parasitics, corners,
exceptions, constrained, sdc, rtl). With ``--release`` the rule decks leave
out the kit's extra rules, which passed in the thirteenth record on the same
layout. The record check held all 20 items to runs/signoff.csv from the
thirteenth record, each equal: setup +0.290 ns, hold +0.054 ns, 90.77 mW,
cell area 3.0919e6 um2.

The project's checks after sign-off, in the same run, passed: clock report
(clk_core skew 0.439 and 0.441 ns slow, 0.372 and 0.376 ns typical, 0.347
and 0.350 ns fast, insertion 2.803 and 2.752 ns, 0.051 ns apart, bus flops
1.675 ns and 0.178 ns, worst clock-pin slew at typical 0.111 ns), floorplan
and scan check (40 chains, the longest 761 flops), route check with the
first-route overflow of 1 gcell listed as open, reset, scan and unit
simulations, and the equivalence of the final netlist with the RTL.

The density configuration ran beside them on the same GDS, with the kit's
main rules and its density rules, in 44 minutes on two threads:

::

   OPEN  drc          3 of 4 items passed, 2619 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1452.00, 968.00) in kilrush_prc [open: TopMetal2 is the chip's layer, ...]
   SIGNOFF PARTIAL kilrush_prc_density (not signed off): 0 passed; open: drc; not run: ...

Every density rule of Activ to TopMetal1, global and in 800 um windows,
passed. The global figures are Activ 37.46%, GatPoly 18.77%, Metal1 39.81%,
Metal2 38.39%, Metal3 38.35%, Metal4 35.57%, Metal5 39.68%, TopMetal1
33.82% and TopMetal2 0.00%. TM2.c is the only open item, on the pending list
because TopMetal2 is the chip's layer.

Release 1.3 is named on commit 27b5e8f.
