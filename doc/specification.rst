=============================
kilrush-prc specification
=============================

kilrush-prc is the partial-refresh region compositor of an LTPO OLED display
driver for a 1080 x 2400 panel. It receives 3:1 compressed lines from the host
in high-rate mode or from frame-memory readback in low-rate mode, keeps a
CRC-32 signature of every 120 x 8 tile, decides each tile's refresh class,
decompresses the pixels, applies seam compensation and sends four pixels a
beat to the timing controller. The chip's 152-bit frame-memory write bus
passes through the block in two register stages.

The block is one flat hard macro in IHP SG13G2 with a 125 MHz core clock. The
top module is ``kilrush_prc``. Ports and registers are specified in the
interface document (kilrush-prc interface). This document is the plan: data
formats, units, memories, clocking, floorplan, power and test, with the sizes
and margins derived.

Data flow
=========

Pixel data flows west to east. A compressed word enters ``prc_input`` from the
host or the readback port and goes in the same cycle to the line buffer and to
the tile CRC. The line buffer fills one eight-line set (one tile row) while the
other set drains through the decompression and seam lanes. A tile row is
drained only after all nine of its tile decisions are made, so output runs one
tile row behind input.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Memory
   * - ``prc_clocks``
     - all
     - test muxes, clk_core switch, clk_vid loss detector, reset synchronizers
     - 
   * - ``prc_bus_pipe``
     - clk_vid
     - two register stages, ``bus_in`` to ``bus_out``
     - 
   * - ``prc_input``
     - clk_core
     - source select, word, line and tile counters, framing checks, host guard
     - 
   * - ``prc_line_buffer``
     - clk_core
     - 40-to-64 write gearbox, two sets, 64-to-40 read gearbox, pixel distribution to the lanes           6
     - x 512x64
   * - ``prc_tile_crc``
     - clk_core
     - running CRC-32 per tile
     - 3 x 512x64
   * - ``prc_region_tracker``
     - clk_core
     - class, hysteresis and age per tile, class rows      2 x 512x64
     - 
   * - ``prc_decomp`` (x LANES)
     - clk_core
     - one pixel per lane per cycle
     - 
   * - ``prc_seam`` (x LANES)
     - clk_core
     - gain registers, blend weight, multiply, round, clamp
     - 
   * - ``prc_gain_table``
     - clk_core
     - the table, copied into every lane once a frame
     - 1 x 256x32
   * - ``prc_output``
     - clk_core
     - four-pixel beats, line and frame framing, rate map
     - 
   * - ``prc_ring``
     - clk_ring
     - ring node, registers, handshakes to clk_core
     - 

Throughput
----------

A line is 1080 pixels, or 270 compressed words. The lanes make ``LANES``
pixels a cycle, so a line drains in 1080 / ``LANES`` core cycles when
``px_ready`` stays high: 270 cycles at four lanes and 360 at three. The input
takes at most one word a cycle. At three lanes the input is faster than the
drain and stalls on ``host_ready`` or ``rb_ready``, so the pixel port runs
without gaps inside a frame.

.. list-table:: Frame time at 2,400 lines
   :header-rows: 1

   * - ``LANES``
     - cycles a frame
     - clk_vid, 125 MHz
     - clk_osc, 38 MHz (-5%)
   * - 4
     - 648,000
     - 5.18 ms
     - 17.1 ms
   * - 3
     - 864,000
     - 6.91 ms
     - 22.7 ms
   * - 2
     - 1,296,000
     - 10.4 ms
     - 34.1 ms

144 Hz leaves 6.94 ms a frame and 30 Hz leaves 33.3 ms. Three and four lanes
meet both, two lanes miss 30 Hz at the oscillator's slow edge, so ``LANES`` is
3 or 4 and never 2.

Compressed block format
=======================

A compressed word is a 40-bit block of four horizontally adjacent pixels.
Pixel 0 is the leftmost. Each decoded pixel is 30-bit RGB with 10 bits a color.

