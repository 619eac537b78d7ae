Core reset faults
=================

Three faults showed when ``rst_core_n`` was applied alone, which the
specification allows at any time (kilrush-prc specification, Resets). Two
broke the specification at the ports and the third was a wrong assertion.
The RTL frozen at commit bc24678 was mended at commit 906db38, and the block
was laid out again from the mended RTL, so no ECO script or patch was
needed.

Faults and causes
-----------------

clk_core high through a core reset. With clk_vid stopped high, a core reset
made ``clk_core_px`` and ``clk_core_rb`` rise, or stay high from a clk_osc
high phase, for the whole reset (case A, reset during a clk_vid loss), and a
clk_vid that stopped high just after the reset's assertion held them high
through it (case B). The reset cleared the loss detector's kill at once,
while the vid leg's clock-gate latch, which takes a new enable only in a
clk_vid low phase, still held a high enable. In case B the detector was held
in reset and could not kill the leg at all.

Configuration lost by a second core reset in the tracker sweep. The ring sent
the configuration again only when its synchronized view of ``sweep_busy``
changed. A reset that began while that view was still 1, after the first
resend had been acknowledged, left the core on its reset values (FRAME_ROWS
300) until the resend at the end of the sweep, after the ports had opened.

``decision_in_time`` fired after a reset inside the decision pipeline. The
property read ``$past(tile_done, 6)`` with only ``disable iff (!rst_n)``, so a
tile finished before the reset was matched against cycles after it, in which
the cleared pipeline makes no write.

