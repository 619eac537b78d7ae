Closure in the freeze outline
=============================

The flow moved to the freeze outline of 2,904 x 1,936 um at commit 092412a,
with the lane regions at a density of 0.71 and everything else as in the
third whole sign-off run. Every run below is the main flow from the floorplan
to the final stage on 8 threads, and every clock figure is the project's
clock report on the flow's extraction of the routed layout (kit via
resistance), without on-chip variation.

Floorplan check at 2fb3bd9
--------------------------

Every item of the floorplan check passed on the placed layout::

   PASS utilization_start      61.7% of 3.815 mm2 (limit 62%), cells 2.352 mm2 with scan flops
   PASS utilization_placed     65.3% (limit 70%), cells 2.490 mm2
   PASS corridor_free          0 macros in x 968 to 1936 um
   PASS fence_seam_lane0       24479 cells, 0 outside, density 74.8% (limit 85%)
   PASS fence_seam_lane1       24833 cells, 0 outside, density 76.5% (limit 85%)
   PASS fence_seam_lane2       24262 cells, 0 outside, density 74.6% (limit 85%)
   PASS pin_order              644 ports listed, 0 off their edge, layer, order or offset (0.1 um), 0 not listed, 0 lines unread
   PASS scan_length            longest chain 761 flops (limit 1200)

The pin order table reproduces the earlier pin placement exactly: the pins
stage run from the table wrote a DEF identical to the one of the rule-based
pins stage at the same outline.

The clk_core tree
-----------------

In the outline move alone (commit 092412a) the tree kept its third-run
shape, and the clock report read::

   mode       corner   group  registers  earliest      mean    latest      skew
   high_rate  slow     core     28144     2.558     2.825     3.204     0.647
   high_rate  typical  core     28144     1.719     1.944     2.251     0.532
   high_rate  fast     core     28144     1.226     1.431     1.681     0.455
   FAIL clk_core insertion high_rate slow      3.204 ns  limit 3.00 ns

The latest register, a seam-lane gain register of lane 2, row 105, was
clocked through the switch (0.91 ns), the west half and the south-west
quarter buffer (1.46 ns), then a 600 um wire from the quarter to the gate tap
in the corridor, which arrived with 0.54 ns of slew and cost 0.26 ns in wire
and 0.30 ns in the gate tap, then three levels of the gate tree (2.44 ns at
the gate), the gate, its branch buffer and a leaf buffer 470 um away. The
quarter buffers drove four register-tap chains and four gate taps, about
4.8 mm of wire each. Over all 768 clock gates the clock arrived at the gate
between 2.10 and 2.44 ns, and the gates' registers came 0.57 to 0.87 ns after
it.

The gates and SRAM clocks now hang on four quadrant roots that stand beside
the switch and drive one gate tap for each 64 gates, so that two levels reach
every gate. The gated path lost the quarter buffer and one gate tree level.
The register taps keep the H-tree and are padded to 0.2 ns short of the gated
mean, because their trees come out later on routed wires than the placement
estimate shows.

.. list-table:: clk_core insertion and skew, high_rate (ns; limits 3.0 and 0.6)
   :header-rows: 1

   * - Layout
     - Slow latest
     - Slow skew
     - Typical skew
     - Fast skew
     - Setup, hold (ns)
   * - third run, trial outline, 0ac07e1
     - 3.213
     - 0.770
     - 0.638
     - 0.556
     - +0.118, +0.030
   * - freeze outline, third-run tree, 092412a
     - 3.204
     - 0.647
     - 0.532
     - 0.455
     - +0.105, +0.030
   * - quadrant gate roots, 2fb3bd9
     - 2.887
     - 0.750
     - 0.562
     - 0.499
     - +0.154, +0.053
   * - own tap trees, SRAM clocks with the taps, 2775103
     - 2.777
     - 0.620
     - 0.512
     - 0.448
     - +0.142, +0.043

Insertion is met in both rate modes at every corner (2.873 ns in low_rate at
the slow corner, the two modes 0.014 ns apart), and skew is met at the typical
and fast corners. Skew at the slow corner misses by 0.15 ns. On this layout
the gates see the clock between 1.74 and 1.99 ns, their registers 0.59 to
0.87 ns later, and a gate's own registers spread by up to 0.18 ns. The
latest registers are those of the register taps, whose trees take 0.5 to
0.8 ns, and the earliest are SRAM clocks.

Two ways of evening out the branches were tried on top of this tree and
taken out again:

.. list-table:: Branch balancing attempts (slow corner, high_rate)
   :header-rows: 1

   * - Attempt
     - Latest
     - Skew
     - Timing
     - Why it was dropped
   * - delay buffers in front of each gate, tap and SRAM clock in the ECO stage, to the latest register on the extracted wires
     - 3.188
     - 0.587
     - setup -0.28, hold -0.46 ns
     - the buffers' nets were named as their instances, which broke the parasitics read, and the latest register moved 0.3 ns
   * - the same, counts rounded down, 0.15 ns a buffer, to the latest gated register
     - 3.265
     - 0.834
     - setup -0.16, hold -0.10 ns
     - the legalizer, with every other cell fixed, put the buffers up to 400 um from their gate (a chain of two at 1264,1811 and 1662,1527 um for a gate at 1431,1595 um), and each took 0.3 ns instead of 0.12
   * - the same in the clock tree stage, on global routes with the kit's via resistance, with every cell free to make room
     - 3.091
     - 0.699
     - setup -0.46 ns
     - the global-route estimate was 0.1 to 0.2 ns off in both directions on the routed layout, so the branches did not meet, and the added buffers cost setup

