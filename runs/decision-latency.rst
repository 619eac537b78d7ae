Tile decision latency
=====================

The architecture fixes the tile decision at 8 core cycles at most, from a
tile's last compressed word at the pins to its region entry being readable.
The front datapath's unit testbench (tests/unit/front) drives the host and
readback ports word by word, notes the cycle in which each tile's last word
is taken at the pins, and pairs it with the tracker's decision write. The
entry is readable in the cycle after that write. Every decision of the run is
held to 8 cycles, and the run fails on a longer one. The assertion
``decision_in_time`` in ``prc_region_tracker`` holds the same bound inside
the RTL in every simulation.

.. list-table:: Measured at commit db7e98f, in the simulator
   :header-rows: 1

   * - ``LANES``
     - Decisions
     - Longest, pins to entry readable
     - Limit
   * - 3
     - 2,867
     - 5 cycles
     - 8
   * - 4
     - 2,867
     - 5 cycles
     - 8

The run was repeated at commit 906db38, whose RTL mends the core reset
faults (core reset faults record), in the four-state simulator at three
lanes: 2,867 decisions, the longest 5 cycles. The assertion now leaves out a
window that holds a core reset, in which the cleared pipeline makes no
write, and the top-level testbench resets the core 0 to 4 cycles after a
tile's last word without firing it. At commit 2127dc2, whose RTL adds the short-reset
mend to the clock switch (core reset faults record), the run in the
four-state simulator gave the same: 2,867 decisions, the longest 5 cycles.

The run covers host and readback frames, back-pressure on both ports, short
frames, a rate-switch abandon, a clk_vid loss and a core reset in mid-frame.
The five cycles are the input register, the running CRC register, the
compare with the new entry registered, the write registers at the east
stacks and the memory write, which leaves three cycles for further register
stages that layout may need.
