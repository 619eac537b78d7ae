=======================
kilrush-prc interface
=======================

This document gives what is seen at every port and register of
``kilrush_prc``, fully enough to verify the block from it. Formats and
arithmetic are those of the specification (kilrush-prc specification).

Ports
=====

All inputs are driven by ``sg13g2_buf_4`` and all outputs carry 10 fF.
Budgets count from the mean clock arrival at the registers.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget in, out (ns)
   * - ``clk_vid``
     - in
     - 1
     - N
     - clock
     - 
   * - ``clk_osc``
     - in
     - 1
     - W
     - clock
     - 
   * - ``clk_ring``
     - in
     - 1
     - W
     - clock
     - 
   * - ``scan_clk``
     - in
     - 1
     - W
     - clock
     - 
   * - ``rst_vid_n``
     - in
     - 1
     - W
     - asynchronous
     - 
   * - ``rst_core_n``
     - in
     - 1
     - W
     - asynchronous
     - 
   * - ``rst_ring_n``
     - in
     - 1
     - W
     - asynchronous
     - 
   * - ``rate_sel``
     - in
     - 1
     - W
     - asynchronous
     - 
   * - ``test_mode``
     - in
     - 1
     - W
     - static
     - 
   * - ``scan_en``
     - in
     - 1
     - W
     - scan_clk
     - 
   * - ``scan_in``
     - in
     - 40
     - W
     - scan_clk
     - 
   * - ``scan_out``
     - out
     - 40
     - W
     - scan_clk
     - 
   * - ``bus_in``
     - in
     - 152
     - N
     - clk_vid
     - 4.4
   * - ``bus_out``
     - out
     - 152
     - S
     - clk_vid
     - 4.0
   * - ``host_data``
     - in
     - 40
     - N
     - clk_vid
     - 3.6
   * - ``host_valid``
     - in
     - 1
     - N
     - clk_vid
     - 3.6
   * - ``host_sof``
     - in
     - 1
     - N
     - clk_vid
     - 3.6
   * - ``host_ready``
     - out
     - 1
     - N
     - clk_vid
     - 3.6
   * - ``rb_data``
     - in
     - 40
     - S
     - clk_core
     - 3.2
   * - ``rb_valid``
     - in
     - 1
     - S
     - clk_core
     - 3.2
   * - ``rb_sof``
     - in
     - 1
     - S
     - clk_core
     - 3.2
   * - ``rb_ready``
     - out
     - 1
     - S
     - clk_core
     - 3.2
   * - ``clk_core_rb``
     - out
     - 1
     - S
     - clk_core
     - 
   * - ``px_data``
     - out
     - 120
     - E
     - clk_core
     - 3.6
   * - ``px_valid``
     - out
     - 1
     - E
     - clk_core
     - 3.6
   * - ``px_sof``
     - out
     - 1
     - E
     - clk_core
     - 3.6
   * - ``px_sol``
     - out
     - 1
     - E
     - clk_core
     - 3.6
   * - ``px_rate``
     - out
     - 18
     - E
     - clk_core
     - 3.6
   * - ``px_ready``
     - in
     - 1
     - E
     - clk_core
     - 3.6
   * - ``clk_core_px``
     - out
     - 1
     - E
     - clk_core
     - 
   * - ``ring_in_data``
     - in
     - 8
     - W
     - clk_ring
     - 20
   * - ``ring_in_valid``
     - in
     - 1
     - W
     - clk_ring
     - 20
   * - ``ring_in_sop``
     - in
     - 1
     - W
     - clk_ring
     - 20
   * - ``ring_out_data``
     - out
     - 8
     - W
     - clk_ring
     - 20
   * - ``ring_out_valid``
     - out
     - 1
     - W
     - clk_ring
     - 20
   * - ``ring_out_sop``
     - out
     - 1
     - W
     - clk_ring
     - 20

The host port is timed on clk_vid and is live only in high-rate mode, where
clk_core runs from clk_vid. The readback port and the pixel port are timed on
clk_core, which they receive as ``clk_core_rb`` and ``clk_core_px``.

Streams
=======

The host, readback and pixel ports are valid/ready streams. A beat transfers
on a rising clock edge at which both valid and ready are high. The sender
holds its data and valid until the beat transfers.

Input frames
------------

An input frame is ``8 * FRAME_ROWS`` lines of 270 words in raster order,
left to right and top to bottom. ``host_sof`` or ``rb_sof`` marks the first
word of a frame. There is no line marker, because every line has 270 words.

.. list-table:: Input framing
   :header-rows: 1

   * - Case
     - Outcome
   * - word with sof
     - starts a new frame at line 0, word 0
   * - sof before the frame is complete
     - the frame in progress is abandoned, ``STATUS.short_frame`` is set, and the new frame starts
   * - word without sof and no frame in progress
     - dropped, ``STATUS.stray_word`` is set

A frame is complete after its last word. An abandoned frame keeps the
decisions of the tiles whose last word had arrived. Its partial tile row is
discarded and not drained. The output ends that frame after the last tile row
that was complete, and the next frame starts with ``px_sof``.

