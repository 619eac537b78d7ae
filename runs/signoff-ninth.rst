Ninth whole sign-off run, release 1.1
=====================================

``make signoff SIGNOFF_ARGS=--release`` at commit f538c20 rebuilt the level in
a fresh clone of the repository with an empty build folder, synthesis
included, to the filled GDS and the hand-off views, ran the whole sign-off
run with the release bars on 8 threads and then the project's own checks. It
took 51 min (3,068 s). Since release 1.0 (commit 43b0303) the sign-off
configuration leaves the kit's density rules to the chip
(``[decks] density = false``, metal fill record), TopMetal2's row left the
pending list, and the hand-off views are committed and held to the layout by
the rebuilt check. The design, constraints, flow and fill are those of the
seventh and eighth runs.

::

   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  equiv        6 of 6 items passed, 514 s
   PASS  electrical   28 of 28 items passed, 818 s
   PASS  slack        60 of 60 items passed, 911 s
   PASS  gatesim      24 of 24 items passed, 1104 s
   PASS  clocks       27 of 27 items passed, 1262 s
   PASS  routing      6 of 6 items passed, 1432 s
   PASS  lvs          11 of 11 items passed, 1610 s
   PASS  ir           2 of 2 items passed, 1806 s
   PASS  mutants      2 of 2 items passed, 1939 s
   PASS  drc          3 of 3 items passed, 2218 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kilrush_prc: 30 passed; not applicable: lock, frozen, levels, faults

Every check passed and nothing stayed open. The record check measured all 18
recorded figures again, each equal to its record (setup slack 0.14436 ns,
hold slack 0.10402 ns, power 90.053 mW, cell area 3.0274 mm2, wire length
10.911 m, synthesized cells 81,508, die area 5,622,144 um2 among them). The
routed DEF has the same content as in the fifth to eighth runs (sha256
f655a93a21de), and the filled GDS has sha256 3e9d7e786f5b. The rebuilt check
found the six Liberty models and the abstract of the checkout equal to the
ones that the run built.

The lock check had nothing to compare, since the fresh clone stood in a
folder without the locked limits beside it (``N/A lock``). The same commit's
limits were compared in the project's own checkout with ``signoff run
signoff/kilrush_prc.toml --only lock``: ``PASS lock 2 of 2 items passed``.

The project's checks all passed on this rebuild: clock report (clk_core
insertion 2.741 and 2.739 ns and skew 0.563 and 0.572 ns in high_rate and
low_rate at the slow corner, every target met), floorplan and scan check,
route check (0 router violations, 0 nets without wire, flow slack setup
+0.081 ns and hold +0.065 ns), four-state reset simulation in every case,
scan shift through all 40 chains, the tile signature's unit testbench and the
equivalence of the final netlist with the RTL (``EQUIVALENT``, scan_en held
at 0). The route check's one open row is the project's own: the first global
route ends with 4 gcells one track over capacity (``OPEN
global_route_overflow``), which sign-off does not judge.

This is the closing run of release 1.1, which is signed off.