.. list-table:: Block fields
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 39:38
     - ``s``
     - delta shift, 0 to 3
   * - 37:32
     - ``br``
     - base red, 6 bits
   * - 31:26
     - ``bg``
     - base green, 6 bits
   * - 25:20
     - ``bb``
     - base blue, 6 bits
   * - 19:15
     - ``d0``
     - delta of pixel 0, two's complement
   * - 14:10
     - ``d1``
     - delta of pixel 1
   * - 9:5
     - ``d2``
     - delta of pixel 2
   * - 4:0
     - ``d3``
     - delta of pixel 3

Decoding
--------

A base expands to 10 bits by repeating its top bits,
``base10 = {b[5:0], b[5:2]}``. Each color of pixel ``i`` is then
``clamp(base10 + (sext(d_i) << s), 0, 1023)``, where the sum is taken at full
width with sign. The same delta applies to all three colors of a pixel. The
decoder is exact, so a 40-bit block always gives the same four pixels.

Tile signature
==============

A tile is 120 pixels (30 words) by 8 lines. The panel has 9 tile columns and
300 tile rows, 2,700 tiles in all. Each tile's signature is the CRC-32 of its
240 words in raster order (line 0 words 0 to 29 of the tile, then line 1 and
so on).

The CRC is CRC-32 as used by Ethernet: polynomial 0x04C11DB7, reflected input
and output, initial value 0xFFFFFFFF and final XOR 0xFFFFFFFF. A word is fed
as five bytes, bits 7:0 first, so the bit order of the whole word is bit 0
first and bit 39 last. The CRC of the ASCII string ``123456789`` with these
settings is 0xCBF43926, which the reference model checks.

The running CRC of the current tile is one 32-bit register updated by a 40-bit
parallel step every cycle that a word enters. Nine partial registers hold the
CRCs of the tile row's tiles between lines, and the running register is
swapped with them at every tile boundary, every 30 words.

Refresh classes
===============

Each tile has a region entry of 11 bits.

.. list-table:: Region entry
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 1:0
     - ``class``
     - refresh class, 0 (every frame) to 3 (lowest rate)
   * - 9:2
     - ``age``
     - frames since the tile last changed, saturating at 255
   * - 10
     - ``seen``
     - the tile has a signature from an earlier frame

At a tile's last word the tile is decided. It has changed when ``seen`` is 0 or
its new signature differs from the stored one.

- A changed tile gets class 0, age 0 and ``seen`` 1.
- An unchanged tile's age rises by one, saturating at 255. Its class then
  rises by one step if it is below 3 and the new age is at least the threshold
  of the next class, ``T1``, ``T2`` or ``T3`` (register ``AGE_T``).

A change takes a tile to class 0 at once, while the way back to a low rate
takes one step a frame at most, each step waiting for its own age. This
difference between the fast rise and the staged fall is the hysteresis. The
signature is written at every decision, changed or not.

A core reset clears every region entry to zero (``seen`` 0, class 0) in a sweep
of the tracker memories, so the first frame after it refreshes every tile.
Signatures are not cleared, because ``seen`` 0 overrides them.

Tile decision timing
--------------------

The old signatures and old region entries of a tile row are read when the row
starts filling and held in registers, so a decision needs no memory read after
the tile's last word.

.. list-table:: Decision pipeline, in core cycles
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - last word of the tile at the pins
   * - 1
     - input register
   * - 2
     - final CRC in the running CRC register
   * - 3
     - compare with the stored signature, new entry registered
   * - 4
     - write registers at the east memory stacks drive the tracker and signature writes, which the memories take at the end of the cycle
   * - 5
     - entry readable

The limit is 8 cycles. One register stage of the three allowed for wire delay
across the die is used, at the inputs of the east stacks. An assertion in
``prc_region_tracker`` checks the limit in every simulation, and a test of the
project's own measures it at the pins.

Seam compensation
=================

A tile refreshed at a lower rate shows a small luminance step against its
neighbours, which the gain curves correct. The correction is blended across
the seams between tiles of different classes so that no edge is visible.

Gain table
----------