The input takes the host port in high-rate mode and the readback port in
low-rate mode. ``host_ready`` is 1 only while the core runs from clk_vid with
``rate_sel`` high and no clk_vid loss. ``rb_ready`` is 1 while the core runs
from clk_osc, and can stay 1 for the first three clk_core edges after the core
restarts from clk_vid, until its synchronizers see the switch. The frame
memory is clocked by ``clk_core_rb`` and follows the switch, so these are
ordinary transfers, and their words belong to the frame that the switch
abandons. Both are 0 in a core reset, during the tracker sweep after it, and
while the filling line-buffer set is full and waits for the draining one. A
switch during a frame, or a clk_vid loss during a host frame, abandons it, as
a short frame does, and sets ``STATUS.abandon_switch`` or
``STATUS.abandon_loss``.

Pixel frames
------------

A pixel beat is four pixels, whatever ``LANES`` is.

.. list-table:: Pixel beat
   :header-rows: 1

   * - Field
     - Meaning
   * - ``px_data[30i+29:30i]`` pixel ``4k+i`` of the line in beat ``k``, red in bits 29:20,
     - green 19:10, blue 9:0
   * - ``px_sol``
     - first beat of every line
   * - ``px_sof``
     - first beat of line 0 of a frame
   * - ``px_rate[2t+1:2t]`` refresh class of tile column ``t`` in the line's tile row,
     - valid with ``px_sol``

A line is 270 beats. At four lanes a beat can leave every cycle, at three
lanes three cycles in four. ``px_valid`` is 0 during a core reset. The timing
controller restarts its line count on ``px_sof``.

Frame-memory write bus
----------------------

``bus_out`` is ``bus_in`` delayed by exactly two clk_vid cycles. It is 0 during
``rst_vid_n`` and until the fourth clk_vid edge after the release, which loads
``bus_in`` of the third, because the reset is released through a two-flop
synchronizer.

Register ring
=============

The ring is a byte stream on clk_ring. A packet is seven bytes on seven
consecutive valid cycles, the first with ``ring_in_sop``. Each byte leaves on
``ring_out_*`` one clk_ring cycle after it enters, so the node adds one cycle of
delay and never changes the spacing of bytes.

.. list-table:: Ring packet
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - node address; this block is 0x21
   * - 1
     - register address bits 7:0
   * - 2
     - bit 7 write (1) or read (0), bit 6 done, bit 5 error, bits 1:0 register address bits 9:8
   * - 3..6
     - data bits 31:24, 23:16, 15:8, 7:0

The command byte follows the whole address, so that done and error are
decided from registered bytes and no combinational path runs from
``ring_in_*`` to ``ring_out_*`` along the ring. A packet for another node
passes unchanged. The master sends byte 2 with done and error clear, and a
packet for this node is acted on whatever they hold. Its byte 2 leaves with
the bits it came with, done set, and error if this node sets it. A write
takes the data. A read replaces bytes 3 to 6 with the register's value. An
address with no register, or a write to a read-only one, sets error and
changes nothing, and bytes 3 to 6 of a packet with error pass unchanged. A
byte with valid low, or a packet cut short by a new sop, is passed on, and a
cut packet is not acted on.

Registers
=========

Registers are 32 bits, and unused bits read 0. Write-only registers read 0.
Configuration written over the ring reaches the core through a handshake and
takes effect at the next frame start: ``FRAME_ROWS`` and ``AGE_T`` at the next
input sof, ``CLASS_W`` at the next output frame's first beat. A configuration
write reaches the core within 40 clk_ring cycles of its last byte, and a frame
start in that time takes either value.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Type
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 31:8 0x505243, 7:4 version 1, 3:0 LANES
     - 0x505243_1L
   * - 0x001
     - ``FRAME_ROWS``
     - RW
     - 8:0 tile rows a frame, 1 to 300
     - 300
   * - 0x002
     - ``AGE_T``
     - RW
     - 7:0 T1, 15:8 T2, 23:16 T3
     - T1 2, T2 8, T3 32
   * - 0x003
     - ``CLASS_W``
     - RW
     - 4:0 w0, 12:8 w1, 20:16 w2, 28:24 w3
     - 0, 6, 11, 16
   * - 0x004
     - ``GT_CTRL``
     - RW
     - 0 open
     - 0
   * - 0x005
     - ``GT_ADDR``
     - RW
     - 7:0 table row
     - 0
   * - 0x006
     - ``GT_WDATA``
     - WO
     - 31:0 row data, written to row GT_ADDR
     - 
   * - 0x007
     - ``GT_RDATA``
     - RO
     - 31:0 row GT_ADDR as read by GT_RREQ
     - 0
   * - 0x008
     - ``GT_RREQ``
     - WO
     - any write reads row GT_ADDR
     - 
   * - 0x009
     - ``TRK_ADDR``
     - RW
     - 11:0 tile index
     - 0
   * - 0x00A
     - ``TRK_RDATA``
     - RO
     - 10:0 region entry of tile TRK_ADDR
     - 0
   * - 0x00B
     - ``TRK_RREQ``
     - WO
     - any write reads tile TRK_ADDR
     - 
   * - 0x00C
     - ``STATUS``
     - RW1C
     - sticky bits 7:0, live bits 11:8
     - 0
   * - 0x00D
     - ``FRAMES``
     - RO
     - 31:0 output frames begun since core reset
     - 0

