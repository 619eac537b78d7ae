Overflow at the first global route
==================================

In the freeze outline the first global route ended with 40 gcells over
capacity, which the route check fails. The runs below were made in a work
tree of their own with the netlist and SDC of the main build, on 8 threads,
and each is deterministic: the unchanged flow gave 40 again with the same
report.

Causes
------

The 40 gcells fell in three places.

The west die edge beside the north-west stack's last macro held 27 of them
(x 7 to 14 um, y 1,224 to 1,418 um, capacity 9, usage 10). The global route
step closes the strips between the die edge and the stacks, but a strip ends
at the macro edge (x 10.08 um), inside a gcell. The gcell column across the
macro edge, which the strip covered only in part, kept about nine tracks, and
the router threaded channel wiring of the north-west stack down the die edge
through it.

The east end of the west floor (x 778 to 813 um, y 590 to 1,231 um) held 12.
The channels of a west stack open only to the east, so their wiring (about
140 nets a channel) runs along the strip between the stack and the lanes and
turns west into the floor round the corner of the stack's last macro. The
floor there was 80 to 95% full after the clock tree, and the overflowing
gcells were the ones that hold a TopMetal1 strap (x 780 and 810 um), whose
via stacks down to every rail take about nine tracks of a gcell column.

Above the gain table (x 2,477 to 2,520 um, y 655 to 734 um) there were 2.
The table ends the south-east stack with its pins facing the lanes, and the
wiring from the floor west of it (output unit, table registers) crosses
above its west corner into lane cells that were 95% full after the tree.

Fix
---

- The closed strips reach over the macro halo, so that the gcell column
  across the macro edge is closed too (route global stage).
- The strip beside each west stack's last macro and the corner of the floor
  at its end (103 x 80 um) hold no cells and no rows, and neither do
  120 x 40 um of lane floor at the gain table's west corner (floorplan
  stage). The rows are cut out, because their rails' via stacks under the
  TopMetal1 straps would otherwise keep taking the tracks that the
  keep-outs free.

.. list-table:: First global route, gcells over capacity
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Where
   * - base
     - none
     - 40
     - die edge 27, west floor 12, gain table 2
   * - strip only
     - closed strips over the halo, global route alone on the base placement
     - 13
     - gain table 5, west floor 7, lane 1 1
   * - final
     - strips and keep-outs with rows cut
     - 1
     - x 792 um, y 698 um, vertical, capacity 14, usage 16

The last gcell lies across the south-west stack's east edge at the height of
its last macro's pin edge, where 4.6 um of the gcell are free of the macro.
Other keep-out shapes tried on the way (wider or narrower floor corners, the
strip beside the whole stack, lane columns beside the last macro, a taller
keep-out at the gain table, or the macro's own pin row left out of the
corner) ended with 2 to 17 gcells over, in the same corners, in the east
strip beside the north-east stack, or in lane 1 where the clock tree's branch
buffers fill the floor (x 1,700 to 1,840 um, y 1,000 to 1,150 um, 97% after
the tree). The requirement of zero overflow is not met.

Timing and checks
-----------------

.. list-table:: Route check and slack, worst and total in ns
   :header-rows: 1

   * - Item
     - Base
     - Final
   * - overflow at the first global route
     - 40
     - 1
   * - router violations, unrouted nets, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - setup, high_rate, slow, after global route repair
     - +0.210
     - +0.306
   * - setup and hold before the ECO stage (high_rate slow, fast)
     - +0.143, +0.032
     - +0.152, +0.023
   * - setup, high_rate, slow, final
     - -0.163, -0.517
     - -0.656, -2.456
   * - hold, fast, final (every mode)
     - -0.105, -2.19
     - -0.104, -5.45

These runs to the end were made with a clock tree whose ECO stage added
delay buffers in front of the clock gates on the routed layout, a step that
was later taken out of the flow (closure record), and their final slack
reflects that step: its buffers were legalized up to 600 um from their gates.

The keep-outs were then applied on top of commit 2775103, whose tree has no
such step, and the main flow run to the end on 8 threads gave:

.. list-table:: Keep-outs on the tree of 2775103
   :header-rows: 1

   * - Item
     - 2775103
     - with the keep-outs
   * - gcells over capacity at the first global route
     - 38
     - 4
   * - setup, high_rate slow (ns)
     - +0.142
     - +0.081
   * - hold, fast (ns)
     - +0.043
     - +0.065
   * - clk_core insertion, slow, high_rate (ns)
     - 2.777
     - 2.741
   * - clk_core skew, slow, high_rate and low_rate (ns)
     - 0.620, 0.621
     - 0.563, 0.572
   * - clk_core skew, typical and fast (ns)
     - 0.512, 0.448
     - 0.447, 0.385

