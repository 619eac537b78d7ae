Testbench on the RTL
====================

The top-level testbench has twelve runs, each a plusargs entry of the
design description. ``signoff run signoff/kilrush_prc.toml --only
lock,design,bench`` at commit f244f2c passed every run in Verilator with the
sign-off command's own cell models, 17 s of simulation for all twelve:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 161 s
   figures: bench_line_cycles=359.96 bench_lanes=3 bench_switch_osc_cycles=3.737 bench_core_min_phase_ns=4

.. list-table:: Bench figures against the specification's goals
   :header-rows: 1

   * - Figure
     - Result
     - Goal
   * - ``line_cycles`` x ``lanes``
     - 359.96 x 3 = 1,079.9
     - at most 1,080
   * - ``switch_osc_cycles``
     - 3.737
     - at most 4.0
   * - ``core_min_phase_ns``
     - 4.000
     - at least 4.0

The same twelve runs pass in the four-state simulator with the kit's cell and
SRAM models.

The first complete runs failed four of the twelve, and each failure was an
RTL or specification fault:

- After a core reset the ring sent its configuration only once the tracker
  sweep had ended, so a host frame that started at once used the default
  ``FRAME_ROWS`` and ran long. The ring now sends it when the core enters
  reset as well, and the core loads it during the sweep.
- In four-state simulation a reset that is low from time zero gives no edge,
  so flops on a clock that does not run yet (clk_vid absent at power-up) stayed
  unknown. The bench now drops the resets just after time zero, as hardware
  sees a level.
- ``STATUS`` was read before a core event had crossed the status handshake.
  The interface now bounds that delay at 20 clk_ring cycles and the bench
  waits for it.
- ``rb_ready`` stays high for up to three clk_core edges after the switch to
  clk_vid. The frame memory follows ``clk_core_rb``, so these transfers are
  ordinary ones, and the interface now says so.

The mutation check then showed that the tracker's class rows were written
with a variable index into a two-dimensional packed array, which the RTL
reader of that check took differently from the simulators. The writes now
use constant indices.
