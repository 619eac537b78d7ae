=============================
kilrush-prc integration notes
=============================

kilrush-prc is delivered as one flat hard block with its GDS, the routed
netlist, extracted parasitics, one SDC for each mode, an abstract LEF and a
Liberty timing model for each mode at the slow and fast corners, and the pin
order table. ``make handoff`` builds them all from the checkout and gathers
them in one folder with a manifest that names each file, its source, its
checksum and the commit. The block is 2,904 x 1,936 um. The design is not
signed off (see the README's status).

Views
=====

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File under the flow folder
     - Content
   * - layout
     - ``final.gds``
     - cells, SRAMs and routing merged, no metal fill
   * - netlist
     - ``final.v``
     - routed netlist without fill cells, scan chains stitched
   * - parasitics
     - ``final.spef``
     - extraction with the kit's nominal rules and via resistance
   * - constraints
     - ``final_high_rate.sdc``, ``final_low_rate.sdc``, ``final_scan_shift.sdc``
     - the three modes as the flow timed them
   * - abstract
     - ``views/kilrush_prc.lef``
     - pins with antenna figures, VDD and VSS on TopMetal1, every layer up to
       TopMetal1 obstructed over the die
   * - timing models
     - ``views/kilrush_prc_MODE_CORNER.lib``
     - one cell for each mode at ``slow`` (1.08 V, 125 C) and ``fast``
       (1.32 V, -40 C), with propagated clocks and the routed parasitics
   * - pin order
     - the pin order table of the checkout
     - every port's edge, layer, order along the edge and offset from the
       die's lower-left corner, from which the pins are placed

Each timing model is written in a session that has only its own corner
loaded, because a session with both corners gives the fast model the slow
clock-to-output. The models leave out the ports' driving cell, so that the
chip's own drivers are not counted twice, and they leave out path exceptions
that use ``-through`` or ``-to``, which makes them pessimistic on those
paths. Output arcs are related to the source clock ports (``clk_vid``,
``clk_osc``, ``clk_ring``, ``scan_clk``), since clk_core is made inside the
block.

Placement in the chip
=====================

The block's pins follow the specification (Floorplan, Pins) and are placed
from the pin order table, which the floorplan check holds the layout to
within 0.1 um. The frame-memory
write bus enters at the middle third of the north edge and leaves at the
middle third of the south edge in the same bit order, so the neighbours above
and below line up with it. TopMetal2 is free over the whole block for the
chip's supply straps and routing.

The supply connects where the chip's TopMetal2 straps cross the block's
TopMetal1 straps of the same net. The static drop figures of the run records
assume a VDD and a VSS strap in every 400 um of height, the first pair
centred 200 um above the south core edge, which gives five pairs and 240
feed points for each net over this block. A sparser chip grid raises the
block's drop and must be checked against the specification's 3% per rail.

Clocks and test
===============

``clk_core_px`` and ``clk_core_rb`` are the block's own clk_core, forwarded
with the east and south data, and the timing controller and readback logic
must time against them. Without delays no phase of ``clk_core_px`` is under
4 ns across a rate switch, but with delays its high phase in high_rate is
3.945 ns at the slow corner (rate switching record), which the receiver's
pulse-width limits must allow. In scan shift every root takes ``scan_clk``; the
chip's test controller drives ``test_mode``, ``scan_en``, the 40
``scan_in`` pins and reads the 40 ``scan_out`` pins, and holds the three
resets inactive while it shifts.