The route check passed with the remaining overflow listed, the clock report
met every target, and there was no router violation and no unrouted net.
The floorplan check passed on this layout (placed utilization 65.3%, lane
fences at 74.7%, 76.4% and 74.6%). The reset and scan simulations and the
sign-off checks were not run on it.

The release layout
------------------

The release layout (sixth sign-off record, commit 17cf043, the layout of
a355eb0) has 4 gcells over capacity, as the last table above has, each one track over
its adjusted capacity and with free tracks left under it, as the router's
first report (``route/congestion_first.rpt`` in the flow folder) gives them:

.. list-table:: First global route of the release layout, gcells over capacity
   :header-rows: 1

   * - Gcell (lower left, um)
     - Direction
     - Capacity, usage
     - Nets across it, of them clk_core branch nets
     - Where
   * - 1,764.0, 1,036.8
     - horizontal
     - 19, 20
     - 20, 9
     - seam lane 1, among the branch trees of its row gates
   * - 2,124.0, 1,202.4
     - horizontal
     - 24, 25
     - 25, 2
     - under the north-east stack's last macro, its read data
   * - 2,037.6, 381.6
     - vertical
     - 16, 17
     - 17, 14
     - west of the south-east stack, branch trees of the lane 2 row gates
   * - 2,095.2, 381.6
     - vertical
     - 16, 17
     - 17, 1
     - beside the south-east stack's west edge, output buffer wiring

Clock branch nets, the trees below the clock gates that the clock tree
stage builds itself, make up most of the nets in two of the four gcells.
Routing them elsewhere or shortening them changes the tree that the clock
report holds to 0.6 ns of skew (0.572 ns in low_rate at the slow corner).

Attempts on the release layout's flow
-------------------------------------