Mends
-----

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend (commit 906db38)
   * - clk_core high in a core reset
     - The loss detector drives a block into the vid leg's NAND in place of the kill. The block has no reset, is set at the third falling clk_osc edge after the reset's assertion (a two-flop sample of the osc leg's reset), so it never cuts a clk_vid phase, and is released as after a loss, once the vid leg reports its enable low. The osc grant to the vid leg waits for it. The kill that requests the osc leg still clears in the reset, so the osc leg stays off there.
   * - configuration lost
     - The ring sends the configuration again and again while its status shows the core in reset or in its sweep.
   * - assertion across a reset
     - The antecedent also needs ``rst_n`` sampled high at each of the six earlier edges, which the reset synchronizer's release edges never are.

Tests
-----

Each fault has a test in the top-level testbench, which was run on the RTL
of commit 0f42bca and on the mended RTL (``tools/sim_bench.sh``).

.. list-table::
   :header-rows: 1

   * - Test (run)
     - On the RTL of 0f42bca
     - Mended
   * - case A: core reset 1 to 3 us into a clk_vid loss at random clk_osc phase, clk_osc 38 to 42 MHz (``vid_stop``)
     - ``BENCH FAIL clk_core_rb rose during a core reset``, or ``clk_core_px 1 and clk_core_rb 1 after the first clk_osc fall in a core reset``, on 10 of 10 seeds
     - pass
   * - case B: reset 0.2 to 1.5 ns into a clk_vid high phase, clk_vid stopped 1.7 to 3.8 ns into it (``vid_stop``)
     - ``BENCH FAIL clk_core_px 1 and clk_core_rb 1 150.3 ns after the last clk_vid edge, clk_vid stopped high in a core reset``, on 6 of 6 seeds
     - pass, clk_core low 2.17 to 2.88 clk_osc cycles after the reset
   * - second 70 ns reset 2.5 to 4.5 clk_ring cycles after a 2.1 us one, one-row frame and 2,160 stray words held at the host port (``resets``)
     - ``BENCH FAIL pixel beat with none expected`` (run built without assertions, since fault 3 stops it first)
     - pass
   * - second reset 10 to 60 clk_ring cycles into the sweep after a mid-frame reset (``abandon``)
     - ``BENCH FAIL ring byte 6 of read 00c``, STATUS differing from the model
     - pass
   * - core reset 0 to 4 clk_core cycles after tile 0's last word, each once, the map read back and the next frame refreshing every tile (``resets``)
     - ``Assertion failed in kilrush_prc_tb.dut.u_region_tracker.decision_in_time`` at delays 1 to 3
     - pass

The short second reset in ``resets`` failed on the old RTL only at some
clock phases when it came 2.6 to 3.4 clk_ring cycles after the first; the
seed of the run places it where it fails, and the ``abandon`` test fails at
every gap tried from 4 to 60 cycles. The twelve runs took 47.7 s together
before the tests and 52.7 s after, above the 40 s that the sign-off bench
check aims at, which it notes and does not fail. The switching runs, the
clocks unit testbench and the four-state reset simulation also pass on the
mended RTL. A hand-made netlist fault that keeps the reset from setting the
block fails ``vid_stop`` (rate switching record).

Layout
------

The flow at 8 threads from the mended RTL (routed DEF sha256 ab56eadd7d63
at commit fee6575) compared with release 1.2's layout (6eedde779ccf), both as
the flow reports them. Its first sign-off record run failed one pin's
capacitance, which the ECO round on the routed wires of commit e6e18f4 mends
(thirteenth sign-off record); that round changes three nets and none of the
figures below (routed DEF 5f9cee106a1c).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Mended RTL
   * - final-stage setup at slow, hold at fast, high_rate (route check, ns)
     - +0.082, +0.040
     - +0.220, +0.033
   * - clk_core skew, slow, high_rate and low_rate (ns)
     - 0.450, 0.451
     - 0.439, 0.441
   * - clk_core insertion, slow (ns)
     - 2.815, 2.793
     - 2.803, 2.752
   * - worst register clock-pin slew, typical (ns)
     - 0.081
     - 0.111
   * - first global route, gcells over capacity
     - 1 (lane 1)
     - 1 (south-west stack's north-east corner)

Short core reset
----------------

A fourth fault showed on the RTL of commit 906db38: a core reset shorter
than about one clk_osc cycle gave ``clk_core_px`` and ``clk_core_rb`` a high
phase of 0 to 4 ns in high-rate mode, some 100 ns after the assertion, in
about one pulse in four. The RTL of release 1.2 did not have it.

The block is set at the third falling clk_osc edge after the assertion, one
edge after the detector's two-flop sample of the reset rises. A reset that
spans no falling clk_osc edge releases the osc leg's flops after the second
edge, so on the third the osc leg still saw the block low and granted the
vid leg. The vid leg opened its gate behind the block, and one edge later
the block was released on an idle report sampled before the grant had
reached the vid leg. ``clk_core_px`` then rose at that clk_osc edge inside a
clk_vid high phase and fell with clk_vid. In low-rate mode with clk_vid
running the same early grant, taken while the osc request flop still held
its reset value, stopped clk_osc for one cycle (a low phase of 36 to 39 ns).

The mend at commit 8a27e50 adds the reset sample to the osc leg's grant
term, beside the loss that was already there. The sample is high for at
least two edges and sets the block on the next, so after a core reset of any
width the grant follows only once the block has been set and released, and
the release acts on an idle report taken with no grant outstanding. A loss
needs no change, because ``vid_lost`` blocks the grant from the edge it
rises and also holds the vid leg in reset. After a long reset the block
holds the grant longer than the sample, so the restart is unchanged there.

The ``resets`` run of the top-level testbench now ends with 280 core reset
pulses of 1 to 25 ns at random phase, with clk_osc drawn from 38 to 42 MHz
for each pulse: 200 in high-rate mode (half with host frames offered) and 80
in low-rate mode (half with clk_vid stopped). Each pulse must restart
``clk_core_px`` from the selected clock within 12 clk_osc cycles of the
release, with no stop in the 16 cycles after it, and the bench's checker
holds every phase to 4 ns and every edge to a source edge.

.. list-table:: ``resets`` run, ``tools/sim_bench.sh`` (``+keep_going`` counts faults in place of stopping)
   :header-rows: 1

   * - RTL
     - Result
     - Pulses with a fault
     - Restart after the release, at most
   * - 906db38
     - ``BENCH FAIL clk_core_px edge matches no edge of clk_vid or clk_osc (at 302213.002 ns)``, then ``clk_core_px phase of 2.999 ns``
     - 46 of 200 high-rate, 23 of 80 low-rate
     - 
   * - 8a27e50
     - pass (15.1 s)
     - 0 of 280
     - 7.08 clk_osc cycles high-rate, 3.50 low-rate

With 420 pulses a run (300 high-rate, 120 low-rate), seeds 13, 21, 37 and 58
gave 64 to 82 faulty high-rate pulses and 26 to 34 low-rate ones on the RTL
of 906db38, and seeds 13, 21, 37, 58 and 101 gave none on the mended RTL,
with the restart at most 7.14 clk_osc cycles in high-rate mode and 3.50 in
low-rate mode. The twelve bench runs take 59.3 s together. The switching
runs now include ``resets`` and pass on the RTL and both netlists of the new
layout, and ``resets`` fails on release 1.3's routed netlist (rate switching
record).

The new layout from the RTL of 8a27e50 (routed DEF sha256 309320b55ef2),
against release 1.3's (5f9cee106a1c), both as the flow reports them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - RTL of 8a27e50
   * - synthesized cells
     - 81,390
     - 81,500
   * - final-stage setup at slow, hold at fast, high_rate (route check, ns)
     - +0.220, +0.033
     - +0.042, +0.011
   * - clk_core skew, slow, high_rate and low_rate (clock report, ns)
     - 0.439, 0.441
     - 0.447, 0.453
   * - clk_core insertion, slow (ns)
     - 2.803, 2.752
     - 2.825, 2.823
   * - worst register clock-pin slew, typical (ns)
     - 0.111
     - 0.113
   * - first global route, gcells over capacity
     - 1
     - 3 (route congestion record)

Not run
-------

The faults were not tried in a netlist simulation with delays, and the
second-reset test was not swept over every gap on the mended RTL beyond the
bench's seeds. Core resets of 25 to 200 ns were tried once, on the mended
RTL with a copy of the bench whose pulses were drawn from that range in
place of 1 to 25 ns (280 pulses, no fault, restart at most 7.06 clk_osc
cycles); that copy is not kept. The restart time after a reset of several
microseconds was not measured.
