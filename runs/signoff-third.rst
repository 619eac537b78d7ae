Third whole sign-off run
========================

``make signoff`` at commit 0ac07e1 rebuilt the level from a clean flow folder
to GDS (10 minutes on 8 threads) and ran ``signoff run
signoff/kilrush_prc.toml`` whole on it, with the empty pending list and 8
threads, then the project's own checks on the same layout. The sign-off run
took 3 hours 11 minutes, of which the KLayout rule decks were the last 2 hours.
Every check reported.

The bench, gate simulation and mutation checks read the testbench from the
work tree, in which two checks were being added (committed afterwards as
2309dc9) while the run went on. The layout does not depend on the testbench,
and a later run of those checks at 2309dc9 passed (below).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 298 s
   PASS  crossings    14 of 14 items passed, 593 s
   PASS  bench        18 of 18 items passed, 697 s
   PASS  placement    3 of 3 items passed, 697 s
   PASS  coverage     3 of 3 items passed, 702 s
   PASS  grid         7 of 7 items passed, 982 s
   PASS  antenna      1 of 1 items passed, 1035 s
   PASS  parasitics   3 of 3 items passed, 1161 s
   PASS  electrical   28 of 28 items passed, 1164 s
   PASS  gatesim      24 of 24 items passed, 1171 s
   PASS  corners      15 of 15 items passed, 1241 s
   PASS  slack        60 of 60 items passed, 1271 s
   PASS  power        5 of 5 items passed, 1340 s
   PASS  macros       11 of 11 items passed, 2146 s
   PASS  exceptions   3 of 3 items passed, 2168 s
   PASS  clocks       27 of 27 items passed, 2174 s
   PASS  constrained  26 of 26 items passed, 2176 s
   PASS  sdc          35 of 35 items passed, 2178 s
   PASS  lvs          11 of 11 items passed, 2860 s
   PASS  routing      6 of 6 items passed, 3076 s
   PASS  rtl          7 of 7 items passed, 3349 s
   PASS  ir           2 of 2 items passed, 3434 s
   PASS  mutants      2 of 2 items passed, 3881 s
   PASS  drc          3 of 3 items passed, 11429 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kilrush_prc: run once with --record, and commit it
   SIGNOFF FAIL kilrush_prc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The only failing check is the record, because the project had never written
one. A run of every check but the rule decks with ``--record`` at commit
2309dc9 on the same layout wrote runs/signoff.csv, which is now committed, so
the next whole run compares its figures with it.

.. list-table:: Main figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup, worst over modes and corners
     - +0.107 ns, high_rate at the slow corner, an SRAM read in the line buffer
   * - hold, worst
     - +0.068 ns
   * - static IR drop
     - 0.119% on VDD, 0.115% on VSS (limit 3%)
   * - power on the workload run, typical corner
     - 76.8 mW
   * - coverage
     - lines 100% (1,109), branches 98.9% (447 of 452)
   * - DRC
     - 0 violations of 862 rules; metal density not checked, SRAM insides not checked
   * - LVS
     - 11 of 11 items

The rule decks' note "density was not checked" stands: the layout has no
metal fill, which the chip's fill is expected to add.

Project checks on the same layout
---------------------------------

The floorplan check, the route check, the four-state reset simulation and the
scan shift simulation through all 40 chains passed. The clock report failed:

::

   mode       corner   group  registers  earliest      mean    latest      skew
   high_rate  slow     core     28144     2.443     2.731     3.213     0.770
   low_rate   slow     core     28144     2.482     2.768     3.249     0.768
   high_rate  typical  core     28144     1.640     1.880     2.279     0.638
   high_rate  fast     core     28144     1.170     1.382     1.725     0.556
   FAIL clk_core insertion high_rate slow      3.213 ns  limit 3.00 ns
   FAIL clk_core skew high_rate slow           0.770 ns  limit 0.60 ns
   FAIL clk_core insertion low_rate slow       3.249 ns  limit 3.00 ns
   FAIL clk_core skew low_rate slow            0.768 ns  limit 0.60 ns
   FAIL clk_core skew high_rate typical        0.638 ns  limit 0.60 ns
   FAIL clk_core skew low_rate typical         0.636 ns  limit 0.60 ns
   PASS clk_core rate modes apart slow         0.036 ns  limit 0.30 ns
   PASS bus insertion high_rate slow           1.602 ns  limit 2.70 ns
   PASS bus skew high_rate slow                0.089 ns  limit 0.50 ns

The routed layout of the first full pass read 2.78 ns and 0.46 ns, before
the flow extracted with the kit's via resistance (ten times the figure that
the tree was built and repaired against). Of the 28,144 clk_core clock pins,
1,685 arrive after 3.0 ns at the slow corner in high_rate, all behind clock
gates. The latest are seam-lane gain registers (lane 2, row 73): the gate
stands 470 um from the trunk buffer that drives it, and its branch buffer
drives a 440 um wire to the registers, so these registers are clocked
0.65 ns after the earliest gated branch. Of that, 0.41 ns is already there at
the two gates' clock pins (2.40 ns against 1.98 ns): the late gate hangs on
the south-east trunk quarter, whose buffer sees a 0.47 ns slew at its input
at the end of the trunk wire, the early one on the north-west quarter. The
other 0.24 ns is below the gates. At the tree stage the gated subtrees
below the trunk already ranged from 0.18 to 0.81 ns of latency with under
30 ps of skew each, and nothing above the gates evens them out. These misses
stand in signoff/pending. The fix is to balance the gated subtrees at the
trunk's gate level, with delay on the early branches and the gates placed
next to their registers, and to build and repair the tree with the kit's
via resistance.

The flow's final slack equals the route and ECO record's at bfeb8e7 to the
picosecond (setup +0.118 ns, hold +0.030 ns). Its first global route ended
with no gcell over capacity after 11 extra iterations, and two more runs of
the same stage on the same input, each with 8 threads on one core, gave the
same wire length, via count and congestion. The variation in the route and
ECO record was not seen again, but it is not explained either, so it stays
listed. After the repair in global routing, the incremental route leaves one
gcell edge one track over its adjusted capacity, with free tracks, which the
route check does not count; detailed routing then ends with no violation.

Record run
----------

``signoff run --record --only`` with every check except drc, started at
commit 2309dc9 on 6 threads, on the same layout:

::

   PASS  bench        18 of 18 items passed, 1156 s
   PASS  gatesim      24 of 24 items passed, 3155 s
   PASS  mutants      2 of 2 items passed, 3608 s
   PASS  slack        60 of 60 items passed, 1600 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL kilrush_prc (not signed off): 28 passed; not applicable: faults, record; not run: frozen, drc, rebuilt, levels

Every check that ran passed, the bench, gate simulation and mutation checks
with the two added testbench checks among them. runs/signoff.csv is the
sign-off command's own output of this run, written by ``--record`` and
committed unchanged.
