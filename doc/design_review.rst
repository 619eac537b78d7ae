==========================
kilrush-prc design review
==========================

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below was shown with a concrete
failing case. The fix is now part of the specification (kilrush-prc
specification), and the last column names the test or run of this project
that covers it.

Plan review
===========

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four lanes with scan flops need 3.0 to 3.4 mm2 of cells against about 3.2 mm2 at 62% of the outline, and listing the utilization as a miss would have relaxed a target
     - serious
     - ``LANES`` is set at the first synthesis by the sizing rule, 4 if the area fits, else 3
     - trial synthesis area report (runs/), floorplan check script
   * - R2
     - Two lanes take 34.1 ms a frame at the oscillator's slow edge, which misses 30 Hz
     - serious
     - ``LANES`` is 3 or 4, never 2
     - specification, Throughput (the arithmetic)
   * - R3
     - A pixel port of ``30*LANES`` bits changes width and pin order
     - serious
     - ``px_data`` is always 120 bits of four pixels, packed by ``prc_output``
     - bench workload run, beats per line checked
   * - R4
     - The seam lanes' gain flops do not fit east of the bus corridor
     - serious
     - floorplan redrawn west to east, lanes in regions across the corridor and the east third
     - first placement: layout picture and region densities
   * - R5
     - clk_vid's exact 4.0 ns phases lose 0.03 to 0.13 ns through cells that fall slower than they rise
     - serious
     - switch and root muxes of matched NAND pairs as fixed instances; the 4 ns limit judged in zero-delay simulation, pulse width by static timing
     - bench rate-switch run (``core_min_phase_ns``), RTL now, gate simulation at the first full pass; sign-off pulse width
   * - R6
     - A switch to clk_osc offers 8 to 11 host words with no capturing edge
     - serious
     - the switch goes through the core, which drops ``host_ready`` and then releases ``vid_hold``
     - bench rate-switch run, 200 switches each way under traffic
   * - R7
     - A frame abandoned mid-way leaves the timing controller's line count wrong for good
     - serious
     - ``px_sof`` marks line 0 of every frame
     - bench mid-frame switch and core reset run
   * - R8
     - A reset that clears the leg flops cuts a phase, and with no reset clk_core never starts in four-state simulation
     - serious
     - legs enabled through clock gates, so resets act in the low phase; the selected leg restarts through its synchronizers
     - bench reset run at random phase; four-state reset simulation at the first full pass
   * - R9
     - A switch away from a stopped clk_vid never completes
     - serious
     - clk_vid loss detector on clk_osc turns the vid leg off and selects clk_osc
     - bench clk_vid stop run, in mid-switch and at power-up
   * - R10
     - The upper side of a horizontal seam has no class of the row below in time
     - serious
     - the tracker keeps the row below as last decided; the upper side blends one frame late
     - bench seam run, both sides against the reference model
   * - R11
     - An SRAM read leaves about 0.7 ns of the cycle at the slow corner
     - minor
     - read data registered at the macro, hold delay cells at the inputs
     - placed timing at the slow corner, SRAM paths in the run record
   * - R12
     - A 60 um stack channel carries about 205 nets against about 140 Metal3 tracks
     - minor
     - channel width confirmed at the first global route, soft blockages
     - first global route, overflow map (first full pass)
   * - R13
     - clk_core insertion is estimated at 2.7 to 2.9 ns against 3.0 ns
     - minor
     - switch legs bypass the pin test muxes, trunk designed at the first clock tree
     - insertion and skew script, every mode and corner (first full pass)
   * - R14
     - IR drop could not be checked without a strap pitch and feed points
     - minor
     - the specification states the chip's TopMetal2 straps and the feed points
     - sign-off ``ir`` with those feed points (first full pass)

Second review
=============

A second reading of the plan worked five more cases through it. All five
held against the plan as written and are fixed in the specification.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - clk_vid stops in its high phase with the vid leg on. The clock gate's latch stays closed, so the leg and clk_core stay high for good
     - serious
     - block input on the vid leg after its clock gate, set by the loss detector before the osc leg starts and released only with the leg's enable seen low
     - clock unit test with clk_vid stopped high and low; bench clk_vid stop run
   * - S2
     - A short low pulse on ``rate_sel`` turns the vid leg off, and the vid leg waits for a core that has no clock
     - serious
     - the vid leg is requested by ``rate_sel`` or ``vid_hold``, each synchronized on its own clock, so no leg waits for clk_core
     - clock unit test and bench run with ``rate_sel`` pulses of 10 to 150 ns both ways
   * - S3
     - After a clk_vid loss the core samples the frozen host word on every clk_osc edge and later loses two words in three
     - serious
     - the detector clears ``host_ready`` asynchronously before the osc leg starts, host words are taken again only once the core runs from clk_vid
     - clock unit test; bench clk_vid stop run, no word lost or repeated
   * - S4
     - The sizing rule counted the bus bands, channels and switch site as floor for the lanes
     - serious
     - ``LANES`` is chosen by the floor left after stacks, channels, bus bands and switch site; bus bands cut to 40 um
     - trial synthesis area against the sizing rule (runs/)
   * - S5
     - A table update that spans a frame gap gives a frame with half old and half new gains
     - serious
     - ``GT_CTRL.open`` skips the copy while software rewrites the table; ring writes wait while a copy runs
     - bench ring run with a table update across a frame gap

Not reached by either reading: scan entry and exit, tile decisions under
back-pressure and malformed frames, and the reset bypass of the reset
synchronizers in scan shift. The interface document settles tile decisions
under back-pressure and malformed frames, and the testbench's stall and
framing runs cover them. Scan shift is covered by the scan shift simulation
through every chain, which holds the resets inactive, so no run yet applies a
reset in shift or checks entry into and exit from test mode beyond the
bench's check that scan_clk reaches the forwarded clocks.