The table has 256 rows, one per gray level. Row ``g`` holds the gain for each
color as unsigned fixed point with 9 fraction bits, so 512 is 1.0.

.. list-table:: Gain table row
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - unused, written and read back
   * - 29:20
     - red gain
   * - 19:10
     - green gain
   * - 9:0
     - blue gain

The table lives in the 256x32 memory and is copied into every seam lane's
registers before each output frame, so a frame is compensated by one table
throughout. The copy takes 256 reads and is skipped while ``GT_CTRL.open`` is
set, so that software can rewrite the table across a frame gap without a
frame ever seeing half of it. The first copy after a core reset always runs.
The copy, or its skip with ``STATUS.copy_skipped``, is made once the previous
output frame has left the lanes and the next input frame's first tile row has
begun, and a table write that lands after that goes to the frame after. If
that input frame is cut before a tile row is complete, the copy serves the
next output frame.

Blend weight
------------

Each class has a weight ``w`` from 0 to 16 (register ``CLASS_W``, values above
16 count as 16), in sixteenths of the full correction. For a pixel at column
``x`` of line ``yi`` (0 to 7) inside tile row ``r``, let ``tc = x / 120`` be its
tile column and ``xi = x mod 120`` its column inside the tile. For one tile
row with classes ``c[0..8]``, the horizontal weight in units of 1/512 is

- ``w(c[tc]) * (2*xi + 17) + w(c[tc-1]) * (15 - 2*xi)`` when ``xi < 8`` and
  ``tc > 0``,
- ``w(c[tc]) * (2*d + 17) + w(c[tc+1]) * (15 - 2*d)`` with ``d = 119 - xi``
  when ``xi > 111`` and ``tc < 8``,
- ``32 * w(c[tc])`` otherwise.

The horizontal weight ``H`` is formed for the pixel's own row and for the
neighbouring row at the same column. The final weight ``W``, in units of
1/8192, is

- ``H(own) * (2*yi + 9) + H(above) * (7 - 2*yi)`` when ``yi < 4`` and
  ``r > 0``,
- ``H(own) * (2*e + 9) + H(below) * (7 - 2*e)`` with ``e = 7 - yi`` when
  ``yi >= 4`` and ``r`` is not the last row of the frame (row
  ``FRAME_ROWS - 1``, also in an abandoned frame),
- ``16 * H(own)`` otherwise.

The pixel's own row and the row above carry their classes as decided in the
current frame. The row below carries its classes as stored before the current
frame decides it, that is from the last frame that decided it (class 0 after a
core reset). Its new decisions come too late for the lines above the seam, so
the upper side of a horizontal seam follows a class change of the row below
one frame late, while the lower side and every vertical seam follow it at
once.

Gain arithmetic
---------------

For a color value ``v`` (10 bits), the table row is ``v[9:2]`` and ``G`` is that
row's gain for the color. Shifts are arithmetic and round half up.

::

   gain = 512 + ((G - 512) * W + 4096) >>> 13      (0 to 1023)
   out  = min(1023, (v * gain + 256) >> 9)

Class 0 tiles with ``w(0) = 0`` are passed unchanged, since their gain is 512.

Memories
========

Every macro is on clk_core behind a wrapper, with its BIST inputs inactive and
``A_DLY`` tied to 1. Read data is registered right at the macro, because clock
to ``A_DOUT`` is about 6.45 ns at the slow corner.

.. list-table:: Memory organization
   :header-rows: 1

   * - Group
     - Macros
     - Organization
     - Fill
   * - Line buffer
     - 6 x RM_IHPSG13_1P_512x64_c2_bm_bist 3 a set, a line as 169 entries, 8 lines
     - in 1,352 of 1,536 entries
     - 88%
   * - Signatures
     - 3 x 512x64
     - tile ``t`` in word ``t/2``, bits 31:0 for even ``t``, 63:32 for odd, 1,350 words
     - 88%
   * - Region tracker
     - 2 x 512x64
     - tile ``t`` in word ``t/3``, slot ``t mod 3`` at bits ``21*slot+10`` down to ``21*slot``, 900 words
     - 88%
   * - Gain table
     - 1 x RM_IHPSG13_1P_256x32_c2_bm_bist row ``g`` at address ``g``
     - 100%
     - 

