Clock balance on the routed tree
================================

On the release 1.1 layout (commit f538c20, layout of a355eb0) the clk_core
skew was 0.563 and 0.572 ns at the slow corner in high_rate and low_rate,
against the 0.6 ns target, and every attempt of the route congestion record
that moved the placement moved the skew by several hundredths of a ns
(0.586 to 0.806 ns). Nothing in the flow balanced the routed tree: the
arrivals came from wherever the placer put the row gates and their buffers.

Cause
-----

The clock report on the release layout, read register by register
(``arrival_max_rise`` at the slow corner in high_rate, nominal extraction),
showed the spread of the late arrivals to be 0.437 ns (2.304 to 2.741 ns).
The skew that the report judges, the latest late arrival less the earliest
early one, is 0.126 ns more, because the early arrival at each pin is
0.107 to 0.148 ns before its late one: the early analysis takes the low end
of the cells' pin capacitance ranges all the way down the tree. The late
arrivals fell into 769 groups, one for each of the 768 row gates and one for
the ungated registers. A row's registers arrived within 0.05 ns of each
other (median), but the rows ranged from 2.315 to 2.741 ns, the latest in
lane 1 and the earliest in lanes 0 and 2. So a closing step that delays
whole early branches, a row at a time, can narrow the spread without
touching the latest ones.

Closing step
------------

A slot cell (``sg13g2_dlygate4sd1_1``) now stands beside each of the 768
row gates, the register-tap branches and the SRAM clock pins, 877 in all,
with its input on a low tie of its own (``sg13g2_tielo``) and its output
open, so that it adds no load to the tree. The clock balance stage
(``flow/clock_balance.tcl``, after detailed routing) extracts the routed
layout with the kit's rules and via resistance, times both rate modes at the
slow corner, and sets every slot in turn. A branch whose latest register is
earlier than the first round's latest arrival less 0.30 ns is put behind its
slot: the slot's input moves onto the clock net in place of the branch's
pin, the branch's pin moves onto the slot's output, and the slot takes the
cell of its footprint (``sg13g2_buf_4``, ``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1``) that brings the branch nearest into the window. No
cell moves and no clock net gains a load. Only the nets of the changed slots
are routed again, and the stage measures again, three rounds in all.

The first two forms of the step failed:

.. list-table:: Forms of the closing step, in the order tried
   :header-rows: 1

   * - Form
     - Result
   * - delay cells added after routing in front of early branches
     - the legalizer found no free site near them on the routed layout and
       moved 150 of 186 cells over 12 rows, up to 508 um; the latest arrival
       rose from 2.736 to 3.219 ns and the skew to 0.963 ns
   * - a slot cell in series in front of every branch from the clock stage
       on, swapped after routing
     - the skew fell from 0.712 to 0.542 ns, but every register came one cell
       later and the insertion reached 3.000 ns (3 threads, another placement)
   * - a slot beside every branch, input on the branch's clock net, output
       open
     - the skew fell from 0.708 to 0.455 ns, but each open slot was a load
       on its net, and sign-off's electrical check found 35 driver pins over
       the fanout limit of 8 (14 on a gate-tree leaf)
   * - a slot beside every branch, input on a tie of its own, output open
     - kept: see below

Results
-------

The flow as committed (commit of this record), run to the end at 8
threads, with the spare groups in place:

.. list-table:: clk_core before and after the clock balance, main flow, ns
   :header-rows: 1

   * - Figure
     - Release 1.1 layout
     - Before the balance
     - After the balance and the ECO
   * - skew, slow, high_rate and low_rate
     - 0.563, 0.572
     - 0.704 (both modes together, the stage's own measure)
     - 0.468, 0.468
   * - skew, typical
     - 0.438, 0.447
     -
     - 0.369, 0.371
   * - skew, fast
     - 0.378, 0.385
     -
     - 0.324, 0.324
   * - insertion, slow
     - 2.741, 2.739
     - 2.870
     - 2.881, 2.836
   * - rate modes apart, slow
     - 0.003
     -
     - 0.045

The first round put 647 branches behind their slots, and two more rounds
changed 41 and 20. The stage left 230 slots open, 551 on buf_4, 93 on
dlygate4sd1_1 and one on dlygate4sd2_1, and no branch past the first
round's latest arrival. After the ECO the flow's slack was +0.130 ns setup
(high_rate, slow) and +0.033 ns hold (fast), and the first global route had
2 gcells over capacity (route congestion record).

Placement variants ran the same stages with other placement settings:

.. list-table:: clk_core after the clock balance on placement variants, ns
   :header-rows: 1

   * - Variant
     - Skew before (stage)
     - Skew slow, typical, fast (high_rate)
     - Insertion, slow
     - Setup, hold
   * - lane region density 0.74 in place of 0.71, 7 threads
     - 0.659
     - 0.445, 0.400, 0.380 (low_rate 0.447, 0.404, 0.382)
     - 2.893
     - +0.070, +0.031
   * - placement density 0.68 in place of 0.70, 7 threads
     - 0.708
     - 0.455, 0.383, 0.350 (low_rate 0.455, 0.385, 0.351)
     - 2.883
     - +0.069, +0.031

Every clock target was met on both variants. The lane variant ran the stage
before the last pass that lets a branch out of its slot; on the density
variant that pass let out one branch whose slot had taken it to 3.155 ns.

The tree's cost, read from sign-off's power check (per-instance power at
the workload) of the release 1.1 run: the clock buffers took 38.4 mW and the
clock gates 1.5 mW of the 90.1 mW, 44% in all. The whole-run figures of the
new layout come with its first whole sign-off run.

Spare cells
-----------

The spare groups (specification, Spare cells) were first also moved into the
stack channels where a grid point fell over a stack, 122 groups with three
of each gate. That run had 7 gcells over capacity at the first global route.
The groups now stay on the floor, 106 of them with four of each gate, and the
first route has 2 (route congestion record). Sign-off's structure, placement
and electrical checks passed on the committed flow's layout with slots and
spares (``signoff run --only``), and its equivalence, crossings, antenna and
grid checks on the layout of the third form above; the whole run was not
made.

Leaf groups across a gap
------------------------

The tenth sign-off record failed the clocks check on two read-data registers
of the west stacks: the leaf net ``clk_core_tap_0_0_2_2`` clocked registers
of ``u_set1_ram0`` and ``u_set1_ram1``, which stand in two stack channels
about 250 um apart, and its wire gave them 165.6 ps of clock slew at the
typical corner against 150 ps. The flow's own extraction read 168 ps at the
same pins. The tree stage halved each group of sinks by count along the
longer side of its box, so a cut could fall anywhere between two channels.
It now cuts at the widest gap of 40 um or more between sinks, on either
axis, wherever the groups below can still take the sinks on each side, and
halves by count as before where there is no such gap. The clock report now
judges the worst register clock-pin slew at the typical corner against the
150 ps limit: on the layout of commit 3d16352 it failed (0.168 ns, the
two registers above), on the new layout it passed (0.081 ns).

The flow at 8 threads (commit 4e4d364, layout of bd5a745), before and after
the balance:

.. list-table:: clk_core with the gap-split tree, main flow, ns
   :header-rows: 1

   * - Figure
     - Layout of 3d16352
     - Layout of bd5a745
   * - skew before the balance (the stage's own measure)
     - 0.704
     - 0.648
   * - skew, slow, high_rate and low_rate
     - 0.468, 0.468
     - 0.450, 0.451
   * - skew, typical
     - 0.369, 0.371
     - 0.375, 0.379
   * - skew, fast
     - 0.324, 0.324
     - 0.335, 0.338
   * - insertion, slow, high_rate
     - 2.881
     - 2.815
   * - worst clock-pin slew, typical
     - 0.168
     - 0.081
   * - flow setup (high_rate, slow), hold (fast)
     - +0.130, +0.033
     - +0.082, +0.040

The balance put 450 slots into branches in its first round and changed 11
and 2 in the next two; it left 420 slots open, 414 on ``sg13g2_buf_4`` and
43 on ``sg13g2_dlygate4sd1_1``. The eleventh sign-off record passed every
check on this layout, among them clocks.

Tree structure
--------------

``make clock-tree-report`` (flow/clock_tree_report.tcl) reads the routed
layout at the slow corner in each rate mode. Figures below are from the
layout of bd5a745 in high_rate; low_rate differs only in the root's delay
(0.022 ns less).

From the switch's output gate, the clk_core tree has two parts. The register
trunk is an H-tree: two half roots, four quadrant buffers, and 16 register
taps at the centres of the core's sixteenths, each with its own tree of equal
depth (2 to 4 levels, eight loads at most) to the ungated registers. The
gate trunk is one root buffer for each quadrant beside the switch, which
drives a gate tap for each 64 gates or fewer (16 in all), each with a tree of
two levels to the clock gates and the SRAM clock pins. Behind each of the
770 clock gates, a branch buffer drives a tree of two levels to the row's
registers. The delay buffers of the tree stage and the slots of the balance
stand at the heads of branches. Every tree buffer is ``sg13g2_buf_16``.

.. list-table:: Cells of the clk_core tree
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
   * - trunk (half roots and quadrant buffers)
     - 6
     - 272
   * - register taps and their trees
     - 1,164
     - 52,799
   * - gate roots, gate taps and their trees
     - 141
     - 6,396
   * - clock gates (``sg13g2_slgcp_1``)
     - 770
     - 23,751
   * - branch buffers and trees behind the gates
     - 5,376
     - 243,855
   * - delay buffers of the tree stage (``sg13g2_buf_4``)
     - 105
     - 1,524
   * - slots in use (414 ``sg13g2_buf_4``, 43 ``sg13g2_dlygate4sd1_1``)
     - 457
     - 6,633
   * - slots open (``sg13g2_dlygate4sd1_1``)
     - 420
     - 6,096
   * - slot ties (``sg13g2_tielo``)
     - 877
     - 6,365
   * - total
     - 9,316
     - 347,692

The tree takes 11% of the cell area (3.082 mm2 in the eleventh record). The
branch trees are the bulk of it: a ``sg13g2_buf_16`` drives every leaf of
four to eight registers. Smaller leaf drivers were not tried.

Stage delays to the latest register (``g_lane[1].u_seam.g_row[61].row_gain[21]``),
slow corner, high_rate, arrival at each driver's output and the wire after it:
switch output gate 1.067 (wire 0.021), gate root 1.363 (0.114), gate tap
1.739 (0.051), gate-tree leaf 1.961 (0.003), clock gate 2.223 (0.004), branch
buffer 2.451 (0.141), branch leaf 2.812 (0.004), register 2.815 ns. The
earliest register (``g_lane[2].u_seam.g_row[114].row_gain[13]``) takes the
same stages to 2.504 ns; the difference lies on the gate tap's wire (0.051
against 0.012 ns), the gate-tree leaf (0.222 against 0.143 ns) and the
branch buffer's first net (0.141 against 0.033 ns).

Late arrivals by tap, slow, high_rate: the 16 gate taps reach their
registers from 2.504 to 2.815 ns, each tap's spread 0.132 to 0.298 ns; the 16
register taps from 2.509 to 2.672 ns, each tap's spread 0.021 to 0.136 ns.
The latest registers all lie behind gate taps (the seam rows of lanes 1 and
2), and the balance's floor of 0.30 ns under the latest arrival sets the
skew.

Power, from the power check of the eleventh record (per instance, at the
workload): the buffers of all clock trees 37.5 mW, the clk_core slots and
their ties 2.8 mW and the clock gates 1.5 mW, 41.8 mW of 92.3 mW (45%).
Release 1.1 (ninth record): clock buffers 38.4 mW and gates 1.5 mW of 90.1
mW (44%). The slots in use add their share; the tree's other buffers lost
0.9 mW.

Placement variants with the gap-split tree
------------------------------------------

The same stages ran on two variants at 6 threads (commit 4e4d364):

.. list-table:: clk_core on placement variants with the gap-split tree, ns
   :header-rows: 1

   * - Variant
     - Skew before the balance
     - Skew slow (high_rate, low_rate), typical, fast
     - Insertion, slow
     - Clock-pin slew, typical
     - Setup, hold (flow)
   * - lane region density 0.74 in place of 0.71
     - 0.653
     - 0.444, 0.447; 0.384; 0.380
     - 2.858
     - 0.164, over the 0.150 limit
     - +0.057, +0.031
   * - placement density 0.68 in place of 0.70
     - 0.552
     - 0.443, 0.441; 0.371; 0.333
     - 2.755
     - 0.096
     - +0.077, +0.042

Skew, insertion and the rate modes' difference met their targets on both
variants. The lane variant failed the clock-pin slew at a seam row's
register (``g_lane[2].u_seam.g_row[132].row_gain[7]``, 0.164 ns at typical):
the leaf nets of the branch trees behind six gates of lane 2's rows 128 to
139 read 0.131 to 0.164 ns at their registers in the flow's extraction, and
their wires were not traced. The gap split does not look at a net's wire, only at the gaps
between sinks, so a leaf whose sinks spread without a 40 um gap can still
carry a long wire. A check of each leaf net's slew in the tree stage, with a
split of the leaves over the limit, is not yet written.

What stays open
---------------

- The lane variant's clock-pin slew (above). The main flow's layout passes
  with 0.081 ns.
- The first global route's 1 gcell in lane 1 (route congestion record).
- The rate-switching runs with delays on this layout (release 1.2); the
  duty-cycle figures are release 1.1's.
- The slots take 877 cells and their ties 877 more (12,730 and 6,365 um2).
  Open slots draw no clock power, and a slot in use draws what a clock
  buffer does.
