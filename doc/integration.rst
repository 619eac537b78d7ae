=============================
kilrush-prc integration notes
=============================

kilrush-prc is delivered as one flat hard block with its GDS, the routed
netlist, extracted parasitics, one SDC for each mode, an abstract LEF and a
Liberty timing model for each mode at the slow and fast corners, and the pin
order table. ``make handoff`` builds them all from the checkout and gathers
them in one folder with a manifest that names each file, its source, its
checksum and the commit. The block is 2,904 x 1,936 um. Release 1.3 is signed
off (README, Releases). The last section below lists what stays open on the
project's own checks and what it means for the chip.

Views
=====

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File, under the flow folder or the checkout
     - Content
   * - layout
     - ``final.gds``
     - cells, SRAMs and routing merged, with metal fill on Metal1 to
       TopMetal1 (Metal fill, below)
   * - netlist
     - ``final.v``
     - routed netlist without fill cells, scan chains stitched
   * - parasitics
     - ``final.spef``, ``final_max.spef``, ``final_min.spef``
     - extraction with the kit's rules and via resistance at the nominal
       corner, and the maximum and minimum RC corners derived from it
   * - constraints
     - ``final_high_rate.sdc``, ``final_low_rate.sdc``, ``final_scan_shift.sdc``
     - the three modes as the flow timed them
   * - abstract
     - ``views/kilrush_prc.lef``, committed
     - pins with antenna figures, VDD and VSS on TopMetal1, every layer up to
       TopMetal1 obstructed over the die
   * - timing models
     - ``views/kilrush_prc_MODE_CORNER.lib``, committed
     - one cell for each mode at ``slow`` (1.08 V, 125 C) and ``fast``
       (1.32 V, -40 C), with propagated clocks and the routed parasitics at
       the maximum and minimum RC corners
   * - pin order
     - the pin order table of the checkout
     - every port's edge, layer, order along the edge and offset from the
       die's lower-left corner, from which the pins are placed

The kit's extraction rules hold one RC corner. The sign-off timing takes the
maximum RC corner at the slow corner and the minimum RC corner at the fast
corner as that extraction with every capacitance scaled by 1.12 and 0.88 and
the resistance unchanged, and the two derived SPEF files say the same in
their capacitance unit. The extraction sees no metal fill, so the parasitics
leave out the fill's coupling. Its effect was measured once on the release
layout (Metal fill, below).

The abstract and the six timing models of the release layout are committed
in the checkout's views folder, each with a first line that names its
generator (``make views``). ``make views-update`` copies a new build over
them. The whole sign-off run builds the views from the layout that it
rebuilds and holds the committed ones to them (Liberty figures within 1%),
and the hand-off manifest names the committed files and says whether each
equals the one just built.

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
within 0.1 um. Host pins and ``clk_vid`` are on the north edge, readback pins
and ``clk_core_rb`` on the south edge, pixels and ``clk_core_px`` on the east
edge, and the register ring, ``clk_osc``, ``clk_ring``, ``rate_sel``, the
resets and the scan and test pins on the west edge. The frame-memory write bus enters at the middle
third of the north edge and leaves at the middle third of the south edge in
the same bit order, so the neighbours above and below line up with it.
Pins are on Metal2 and Metal4 on the north and south edges and on Metal3 on
the east and west. Routing inside the block uses Metal1 to Metal5, the supply
grid Metal5 and TopMetal1. TopMetal2 is free over the whole block for the
chip's supply straps and routing.

Supply
======

The supply connects where the chip's TopMetal2 straps cross the block's
TopMetal1 straps of the same net. The static drop figures of the run records
assume a VDD and a VSS strap in every 400 um of height, running east to west,
the first pair centred 200 um above the south core edge, which gives five
pairs and 240 feed points for each net over this block (the specification,
Power). With those feed points the block's own share of the drop, from the
feed points to the cell pins at the workload's power, is 2.3 mV on VDD (0.19%) and 1.5 mV on
VSS (0.12%) at 1.2 V in the fifth to seventh sign-off runs,
against the specification's 3% per rail. The chip's grid above TopMetal2 adds
its own drop to this. A sparser chip grid raises the block's share and must
be checked against the 3%.

Metal fill
==========

The block's GDS is filled, so that the chip does not have to fill inside it.
The fill is drawn by the flow after the GDS merge on the kit's filler
datatype, in the top cell. Metal2 and Metal3 are filled with their free
space: the area 0.45 um (Metal2) or 0.42 um (Metal3) from the layer's own
shapes that a 1 um square can sweep, cut into pieces of at most 5 x 5 um
with 0.42 um between them. Metal1, Metal4 and Metal5 take squares first,
then bars in the gaps between wires centred between two routing tracks, then
1 um squares, each kept 0.42 to 0.45 um from the layer's own shapes.
All fill keeps 2 um from the die edge and stays out of the SRAMs on Metal1
to Metal4, which their obstructions cover. TopMetal1 takes 9 and 5 um
squares at 3.2 um spacing.