Tile ``t`` is ``9*r + tc`` for tile row ``r`` and column ``tc``. A memory word
index ``n`` is in macro ``n / 512`` at address ``n mod 512``. A line-buffer set
holds line ``l`` of its tile row at entries ``169*l`` to ``169*l + 168``, and
each line restarts the gearbox, so the last entry of a line is a quarter full.
Single-entry writes use the bit mask, so no memory is read to be modified.

The filling set takes five writes in every eight cycles at one word a cycle,
and the draining set five reads, and the sets are separate macros. Tracker
and signature accesses are few: five signature reads and three tracker reads
when a row starts filling, and nine writes of each in its last line, 30
cycles apart.

Clocking
========

.. table:: Clocks

   ========== ============= ============ ================ ====================
   Clock      Source        Period       Setup / hold     Modes
                                         uncertainty
   ========== ============= ============ ================ ====================
   clk_vid    port, north   8.0 ns       0.24 / 0.05 ns   high_rate, low_rate
   clk_osc    port, west    23.8 ns      0.714 / 0.05 ns  high_rate, low_rate
   clk_core   switch output 8.0, 23.8 ns as its source    high_rate, low_rate
   clk_ring   port, west    50 ns        1.5 / 0.05 ns    high_rate, low_rate
   scan_clk   port, west    40 ns        1.2 / 0.05 ns    scan_shift
   ========== ============= ============ ================ ====================

clk_osc is 40 MHz +-5% and is timed at 42 MHz. The forwarded clocks
``clk_core_px`` and ``clk_core_rb`` are clk_core at the east and south ports.

Clock switch
------------

clk_core is the NAND-NAND form of the AND-OR clock switch. Each leg has two
negative-edge synchronizer flops and a clock-gate cell, so that an enable
change or a reset takes effect only in the leg's low phase and never cuts a
phase. The vid leg has a second NAND input after its clock gate, the block,
which the loss detector sets after a loss and after a core reset. The two
legs use the same cells, so rise and fall pass through matched inverting
pairs.

.. list-table:: Leg requests
   :header-rows: 1

   * - Leg
     - Requested while
     - Runs while
   * - vid
     - ``rate_sel`` is high, or the core holds clk_vid (``vid_hold``)
     - it holds the grant and its request stands
   * - osc
     - ``rate_sel`` is low, or clk_vid is lost
     - it holds the grant, that is the vid leg has released it

The two legs pass one grant by a four-phase handshake. The osc leg gives the
grant away when its request drops, and the vid leg takes it, runs while its
request stands and returns it when the request drops. Each leg samples its
request and the other leg's side of the handshake on its own clock's falling
edges, so neither leg waits for clk_core and a short ``rate_sel`` pulse can
never enable both legs at once. The osc leg samples its request and the vid leg's release on a
rising and then a falling clk_osc edge, which starts it half a clk_osc cycle
sooner than two falling edges would. The legs' flops are clocked by the
inverted root clocks, so they are scanned like every other flop.

Switch to clk_osc
-----------------

When ``rate_sel`` falls, the core sees it through its own synchronizer, drops
``host_ready`` and clears ``vid_hold`` on the same edge. The vid leg then turns
off in a clk_vid low phase and the osc leg starts after its synchronizers. The
core therefore takes no host word on a clk_osc edge, and no word is offered
while clk_vid leaves. The switch takes about four clk_vid cycles and 2.5 clk_osc
cycles, 92 ns at 42 MHz (3.8 clk_osc cycles) and 98 ns at 38 MHz (3.7 cycles).

Switch to clk_vid
-----------------