``FRAME_ROWS`` of 0 counts as 1, and values above 300 as 300. ``FRAME_ROWS``
and ``CLASS_W`` read back as written.

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Set when
   * - 0
     - ``abandon_switch``
     - sticky
     - a rate switch abandoned an input frame
   * - 1
     - ``abandon_loss``
     - sticky
     - a clk_vid loss abandoned an input frame
   * - 2
     - ``short_frame``
     - sticky
     - a sof arrived before the frame was complete
   * - 3
     - ``stray_word``
     - sticky
     - a word arrived with no frame in progress
   * - 4
     - ``gt_overrun``
     - sticky
     - a table write or read came while one was pending
   * - 5
     - ``copy_skipped``
     - sticky
     - a frame's table copy was skipped because of open
   * - 8
     - ``gt_busy``
     - live
     - a table write or read is pending
   * - 9
     - ``on_vid``
     - live
     - clk_core runs from clk_vid
   * - 10
     - ``vid_lost``
     - live
     - the clk_vid loss detector has fired
   * - 11
     - ``core_reset``
     - live
     - the core is in reset or in its tracker sweep

A frame counts in ``FRAMES`` when its first beat is presented on the pixel
port, because an abandoned frame has no last line to count it by. A ring
reset clears ``FRAMES`` until the core next reports a frame start or a sticky
event.

Sticky bits clear when 1 is written to them. A core event reaches its
sticky bit within 20 clk_ring cycles. Live bits 9 to 11 follow the core
through a synchronizer and may lag it by a few clk_ring cycles. ``gt_busy``
rises as the ring takes the access, and only its fall lags the core.

Gain table access
-----------------

A write to ``GT_WDATA`` writes row ``GT_ADDR``, and ``GT_ADDR`` increments as
the ring takes the write, so 256 consecutive writes load the table. A write to
``GT_RREQ`` reads row ``GT_ADDR`` into ``GT_RDATA``. Each access is pending
until the core has done it, which ``STATUS.gt_busy`` shows, and a table write
or read that arrives while one is pending is dropped and sets
``STATUS.gt_overrun``.

Tracker access
--------------

A write to ``TRK_RREQ`` reads the region entry of tile ``TRK_ADDR`` into
``TRK_RDATA``. ``TRK_RDATA`` holds the entry 20 clk_ring cycles after the
``TRK_RREQ`` write, or after the tracker sweep for a request made in a core
reset or the sweep, when it holds the cleared entry. A ``TRK_RREQ`` within
that time may be dropped, and no flag shows it. ``TRK_RDATA`` reads 0 for
``TRK_ADDR`` of 2,700 and above.

Where requests meet
===================

.. list-table:: Collisions and their outcome
   :header-rows: 1

   * - Requests
     - Outcome
   * - ring table write against the frame-gap copy
     - the copy runs first, the write waits and lands after it, so every frame sees one whole table; the copy's timing is in the specification (Gain table)
   * - ring table writes across a frame gap
     - with ``GT_CTRL.open`` set the copy is skipped and the lanes keep the last complete table; the first copy after a core reset always runs
   * - two table accesses over the ring
     - the second is dropped while the first is pending
   * - ring reset against a pending table access
     - the access is done or lost
   * - tracker row read against a decision write
     - the write goes first, the read follows in the next cycle
   * - ring tracker read against tracker traffic
     - decision writes, then row reads, then the ring's read
   * - line-buffer set swap against back-pressure
     - the swap waits until the draining set has been read out; meanwhile the input stalls and no word is lost
   * - configuration write during a frame
     - takes effect at the next frame start as listed above
   * - rate switch during a frame
     - the input frame is abandoned; tiles already decided keep their decisions
   * - sof during a frame
     - the frame is abandoned and the new one starts

The order of accesses to different memories in one cycle is free.

Timing of the rate switch
=========================

.. list-table:: Rate switch as seen at the ports
   :header-rows: 1

   * - Event
     - Seen at the ports
   * - ``rate_sel`` falls
     - ``host_ready`` falls, then ``clk_core_px`` stops in a low phase and restarts from clk_osc within four clk_osc cycles of the edge
   * - ``rate_sel`` rises
     - ``clk_core_px`` stops in a low phase and restarts from clk_vid within four clk_osc cycles; ``host_ready`` rises after that
   * - clk_vid stops (either phase)
     - ``host_ready`` falls with no further clk_core edge from clk_vid, and clk_core restarts from clk_osc
   * - ``rst_core_n`` low, for any time
     - ``clk_core_px`` stops low, ``host_ready``, ``rb_ready`` and ``px_valid`` are 0, and after the release ``clk_core_px`` restarts from the selected clock

No phase of ``clk_core_px`` is shorter than 4 ns in simulation without delays.