The latest registers on the quadrant-root layout were those of the register
taps. The tree builder had given each tap a binary tree, six levels deep for
the 116 registers of one tap, and the taps came 0.2 to 0.4 ns after the gated
registers, which padding cannot take back. At commit 2775103 each tap drives
a tree of its own, as shallow as its count allows (two to four levels), each
first branch of a tap's tree is padded on its own, the taps are padded to
0.1 ns short of the gated mean and the SRAM clocks to the same time. Two
intermediate runs in a flow folder of their own showed the trade at the
SRAMs: with the SRAM clocks at the gated mean the skew was 0.585 ns but the
SRAM read paths into the early registers beside the stacks missed setup by
0.057 ns (the read takes 6.79 ns at the slow corner), and with them 0.2 ns
earlier setup was met but the skew was 0.660 ns. On the layout of 2775103 the
earliest and latest registers are both behind seam-lane gates: the gates see
the clock between 1.72 and 1.94 ns, and their branches take 0.57 to 0.84 ns.
Balancing the gate taps of the four quadrants against each other is the next
step.

The main flow rebuilt from an empty folder at 2775103 gave the same slack to
the picosecond as the folder of its own (setup +0.142 ns, hold +0.043 ns),
and its floorplan check, route check (with the pending rows), four-state
reset simulation and scan shift simulation through all 40 chains passed.

``signoff run --only clocks,slack`` on the layout of 2775103, in a folder of
its own, passed both: clocks 27 of 27 items, with the clock slew of the
clk_vid reset flops back under 150 ps, and slack 60 of 60 items, with setup
+0.181 ns and hold +0.076 ns worst over all modes and corners.

A gate cloned for each cluster of its registers, which would shorten the
branches of the seam-lane gates, was tried on a copy of the routed netlist
with one gate cloned. The equivalence check ended INCONCLUSIVE after 22
minutes, with the clone as a register without partner, so cloning is not
used. The skew at the slow corner stays in the pending list with its figure
and cause.

Routing
-------

The first global route of every run in this outline ended with gcells over
capacity: 10 with the third-run tree, 41 with the quadrant roots and 38 at
2775103, one track over in each. They lie at the inner edges of the west stacks (x 778 to
813 um, where the line-buffer read data runs east into the lanes), above the
south-east stack's gain table, and at the west die edge below the north-west
stack. The router's later iterations clear them, and detailed routing ended
with no violation, no antenna and no unrouted net. The route check fails on
the count, and it stands in the pending list.

Load capacitance
----------------

The first whole sign-off run of the layout of d685331 (at commit fc5bd60)
failed its electrical check at the slow corner, in every mode::

   FAIL  electrical   25 of 28 items passed
     fail capacitance/high_rate/slow_1p08V_125C: 7 pins over; worst
       u_line_buffer.u_set1_ram0.rdata[9]$_DFF_P_/Q 324.5 fF (at most 300),
       rebuffer99737/X 320.2 fF (at most 300)

Six of the seven pins are the line buffer's SRAM read-data registers, whose
outputs run from the west stacks into the lanes, and the seventh a buffer
that the ECO had added. The ECO stage repaired loads against the flow's
extraction, on which all seven were under 300 fF, but sign-off's slow corner
scales every wire capacitance of the kit's single-corner extraction by 1.12
(324.5 fF / 1.12 = 289.7 fF). The ECO stage now repairs loads to 15% under
their limit (commit a355eb0), which leaves 3% for the wires that it routes
again.

.. list-table:: ECO stage on the routed database of d685331
   :header-rows: 1

   * - Item
     - Before
     - After
   * - capacitance violations that the ECO sees, 15% margin
     - 
     - 20, repaired by 20 buffers in 16 nets and 14 resized cells
   * - pins over 300 fF with the extraction's capacitance times 1.12, high_rate slow
     - 7, worst 324.5 fF
     - 0
   * - setup, hold on the flow's extraction (ns)
     - +0.081, +0.065
     - +0.081, +0.065
   * - router violations, antenna violations after the ECO
     - 0, 0
     - 0, 0

The load check at 1.12 times the extraction was an OpenROAD session on the
ECO's database, made to judge the change before the whole run, and it listed
the same seven pins as the sign-off run on the old layout. The whole
sign-off run of the new layout is the fifth sign-off record.

Open
----

- Overflow at the first global route, 4 gcells (route congestion record).
- The first-route variation of the route and ECO record, which three repeat
  runs of the same stage did not show again, stays listed.
