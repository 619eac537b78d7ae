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

Not run
-------

The faults were not tried in a netlist simulation with delays, and the
second-reset test was not swept over every gap on the mended RTL beyond the
bench's seeds.