Each attempt below started from the flow of commit f1e5908 (the release
layout's flow) and ran from the changed stage on 8 threads: the
first to the global route's count alone, the others to the routed
layout and the project's clock report. None of them was committed to the
flow.

The cause in seam lane 1, read from the placed tree of the release layout
(the cells in x 1,700 to 1,840 um, y 1,000 to 1,150 um after the tree): 25
row gates of lane 1, 22 branch buffers beside their gates and 67
first-level buffers of the rows' trees, 89 ``sg13g2_buf_16`` in all (4,037 um2),
beside 198 registers (12,574 um2) and 416 logic cells (3,678 um2), in
21,000 um2. A row's registers spread over the whole lane, about 1,750 um
wide, so every row gate, placed at the centre of its registers, lands in the
same column, and the first-level nets of every row leave that column
sideways to buffers up to 900 um away (``clk_core_branch_172``: six loads
from x 1,016 to 2,762 um). The vertical gcell west of the south-east stack
is crossed by 14 leaf nets of lane 2 rows, each a column of five registers
up to 360 um tall in the 20 um beside the stack.

.. list-table:: Attempts on the flow of f1e5908, first global route and clock report
   :header-rows: 1

   * - Attempt
     - Why
     - Gcells over capacity
     - clk_core skew, slow, high_rate and low_rate (ns)
   * - release layout
     - 
     - 4 (lane 1 centre 1, north-east stack 1, south-east stack 2)
     - 0.563, 0.572
   * - global placement with ``-routability_driven``
     - the placer swells cells where its own routes are crowded
     - 6 (x 1,735 um, 4 gcells from y 864 to 1,087 um; north-east stack 1; west floor 1, 2 over)
     - not measured
   * - tree buffers ``sg13g2_buf_8`` in place of ``sg13g2_buf_16``
     - halves the area of the tree cells that fill the lane centre
     - 7 (x 1,735 and 1,764 um, 6 gcells from y 900 to 1,138 um; south-east stack 1)
     - 0.626, 0.634 (fail)
   * - branch buffers padded by 4 sites on each side in the tree's last
       legalization
     - pushes the branch buffers out of the lane centre, so that their wires
       leave it on more tracks
     - 3 (x 1,793 um at y 792 and 835 um; x 684 um, y 1,181 um)
     - 0.615, 0.618 (fail)
   * - each gate whose registers spread over more than 1,000 um in x placed
       at their centre moved by -150 to +150 um in 50 um steps, in turn
     - spreads a lane's row gates, and the first-level nets leaving them,
       over 300 um in place of one column
     - 5 (north-east stack's read-data edge 2; west stack corner at x 684 um
       1; south-east stack 1; west floor 1)
     - 0.586, 0.590
   * - each clock gate whose registers spread over more than 500 um cloned,
       one clone per 500 um, each clone with the gate's inputs, clocking one
       group of the registers from its centre
     - takes the row gates out of the lane centre and the first-level nets
       off the width of the lane
     - 8 (west floor 2, one 3 over; west stack corner at x 684 um 2; north-east
       stack corner 2; south-east stack 2)
     - 0.806, 0.809 (fail)

Smaller buffers left the lane centre as crowded as before and moved its
overflow into more gcells of the same column, which shows that the wires
leaving the column, not the cells' area, are the cause. Padding moved the
crowding out of the column, but the gated registers arrived later (latest
2.829 ns against 2.741), past the skew limit; the padding's 1,259 cells
that could not get their room were not traced. The place and route tool's own tree
repair (``repair_clock_tree -max_skew 0.45`` on the padded layout's
routed database) undid its only round, because it made the clk_vid skew
worse, and left clk_core at 0.608 ns by its own measure; run again on the
routed database of the staggered gates with the north-east keep-out (below),
with the tree's nets let go and by skew alone (``-no_timing``, four rounds),
it again changed only clk_vid and clk_osc cells, undid them, and left
clk_core at 0.618 ns. The routed
attempts ended with no unrouted net; their router violation counts were
not kept.

Clones of the clock gates took the cause away: 456 clones were added to
768 gates, no gcell of the lane centres was over capacity, and the overflow
went back to the stack corners and the west floor that the keep-outs of the
first fix had cleared, with the placement that the clones changed. The
clk_core tree then missed its skew by 0.2 ns: the gated registers arrived
up to 2.971 ns (insertion limit 3.0), 0.23 ns later than on the release
layout, while the earliest stayed at 2.166 ns. The gate taps rose from 15
(35 to 64 gates each) to 22 (50 to 62 each), and since the clones stand
over the whole width of the lanes, the quadrant roots beside the switch
reached taps up to x 2,500 um, where the release layout's reached
x 1,961 um at most. Traced at the slow corner in high_rate, the latest
register's way lost 0.32 ns on the wire from its quadrant root to its gate
tap (0.08 ns on the release layout's latest way) and 0.11 ns more in the
tap buffer behind that wire's slew, while the stages below it took within
0.07 ns of what they took before. With the clones and one buffer beside
the switch feeding each gate tap on its own wire, the latest register came
at 2.850 ns and the skew at 0.638 and 0.639 ns, still over the limit, and
the first route had 14 gcells over capacity: 4 in a column at x 1,850 um
and 10 at the stack corners and on the west floor. A tree that takes the clones
would need the gate taps fed like the register taps, by a balanced trunk
over the core, and the keep-outs re-drawn for the new placement; the
equivalence of the final netlist and sign-off's structure checks were not
run on the clones.

Staggering the row gates cleared the lane centres and kept the clk_core
tree within its limits (insertion 2.811 ns), but the first route then
crossed capacity at five gcells along the macros' pin edges: the read data
of the third signature SRAM (``u_sig_ram2.rdata``) at the north-east stack,
of the line-buffer SRAMs at the west stack's corner and on the west floor,
and eight clk_core leaf nets beside the south-east stack. None of the five
attempts in the table cleared the overflow: each moved it from one place to another,
and every one of them left at least one gcell along a macro's pin edge,
where the registers of the SRAM data stand beside the pins.

The staggered gates were then taken with a keep-out at the north-east
stack's last macro that mirrors the north-west one (the corner of the floor
at its west end, x 2,086 to 2,189 um and y 1,145 to 1,225 um, and the strip
beside it up to the macro's top), since the channels of the east stacks open
only to the west. The first route then had a single gcell over capacity, the
one that the first fix left on the west floor (x 792 um, y 698 um, vertical,
capacity 14, usage 15), but the clk_core skew came to 0.625 and 0.624 ns
(insertion 2.825 ns). With the gates staggered over 200 um in place of 300,
the same single gcell remained and the skew came to 0.677 and 0.675 ns.
Traced at the slow corner, the latest register of the 300 um run lost
0.216 ns on its row's first-level net, from the branch buffer beside the
gate to the farthest of the row's first-level buffers (0.11 ns on the
release layout's latest way). The skew of the clk_core tree moves by several
hundredths of a nanosecond with any change of placement, in either
direction, and the release layout's 0.572 ns is not a margin that a
placement change keeps; the flow has no step that balances the routed
tree. Closing the overflow therefore waits on a tree whose skew holds over
placement changes: first-level nets of equal length across a row, or a
balancing step on the routed tree.

The overflow stayed on the pending list with the release layout's figure
of 4 gcells at release 1.1.

With the clock balance and the spare cells
------------------------------------------

The clock balance on the routed tree (clock balance record) takes the skew
out of the placement's hands, and the spare groups change the placement.
These runs went to the end of the flow at 8 threads, except the two density
variants at 7:

.. list-table:: First global route with the clock balance and spares
   :header-rows: 1

   * - Run
     - Gcells over capacity
     - Notes
   * - slots on the clock nets, spare groups also in the stack channels
       (three of each gate)
     - 7: lane 1 at x 1,735 and 1,764 um (2), lane 0 at y 1,649 um (2),
       west floor at x 684 um (1), west stacks' corners (2)
     - skew 0.455 ns after the balance, but 35 drivers over the fanout limit
   * - the same with the north-east keep-out
     - 6, the west stacks' corners among them
     - skew 0.447 ns
   * - the same with the gates staggered over 300 um and the north-east
       keep-out
     - 4
     - the stagger took the latest arrival to 2.974 ns before the balance
       and 3.021 ns after it, past the 3.0 ns limit
   * - placement density 0.66 in place of 0.70
     - 2, the west stacks' corners
     - setup -0.149 ns after the ECO
   * - placement density 0.66, no spares in the channels
     - 1, the north-west stack's corner
     - setup -0.332 ns after the ECO
   * - no spares in the channels, four of each gate, slots on ties (the
       flow as committed)
     - 2, the west stacks' corners
     - skew 0.468 ns, setup +0.130 ns

Groups in the stack channels loaded the channel wiring, and without them
the lanes and the west floor came under capacity. The two gcells left lie in
the 5 um halo at the inner corner of each west stack's last macro (x 792 to
799 um, y 698 and 1,224 um, vertical, capacity 14, usage 15), where the
macro covers a third of the gcell and the channel wiring from the strip
beside the stack turns round the corner along the macro's pins. A lower
placement density cleared the lanes too, but cost the setup slack. The
overflow stays on the pending list with 2 gcells.

With the gap-split clock tree
-----------------------------

The clock stage's split at gaps (clock balance record) changed the leaf
groups and with them the placement's repair. At 8 threads the first global
route then had 1 gcell over capacity, in lane 1 (x 1,735 to 1,742 um, y 979
to 986 um, horizontal, capacity 13, usage 14), in a gcell row that a pair of
the core's Metal5 supply straps crosses, where the branch nets of lane 1's
seam rows cross too. The two gcells at the west stacks' corners were gone.
Two more attempts were made on this layout, each a change of its own from
the flow as committed, run to the end at 8 threads:

.. list-table:: First global route with the gap-split tree
   :header-rows: 1

   * - Run
     - Gcells over capacity
     - Notes
   * - gap-split tree (the flow as committed, layout of bd5a745)
     - 1, lane 1 under a Metal5 strap pair
     - setup +0.082 ns, hold +0.040 ns; eleventh sign-off record passed
   * - the west stacks moved 4.8 um east, so that their inner edge falls
       on a gcell edge (x 799.36 um) as the east stacks' does, in place of
       covering a third of the gcell column
     - 10: nine along the floor west of the south-east stack (x 2,095 um,
       y 907 to 1,022 um), one at x 713 um
     - hold -0.003 ns in scan_shift at the fast corner
   * - routability-driven global placement
     - 5: two in lane 1 at x 1,706 um, the south-west stack's corner (x 792
       um, y 698 um, two tracks over), two on the west floor
     - setup -0.011 ns

