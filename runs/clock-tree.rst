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

What stays open
---------------

- The first whole sign-off run of this layout with the ECO stage's buffer
  sizing (tenth sign-off record) failed the clocks check: two read-data
  registers of the west stacks share a leaf net across two stack channels
  and see 165.6 ps of clock slew at the typical corner against 150 ps. The
  power and area figures of the tree after the change wait for a finished
  whole run.
- The first global route's 2 gcells at the west stacks' corners.
- The slots take 877 cells (12,730 um2) and their ties 877 more (3,230 um2).
  Open slots draw no clock power, and a slot in use draws what a clock
  buffer does.