When ``rate_sel`` rises, the osc leg follows it straight away and turns off,
and the vid leg starts once it sees the osc leg off, about 2.5 clk_osc and 2
clk_vid cycles. ``vid_hold`` is not needed for this direction, so a short
pulse on ``rate_sel`` in either direction returns to the leg it asks for
without any clk_core edge. Host words are accepted again only when the core
sees that it runs from clk_vid (the vid leg's enable through its
synchronizer) with ``rate_sel`` high, and two cycles after it has raised
``vid_hold``. The vid leg then holds clk_vid for the core before the host port
opens, so a ``rate_sel`` pulse that ends at that moment cannot take the clock
away from an open port.

A switch is expected between frames. One that arrives during a frame abandons
that frame at the input and sets ``STATUS.abandon_switch``.

clk_vid loss
------------

A detector on clk_osc watches the top bit of a three-bit counter on clk_vid,
which changes every 32 ns. When that bit has not changed for two clk_osc
cycles, the detector

1. clears ``host_ready`` and the core's host enable asynchronously,
2. clears the vid leg's enable flops and, one clk_osc cycle later, sets the
   vid leg's block, which forces the leg's output low even if clk_vid stopped
   in its high phase with the clock gate's latch closed,
3. requests the osc leg whatever ``rate_sel`` says.

The osc leg starts after its synchronizers, so the host guard and the block
are in place before the first clk_osc edge reaches the core. The core sees the
loss through its synchronizer, abandons a host frame in progress and sets
``STATUS.abandon_loss``. A readback frame goes on, since clk_vid normally
stops in low-rate mode. When the counter bit has changed twice the
loss clears, and the block is released only once the vid leg's enable is seen
low, because the clock gate's latch has then taken the low enable. A switch
back to clk_vid then follows ``rate_sel`` as above, and clk_core runs from
clk_vid again within 12 clk_osc cycles of clk_vid's restart with ``rate_sel``
high, or of ``rate_sel``'s rise if that is later.

A clk_vid that restarts within about one gate delay of the detector's edge can
still give one short pulse on the vid leg, because no circuit can order a
restart against an asynchronous decision. This is outside normal use, in
which clk_vid stops only in low-rate mode.

Core reset
----------

``rst_core_n`` clears both legs' enable flops, so clk_core stops in the low
phase of its current source during a core reset, and the osc leg stays off
until the release. The clock gate's latch of the vid leg keeps a high enable
for as long as clk_vid stays high, so the reset leaves the vid leg's block as
it is, and sets it at the third falling clk_osc edge after the reset is
asserted. A clk_vid that stops high during the reset then holds clk_core high
for at most three clk_osc cycles, a phase far longer than 4 ns, and one that
stopped before the reset has already set the block through the loss. The
block is released as after a loss, once the vid leg's enable is seen low
after the release. The osc leg's grant to the vid leg waits for the block to
be set and released. A reset that spans no falling clk_osc edge releases the
osc leg before the block is set, so the grant also waits while the
detector's two-flop sample of the reset is high, which lasts past the edge
that sets the block. The block's release then acts on an enable sampled with
no grant outstanding, and ``rst_core_n`` needs no minimum width. After
release the selected leg starts through its synchronizers, and the core's own
reset synchronizer releases two clk_core cycles later. After a reset of 1 to
25 ns, ``clk_core_px`` runs again from clk_vid within 7.2 clk_osc cycles of
the release in high-rate mode, and from clk_osc within 3.5 cycles in
low-rate mode. With clk_vid absent at power-up, or stopped across the reset,
the detector selects clk_osc, so clk_core starts in every case.

Test mode
---------

With ``test_mode`` high, a NAND-NAND test mux selects ``scan_clk`` at every
root: clk_vid, clk_osc and clk_ring for their own flops, and clk_core after the
switch, so that the switch's own flops never gate clk_core in shift. The
switch legs take clk_vid and clk_osc ahead of the pin test muxes. Each
domain's internal reset is taken from its port directly in test mode,
bypassing its synchronizer. Clock gates are ``sg13g2_slgcp_1`` with the test
enable on ``scan_en``.

Minimum phase
-------------

clk_vid has 4.0 ns phases, so any difference between rise and fall delay on
the way to clk_core shortens one phase. The switch and the root muxes are
matched inverting pairs built as fixed instances. The 4 ns limit on
``clk_core_px`` is judged in the RTL and zero-delay netlist simulations, where
only the switch can shorten a phase, and static timing's pulse-width check
covers the distortion at every register and corner.