Neither attempt cleared the overflow, and both moved it to other places and
cost slack, so the flow stays as committed. Of the first global routes
recorded since the clock balance, none has been free of overflow, and each
left one or two tracks over capacity at one to ten gcells, in a different place each
time. The overflow stays on the pending list with 1 gcell; detailed routing
ends with no violation on every one of these runs.

With the mended RTL
-------------------

The RTL of commit 906db38 (core reset faults record) adds a few flops to the
clock switch and takes two from the register ring, and the flow at 8 threads
places and routes it afresh. Its first global route again ends with 1 gcell
one track over capacity, now at the north-east corner of the south-west
stack (x 792 um, y 698 um, vertical, capacity 14), where the read data of
the stack's macros turns north beside it; the routability-driven attempt
above had two tracks over at the same gcell. The pending row gives the new
place. The ECO round on the routed wires of commit e6e18f4 does not change
the first global route. Detailed routing ends with no violation.

With the short-reset mend
-------------------------

The RTL of commit 8a27e50 (core reset faults record, Short core reset) adds
one term to the clock switch's grant, and synthesis gives 110 more cells.
The flow at 8 threads places and routes it afresh, and its first global
route ends with 3 gcells one track over capacity. Two lie in seam lane 1 at
x 1,706 um (y 893 and 943 um, horizontal, capacity 24), where clk_core
branches and the lane's row gains cross, the place of two of the five in
the routability-driven attempt above. The third is again the south-west
stack's north-east corner (x 792 um, y 698 um, vertical, capacity 14). The
router's later iterations clear all three, detailed routing ends with no
violation, and the pending row gives the new count. No change of the flow
was tried for it.