The block's sign-off leaves the kit's density rules to the chip, whose
TopMetal2 straps and fill lie over the block. The main rules of the kit's
deck judge every fill shape, and LVS finds any short through fill. The
density rules are judged by the sign-off command in a configuration of their
own (``make density``) on the same GDS. On release 1.4's GDS (layout of commit
8a27e50) every global and 800 um window rule from Activ to TopMetal1 passes,
and only TopMetal2's global rule (TM2.c) fails, on the chip's layer:

.. list-table:: Global density inside the block, release 1.4
   :header-rows: 1

   * - Layer
     - Rule
     - Density
   * - Activ, GatPoly
     - 35 to 55%, at least 15%
     - 37.41%, 18.81%
   * - Metal1, Metal2, Metal3
     - 35 to 60%
     - 39.76%, 38.32%, 38.18%
   * - Metal4, Metal5
     - 35 to 60%
     - 35.66%, 39.72%
   * - TopMetal1
     - 25 to 70%
     - 33.82%
   * - TopMetal2
     - 25 to 70%
     - 0%, the chip's layer

The chip's fill must add TopMetal2 over the block, where its supply straps
and fill must bring the layer to 25 to 70%, and whatever the chip's density
check finds low in a window that crosses the block's edge, which the block's
figures do not cover.

The fill adds capacitance that the delivered parasitics leave out. On
release 1.1's layout (commit a355eb0), drawn into a copy of the routed
database as grounded metal (a bound on floating fill) and extracted, it
added 6.4% to the capacitance of all nets, more than 12%
to 15.8% of them, and 74 to 79 fF to the largest (metal fill record). Timed
with it, the worst setup slack at the slow corner stayed positive in every
mode and within the maximum RC corner's, and hold at the fast corner lost 4
ps. Sign-off's slack check on that database, with the corners' scaling applied
to the fill as well, passed every mode (+0.026 ns setup, +0.097 ns hold).
The clk_core skew with fill is 0.583 ns (high_rate) and 0.592 ns (low_rate)
at the slow corner, against 0.563 and 0.572 ns without.

Clocks
======

The chip supplies ``clk_vid`` (125 MHz, from the host side), ``clk_osc``
(the 40 MHz internal oscillator), ``clk_ring`` (20 MHz) and ``scan_clk``.
clk_core is made inside the block by the clock switch, from clk_vid in
high-rate mode and from clk_osc in low-rate mode, and leaves the block as
``clk_core_px`` with the pixel stream on the east edge and as ``clk_core_rb``
with the readback stream on the south edge.

The timing controller must time the pixel port against ``clk_core_px``, and
the frame memory the readback port against ``clk_core_rb``. The port budgets
(kilrush-prc interface, Ports) count from the mean clk_core arrival at the
block's registers: the block leaves the timing controller 3.6 ns of each
period on the pixel outputs and takes ``px_ready`` up to 3.6 ns after the
edge, and the readback port has 3.2 ns each way; the minimum budgets are 0
ns. The Liberty models give these arcs from the source clock ports, since
the forwarded clocks are made inside the block.

Without delays no phase of ``clk_core_px`` is under 4 ns across a rate
switch, which the specification requires (Clocking, Minimum phase). It is
met in the RTL and netlist simulations of the rate switch without delays,
and sign-off's pulse-width slack passes at every register. With delays, a
rising and a falling edge take different times through the switch, the
trunk and the port buffers. At an 8.0 ns period the two phases add up to
8.0 ns, so any such difference leaves one phase under 4 ns. This is a
property of the forwarded clocks, not a miss: the timing controller and the
frame memory must budget the duty-cycle distortion below (rate switching
record, routed layout of 8a27e50, high_rate).

.. list-table:: Duty-cycle distortion of the forwarded clocks in high_rate, with delays, ns
   :header-rows: 1

   * - Port, corner
     - High phase
     - Low phase
     - Distortion (high minus low)
     - Duty cycle
   * - ``clk_core_px``, slow
     - 4.042
     - 3.946
     - 0.096
     - 50.6%
   * - ``clk_core_px``, fast
     - 4.024
     - 3.964
     - 0.060
     - 50.4%
   * - ``clk_core_rb``, slow
     - 4.062
     - 3.923
     - 0.139
     - 50.9%
   * - ``clk_core_rb``, fast
     - 4.029
     - 3.959
     - 0.070
     - 50.4%

In low_rate every phase is at least 11.73 ns.

Release 1.4 (layout of commit 8a27e50, from the RTL that also mends the
short core reset) moves the forwarded clocks' insertion again. The rate
switching record reads the rising edge at the ports, early to late with the
5% derate, through the same sessions on all three layouts: in high_rate
``clk_core_px`` arrives at 1.945 to 2.261 ns at the slow corner and 0.881 to
1.036 ns at the fast one (release 1.3: 2.088 to 2.414 and 0.931 to 1.090 ns;
release 1.2: 1.971 to 2.286 and 0.877 to 1.029 ns), about 0.15 ns earlier
than release 1.3 at the slow corner, and ``clk_core_rb`` at 1.584 to 1.857
and 0.710 to 0.844 ns (release 1.3: 1.576 to 1.844 and 0.706 to 0.838 ns).
The timing controller and the frame memory time against these; release
1.4's hand-off views in views/ carry them.

