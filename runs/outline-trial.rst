Outline trial at 62% utilization
================================

The flow at commit aa23434 was run through global routing in the outline
that the specification proposes for the RTL freeze (Outline at RTL freeze),
with the die and lane density given through the environment and nothing
else changed::

   FLOW_DIE="2904.0 1936.0" FLOW_LANE_DENSITY=0.71 FLOW_OUT=build/flow_o62 \
     make build/flow_o62/10_route_global.def check-floorplan

It ran on 3 threads in a folder of its own beside the main flow. The stacks,
the corridor and the pins kept their places relative to the corners and the
middle third.

.. list-table:: Floorplan check on the placed design
   :header-rows: 1

   * - Item
     - Result
   * - utilization at start (cells over core less SRAM)
     - 61.7% of 3.815 mm2, PASS
   * - utilization after placement and repair
     - 65.3%
   * - lane region fill (lanes 0, 1, 2)
     - 74.8%, 76.5%, 74.6%
   * - scan chains, pins, macro halos
     - every item PASS

.. list-table:: Timing and congestion
   :header-rows: 1

   * - Stage
     - Result
   * - detailed placement, setup, slow corner
     - high_rate +0.173 ns, low_rate +1.824 ns, scan_shift +2.059 ns
   * - first global route
     - 10 gcells over capacity, the tightest at 114%, 2.4% of the die above
       100%
   * - after repair in global routing
     - setup +0.172 ns (high_rate, slow), hold +0.149 ns (fast), every scene
       met
   * - design area with macros
     - 86% of the core

An earlier try at 2,898 x 1,932 um failed the start utilization at 62.0%,
because rows and sites snap the core inwards; the proposed outline is the
next one up on the 3:2 line that stays below 62%.

The trial did not route in detail, and its global route, like the main
flow's, starts with gcells over capacity that the router then clears. The
trial shows that the cells place and meet timing at the proposed size; it is
not a sign-off of that outline. The main flow stays in the trial outline of
3,240 x 2,160 um until the freeze moves it.