Resets
======

``rst_vid_n``, ``rst_core_n`` and ``rst_ring_n`` are asynchronous and each is
released through a synchronizer on its own clock.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Its own domain
     - The other domains
   * - ``rst_vid_n``
     - bus pipe cleared, ``bus_out`` is 0
     - unaffected
   * - ``rst_core_n``
     - clk_core stops, every core register and the region map cleared, frame in progress abandoned at input and output
     - the ring keeps its registers, its status shows the core in reset, and it sends the configuration again and again while its status shows the core in reset or in its tracker sweep, so the core holds it before any port opens after the last of any number of core resets
   * - ``rst_ring_n``
     - registers to defaults, ring bytes dropped, ``ring_out_valid`` is 0
     - the core keeps its configuration until the ring sends the defaults after release

No port accepts a transfer while the logic behind it is in reset:
``host_ready``, ``rb_ready`` and ``px_valid`` are 0 during a core reset and the
tracker sweep after it, and the ring takes no byte during a ring reset.

Floorplan
=========

The die is a 3:2 rectangle of 2,904 x 1,936 um (5.62 mm2, against a cap of
7.0 mm2) with a 10 um core margin. It was set at RTL freeze from the
synthesized standard-cell area at 62% utilization, defined as standard-cell
area over core area less SRAM area.

::

    N:      host, clk_vid | bus_in[151:0] (middle third)
      +-----------+-----------------------------+-----------+
      | NW stack  |   bus stage 1 (north band)  | NE stack  |
      | lb set 0  |                             | sig x3    |
      |           |   seam lanes                | CRC,      |
    W | input,    |                             | tracker   | E  px_*,
      | gearboxes,|        clock switch         | logic,    |    clk_core_px
      | decomp,   |                             | lanes,    |
      | ring,test |                             | output    |
      | SW stack  |                             | SE stack  |
      | lb set 1  |   bus stage 2 (south band)  | trk x2,   |
      |           |                             | gain      |
      +-----------+-----------------------------+-----------+
    S:      rb, clk_core_rb | bus_out[151:0] (middle third)

.. list-table:: Floorplan figures
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,904 x 1,936 um
   * - Core, snapped to rows and sites
     - x 10.08 to 2,893.92 um, y 11.34 to 1,924.02 um, 5.516 mm2
   * - 512x64 macro
     - 784.48 x 191.34 um
   * - 256x32 macro
     - 416.64 x 118.78 um
   * - SRAM area
     - 1.70 mm2
   * - Stack pitch and channel
     - 251.34 um, 60 um
   * - Stack footprint
     - 784.48 x 694.0 um, four of them 2.18 mm2
   * - Middle third (bus pins, corridor)
     - x 968 to 1,936 um
   * - Bus bands
     - two, 968 x 40 um
   * - Clock switch site
     - 100 x 100 um at the die centre
   * - Lane regions
     - three, in the column x 818 to 2,086 um, 2.674 mm2 in all, density 0.71
   * - Core less SRAM
     - 3.815 mm2
   * - Standard cells with scan flops
     - 2.352 mm2, 61.7% of the core less SRAM

The twelve macros stand in four corner stacks of three, flush with the core's
corners. All macro pins are on the bottom edge in Metal2, so north stacks are
R0 and south stacks MX, and every pin faces the die's horizontal centre line.
The stack channels carry only the macros' own wiring, interface registers and
hold buffers, under soft blockages. The middle third of the north and south
edges is free of macros over the full height, and the bus crosses it in
Metal2 and Metal4. Between the west and east stacks the column is 1,315 um
wide, and the floor between the two west stacks is 525 um high.