Rate switch
===========

The host selects the rate with ``rate_sel`` (1 high rate from clk_vid, 0 low
rate from clk_osc), an asynchronous input that the block synchronizes. The
block behaves as the interface specification gives (Timing of the rate
switch), and the host must follow it:

- Before it lowers ``rate_sel``, the host ends its frame or accepts that the
  frame in progress is abandoned; ``host_ready`` falls, and the host sends no
  further word until it rises again after the next switch back.
- ``clk_core_px`` stops in a low phase and restarts from the new source
  within four clk_osc cycles of the edge of ``rate_sel``. The timing
  controller must take a gap of that length in the forwarded clock.
- After ``rate_sel`` rises, ``host_ready`` rises only once clk_core runs from
  clk_vid. In low-rate mode the host port accepts no word.
- ``rb_ready`` may stay high for up to three clk_core edges after the switch
  to clk_vid; the frame memory follows ``clk_core_rb``, so these are ordinary
  transfers.
- If clk_vid stops in either phase, clk_core restarts from clk_osc and
  ``host_ready`` falls; no host word is taken on a clk_osc edge after the
  loss.

Resets
======

``rst_vid_n``, ``rst_core_n`` and ``rst_ring_n`` are asynchronous, active low,
and each is released inside the block through a two-flop synchronizer on its
own clock, so the chip needs no reset synchronizer of its own. Each may be
asserted alone (the specification, Resets):

- ``rst_vid_n`` clears the bus pipe; ``bus_out`` is 0 until the fourth
  clk_vid edge after the release, which loads ``bus_in`` of the third.
- ``rst_core_n`` stops clk_core in its low phase, also with clk_vid stopped
  high, and clears the core and the region map. It needs no minimum width,
  and a pulse of any length gives the forwarded clocks no phase under 4 ns; ``host_ready``, ``rb_ready``
  and ``px_valid`` are 0 during the reset and during the tracker sweep after
  it. The ring keeps its registers and sends the configuration again, so the
  core holds it before any port opens.
- ``rst_ring_n`` sets the registers to their defaults and drops ring bytes;
  ``ring_out_valid`` is 0. The core keeps its configuration until the ring
  sends the defaults after the release.

With clk_vid absent at power-up, the loss detector selects clk_osc, so
clk_core starts in every case.

Scan and test
=============

Every flop is a scan flop, in 40 chains of at most 761 flops, each on one
clock tree. With ``test_mode`` high every clock root takes ``scan_clk``
through a test mux, clk_core included, and each domain's internal reset is
taken straight from its port, past its synchronizer. The chip's test
controller drives ``test_mode``, ``scan_en`` and the 40 ``scan_in`` pins,
reads the 40 ``scan_out`` pins, and holds the three resets inactive while it
shifts. The scan_shift SDC times the shift at a 40 ns ``scan_clk``, and the
chains are listed in the flow folder's ``scan_chains.txt``. The SRAMs' BIST
ports are tied off inside the block and are not reachable from the pins.

Metal-only ECOs
===============

The block holds 106 spare groups for metal-only changes (specification,
Spare cells). An ECO takes its cells from the group nearest to the logic it
changes, found by name (a point at x, y um lies in column
floor((x - 10.08) / 192.26) and row floor((y - 11.34) / 191.27)) or by
location. On the routed database the edit runs inside an incremental global
route. The spares and their tie nets are dont_touch, and OpenDB refuses to
rewire such a cell or net (ODB-0369, ODB-0370), so the flag is cleared on
each spare and tie net that the edit changes. The inputs needed are taken off
the tie net and connected, the output is connected, and the wires of every
touched net are destroyed before the global route ends and detailed routing
routes them again. No cell moves, so the base layers stay as they are. Unused
spares and the unused inputs of a used spare keep their ties, except that an
unused NAND input moves to the group's high net. A flop taken into use keeps
RESET_B high unless the function needs the reset, and its CLK goes on a
clock leaf net with fewer than eight sinks, the kit's fanout limit, after
which the clock report is run again.

The clk_core tree's 877 slot cells (specification, Timing budgets) serve a
metal-only change of the clock in the same way: a branch is put behind its
slot, or the slot's cell is swapped within its footprint, and only the two
nets are routed again. The flow's clock balance stage does exactly this.

Open items
==========

The items below are open on the released layout (release 1.3).

- The first global route ends with 1 gcell one track over capacity, a miss
  of the project's own route check, which sign-off does not judge. The
  router's later iterations clear it, and detailed routing ends with no
  violation, so the layout is not affected. The attempts on the flow moved
  the overflow but did not clear it (route congestion record).
- No netlist was simulated with SDF delays, and the pulse widths were not
  judged at the typical corner or in scan_shift.
- The delivered parasitics leave out the metal fill's coupling, whose effect
  was measured once, on release 1.1's layout (Metal fill, above).
- TopMetal2's global density (TM2.c) stays open in the density
  configuration, because the block draws nothing on the chip's layer
  (Metal fill, above).