The strips between the die edge and the stacks hold too few tracks for the
channel wiring and are closed to the router, so the channels of a west stack
open only to the east. Their wiring, about 140 nets a channel, runs along the
23 um strip between the stack and the lanes, past the stack's last macro, and
turns west into the floor round that macro's inner corner. The strip beside
the last macro and the floor at its corner (103 x 80 um) are kept free of
cells and rows. The gain table ends the south-east stack with its pins facing
the lanes, and the wiring from the floor west of it crosses above its west
corner, where 120 x 40 um of the lane floor is kept free in the same way. The
keep-outs take 0.024 mm2 of the floor outside the lanes and 0.005 mm2 of the
lanes. Rows are cut out of them, because the via stacks that join the rails
to each TopMetal1 strap take about nine tracks from every gcell column that
they cross.

Bus stage 1 sits in a band along the north edge and stage 2 in one along the
south edge, under placement regions that hold nothing else. Each stage is 152
scan flops, about 0.01 mm2, so a 40 um band (0.039 mm2) holds it with its
buffers. The plan's 200 um bands would have taken 0.39 mm2 from the lanes.

Spare cells
-----------

The block holds 106 groups of spare cells for metal-only ECOs, 2,226 cells
and 30,003 um2, or 0.97% of the standard-cell area. The core is divided into
15 x 10 grid cells of 192.3 x 191.3 um, and a group is placed at the centre
of each where it stays on the rows and clear of the macro halos, the routing
keep-outs, the bus bands and the clock switch site. A centre over a stack
gets no group, and no group is moved into a stack channel, because the
channels carry the macros' own wiring. 99% of the standard cells lie within
234 um (Manhattan) of a group's centre, and the farthest, beside the
north-east stack at the east die edge, 459 um. The groups are added after the
first global placement and before legalization, and they and their tie nets
are dont_touch, so no repair sizes or uses them. Their flops are in no scan
chain and, with the clock pin tied low, on no clock tree. Names give the grid
column from the west, the row from the south, the kind and an index
(``spare_7_4_nand_2``, tie nets ``spare_7_4_low_0`` and ``spare_7_4_high``).

.. list-table:: Content of a spare group
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Pins at rest
   * - ``inv``
     - ``sg13g2_inv_2``
     - 4
     - A low
   * - ``nand``
     - ``sg13g2_nand2_2``
     - 4
     - A, B low
   * - ``nor``
     - ``sg13g2_nor2_2``
     - 4
     - A, B low
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 1
     - A0, A1, S low
   * - ``buf``
     - ``sg13g2_buf_4``
     - 1
     - A low
   * - ``flop``
     - ``sg13g2_dfrbpq_1``
     - 2
     - CLK, D low, RESET_B high
   * - ``tielo``
     - ``sg13g2_tielo``
     - 4
     - drive ``low_0`` to ``low_3``, eight inputs at most each
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 1
     - drives ``high``, the two flop resets

Sizing rule
-----------

``LANES`` was set at the first synthesis, in a trial outline of 3,240 x
2,160 um (7.0 mm2), from the floor left for standard cells after the stacks
with their channels, the bus bands and the switch site, 4.62 mm2 there. At
62% that holds 2.86 mm2 of cells. ``LANES`` is 4 if the synthesized area with
scan flops fits 2.86 mm2, and 3 otherwise. The first synthesis gave 2.94 mm2
with scan flops at four lanes, so ``LANES`` is 3. At three lanes the block has
about 82,000 synthesized cells and 2.35 mm2 of standard cells with scan
flops, against the plan's estimate of 105,000 cells at four lanes. The
decision and the figures it rests on are in the run records.

Outline at RTL freeze
---------------------

The outline follows from the synthesized area at three lanes. The swapped
netlist has 2.352 mm2 of standard cells with scan flops. At 62% that needs
3.794 mm2 of core outside the SRAMs, and with the 1.701 mm2 of SRAM the core
is 5.494 mm2. Rows and sites snap the core inwards by about 0.01 mm2, so the
3:2 die is rounded up to 2,904 x 1,936 um, which keeps the start at 61.7%.
The stacks keep their size and corners, and the three lane regions need a
density of 0.71 to hold the lanes (0.60 in the trial outline). The trial
outline's layouts stay in the run records as history.

RTL freeze
----------

The RTL is frozen at commit 8a27e50, the last change to the RTL sources. A
later RTL change needs a reason from a report, a review finding or a failing
test, named in its commit message and in the run records.

Pins
----

Pins use Metal2 and Metal4 on the north and south edges and Metal3 on the east
and west. The bus takes the middle third of both edges in one bit order. Host
pins and ``clk_vid`` go just west of the north third, readback pins and
``clk_core_rb`` just west of the south third. The east and west pins sit
between the two stacks of their side. The pin order table, which goes to the
chip with the hand-off views, gives every port's edge, layer, order and
offset, and the pins are placed from it. The clock switch is placed near the
die centre, where the wire from the ``clk_vid`` pin and the wire from the
``clk_osc`` pin are of equal length.

Power
=====

Standard-cell rails are in Metal1. The grid has Metal5 horizontal and
TopMetal1 vertical straps over the core, and Metal5 straps cross every SRAM's
Metal4 supply pins in a macro grid. The block's supply pins are its TopMetal1
straps. TopMetal2 belongs to the chip and is never used.

The static drop limit is 3% per rail at the workload's power. The chip is
assumed to run TopMetal2 straps east to west, one VDD and one VSS strap in
every 400 um of height, the first pair centred 200 um from the south core
edge, five pairs over this core. The feed points are the crossings of each such strap with the block's
TopMetal1 straps of the same net.

Test
====

Every functional flop is a scan flop, and the spare flops are in no chain.
Flops are swapped after the floorplan and chains
stitched by location after a first global placement, at most 1,200 flops a
chain, each chain on one clock tree. Negative-edge flops end their chain. No
chain ends on a synchronizer's first stage. The block has 40 chains.
``scan_en`` has a buffer tree.

Timing budgets
==============

At the slow corner a period of 8.0 ns leaves about 7.3 ns of logic after 0.24
ns uncertainty and 5% on-chip variation, and a scan flop costs about 0.18 ns
more. The long paths are the seam lanes' 256:1 reads, the multipliers, the
CRC loop and the tracker update, and they are pipelined in the RTL.

.. list-table:: Clock tree targets
   :header-rows: 1

   * - Tree
     - Target
     - Plan
   * - clk_core
     - insertion at most 3.0 ns from the clk_vid or clk_osc pin, in both rate modes within 0.3 ns of each other, skew at most 0.6 ns
     - switch near the die centre, buffered trunk, legs of equal length
   * - clk_vid
     - insertion at most 2.7 ns and skew at most 0.5 ns at the bus flops
     - spine down the corridor

The clk_core tree has two parts below the switch. An H-tree of equal
branches over the core ends in 16 register taps, and the ungated registers
hang on the nearest tap through a tree as shallow as their count allows.
Each tree splits its sinks at the widest gap of 40 um or more between them,
such as a macro, where its groups allow, so that no leaf wire spans two stack
channels and every register's clock-pin slew stays within 150 ps at the
typical corner. Quadrant roots beside the
switch feed gate taps, whose trees reach the 768 row gates, each of which
drives a buffer beside it and a tree of its row's registers. Arrivals in the
two parts depend on where the placer puts the gates and the buffers, so the
tree carries a closing step. A slot cell (``sg13g2_dlygate4sd1_1``) stands
beside every row gate, every register-tap branch and every SRAM clock pin,
877 in all, its input on a low tie of its own and its output open. After detailed
routing the clock balance measures every register's arrival with the kit's
extraction at the slow corner in both rate modes, puts each branch that comes
earlier than the latest arrival less 0.30 ns behind its slot, with the slot
swapped to ``sg13g2_buf_4``, ``sg13g2_dlygate4sd1_1`` or
``sg13g2_dlygate4sd2_1`` (one footprint, about 0.13, 0.24 and 0.32 ns), routes
the changed nets again and measures again, three rounds in all. A branch put
behind its slot hands its pin on the clock net to the slot's input, so no
clock net gains a load and no cell moves. A branch that would pass the first
round's latest arrival weighs ten times as much as one short of the floor, and
each slot's delays are scaled by what its last change gave.
