Rate switching and tile decision on the routed layout
=====================================================

clk_core is the output of the NAND-NAND clock switch between clk_vid and
clk_osc (kilrush-prc specification, Clocking). At the ports every switch
restarts ``clk_core_px`` from the new source within four clk_osc cycles, and
no phase of ``clk_core_px`` is shorter than 4 ns in simulation without
delays (kilrush-prc interface, Timing of the rate switch). The testbench
holds the switch to both over 200 switches each way at random phase. The
plan review added the switch hazards (kilrush-prc design review, R5, R6, R9
and S1 to S3), and the specification limits the tile decision to 8 core
cycles, with a running CRC that takes a new word every cycle (Tile
signature). This record gives these results on the RTL, on the synthesized
netlist and on the layout of commit 8a27e50, whose RTL is the one frozen
there with the core reset faults mended, the short core reset among them
(core reset faults record), and which the flow rebuilds unchanged from every
later commit with the same design, constraints and layout settings.

The simulation, timing and equivalence runs were made at commit 7fd3b21
with the scripts named under Commands and the testbench of 2127dc2, whose
``vid_stop`` run also resets the core with clk_vid stopped high and whose
``resets`` run ends with 280 short core resets. Layout runs rewrite the
build tree while they go on, so each netlist, DEF and SPEF was copied out of
it with its time before use.

.. list-table:: Designs under test
   :header-rows: 1

   * - Design
     - Origin
     - Written (UTC)
     - SHA-256, first 12
   * - RTL
     - the files of the design description
     - 
     - 
   * - Synthesized netlist
     - synthesis of that RTL, ``build/synth/kilrush_prc.v``
     - 2026-12-25 07:49:15
     - a57c3b65a423
   * - Routed netlist
     - final stage of the flow at 8a27e50, ``build/flow/final.v``
     - 2026-12-25 07:31:18
     - 44e9eee6fae1
   * - Routed DEF and SPEF
     - the same final stage, ``final.def`` and ``final.spef``
     - 07:31:17, 07:31:21
     - 309320b55ef2, f23f23afda9f

Rate switching in simulation
----------------------------

The testbench has a run for every case asked of the switch. The short core
resets were added at the end of ``resets``, since the sign-off bench allows
twelve runs.

.. list-table:: Cases and the runs that cover them
   :header-rows: 1

   * - Case
     - Run
     - What fails the run
   * - 200 switches each way at random phase, under host and readback traffic
     - ``rate_switch``
     - a switch over four clk_osc cycles, a phase under 4 ns, a clk_core_px edge that matches no source edge, a host word taken without a clk_core_px edge from clk_vid or at an edge from clk_osc, a readback word taken on clk_vid after the core saw the switch, a source change count other than 401, a wrong beat in the frames that follow
   * - clk_vid stopped in its high phase and in its low phase
     - ``vid_stop``
     - clk_core not from clk_osc within 1 us of the stop, a phase under 4 ns, a ``STATUS`` that differs from the reference model
   * - a core reset during a clk_vid loss, and clk_vid stopping high just after a core reset
     - ``vid_stop``
     - a ``clk_core_px`` or ``clk_core_rb`` rise in the reset, either clock high after the first clk_osc fall or at the end of the reset, or not low within six clk_osc cycles of the stop
   * - core reset pulses of 1 to 25 ns at random phase, 200 in high-rate and 80 in low-rate mode, clk_osc 38 to 42 MHz
     - ``resets``
     - a phase under 4 ns, an edge that matches no source edge, no restart from the selected clock within 12 clk_osc cycles of the release, or a stop in the 16 cycles after it
   * - ``rate_sel`` pulses of 10 to 150 ns both ways
     - ``pulses``
     - after any of 12 low pulses from clk_vid and 12 high pulses from clk_osc (every third 10 to 20 ns, the others 20 to 150 ns), clk_core not on the leg that ``rate_sel`` asks for 600 ns later, or a phase under 4 ns
   * - no host word taken on a clk_osc edge after a loss
     - ``vid_stop``
     - ``host_ready`` high at the first clk_osc edge after the stop, or ``host_valid`` and ``host_ready`` high at any clk_core_px edge from clk_osc

``make -f tools/sim.mk switch-sim NETLIST=...`` runs these four runs (listed
in ``tests/switch/runs.txt``) in the four-state simulator with the kit's cell
and SRAM models. The netlists are simulated at zero delay: the models'
specify paths and timing checks are off and no SDF is read. This is what
lets the testbench name the source of every clk_core_px edge by the source
edge at the same instant. The bench itself fails a switch over four clk_osc
cycles and a phase under 4 ns, so a run passes when it ends in ``BENCH
PASS``, and ``rate_switch`` must also print both figures.

.. list-table:: Switching runs, zero delay
   :header-rows: 1

   * - Design
     - ``rate_switch``
     - ``pulses``
     - ``vid_stop``
     - ``resets``
     - ``switch_osc_cycles``
     - ``core_min_phase_ns``
   * - RTL
     - pass
     - pass
     - pass
     - pass
     - 3.749
     - 4.000
   * - Synthesized netlist
     - pass
     - pass
     - pass
     - pass
     - 3.749
     - 4.000
   * - Routed netlist
     - pass
     - pass
     - pass
     - pass
     - 3.749
     - 4.000
   * - Limit
     - 
     - 
     - 
     - 
     - at most 4.0
     - at least 4.0

The figures are the same on all three, as they must be for equivalent
designs at zero delay. They differ from the sign-off bench's because
Verilator draws another random sequence from the same seed
(``tools/sim_bench.sh rate_switch`` gave 3.705 cycles on the same RTL).

The short core resets restart ``clk_core_px`` at most 7.11 clk_osc cycles
after the release on all three. The ``vid_stop`` run also prints how long a loss takes: clk_core_px runs from
clk_osc at most 6.14 clk_osc cycles after the last clk_vid edge, since the
detector first waits for two quiet clk_osc cycles, and the run now also
slows clk_osc to 38 MHz for one loss. No limit is set on that time and the
run does not judge it.

Each hazard check was seen to fail on a copy of the routed netlist of
8a27e50 with the fix for that hazard taken out by hand (``make -f tools/sim.mk
switch-sim-fails``, faults listed in ``tests/switch/faults.txt``):

.. list-table:: Hand-made faults in the routed netlist
   :header-rows: 1

   * - Fault
     - Takes out
     - Run
     - Result
   * - block input of ``u_vid_nand`` tied high
     - the block after a loss (S1) and in a core reset
     - ``vid_stop``
     - ``BENCH FAIL clk_core_px never ran from source 2``: clk_core never moves to clk_osc once clk_vid stops in its high phase
   * - the block's flop reset with the kill's
     - the block held through a core reset
     - ``vid_stop``
     - ``BENCH FAIL clk_core_rb rose during a core reset``
   * - D of ``vid_rate_meta`` tied low, so that only ``vid_hold`` requests the vid leg
     - ``rate_sel`` as a request of its own (S2)
     - ``pulses``
     - ``BENCH FAIL clk_core_px never ran from source 1``: the vid leg waits for a core that has no clock, here already at power-up
   * - reset of the ``host_ready`` flop taken from that of ``rb_ready``, without the loss
     - the asynchronous host guard (S3)
     - ``vid_stop``
     - ``BENCH FAIL host_valid and host_ready high at a clk_core_px edge from clk_osc``

The short-reset mend is one term of the grant's logic, which synthesis
shares with the block's, so no hand fault takes it out alone. Release 1.3's
routed netlist (commit e6e18f4, 23fe46f613b2), which lacks it, fails
``resets`` in the same simulation: ``BENCH FAIL clk_core_px edge matches no
edge of clk_vid or clk_osc (at 304710.892 ns)``.

The equivalence proof (below) failed on the first of these copies of an
earlier layout's netlist (commit 0ac07e1), with ``clk_core_px``,
``clk_core_rb`` and the SRAM clocks among the points that differ. That proof
on a faulty copy was not repeated on this layout.

Pulse width with delays
-----------------------

The 4 ns phase rests on the zero-delay runs above and on the pulse-width
check of static timing, as finding R5 of the plan review decided. ``make -f
tools/sim.mk switch-sta LAYOUT=...`` runs OpenROAD on the copied
``final.def`` and ``final.spef`` in the order of the flow's final stage: the
technology, cell and SRAM LEF, the Liberty of one corner, the DEF, the mode's
constraints over placement estimates, then the extracted SPEF. The slow
corner is 1.08 V and 125 C, the fast one 1.32 V and -40 C, both with the
constraints' 5% derate.

OpenROAD drops every pulse-width check of a clock once a ``set_max_delay``
names that clock after ``-from``. On a three-cell design the checks of clock
``c`` vanish after ``set_max_delay 8 -from [get_clocks c] -to [get_clocks
other]``, and on this layout those of clk_vid, clk_osc and clk_core vanish
one by one as the mode's clock-to-clock bounds are read. The pulse-width
sessions therefore read each mode without its path exceptions (14 in
high_rate, 18 in low_rate), which move no clock edge.

Every register and SRAM clock pin of the layout meets its own library
limit with more than 3.5 ns to spare:

.. list-table:: Pulse width at every register against its library limit, layout of 8a27e50
   :header-rows: 1

   * - Mode, corner
     - Worst pin
     - Width (ns)
     - Limit (ns)
     - Slack (ns)
   * - high_rate, slow
     - clock pin of ``g_lane[0].u_seam.g_row[113].row_gain[6]``, low
     - 3.923
     - 0.358
     - +3.565
   * - high_rate, fast
     - clock pin of ``g_lane[0].u_seam.g_row[113].row_gain[6]``, low
     - 3.957
     - 0.214
     - +3.743
   * - low_rate, slow
     - clock pin of ``u_bus_pipe.stage2_q[36]``, low
     - 3.914
     - 0.247
     - +3.667
   * - low_rate, fast
     - clock pin of ``u_bus_pipe.stage2_q[16]``, low
     - 3.958
     - 0.093
     - +3.865

The switch output and the forwarded clocks have no library limit, so their
widths are given against 4.0 ns. At the two ports they come from OpenROAD's
own pulse-width check. OpenROAD checks no pulse width at a driver pin, so at
the switch output the width is the shorter of the phase between the two
early edges and the phase between the two late ones. Taken the same way at
the ports, this agrees with the tool's check within 0.0001 ns.

.. list-table:: clk_core phases with delays in high_rate, layout of 8a27e50, in ns, slack against 4.0 ns in brackets
   :header-rows: 1

   * - Point
     - High, slow
     - Low, slow
     - High, fast
     - Low, fast
   * - Switch output (``u_switch.u_out_nand``)
     - 3.956 (-0.044)
     - 4.037 (+0.037)
     - 3.986 (-0.014)
     - 4.014 (+0.014)
   * - ``clk_core_px``
     - 4.042 (+0.042)
     - 3.946 (-0.054)
     - 4.024 (+0.024)
     - 3.964 (-0.036)
   * - ``clk_core_rb``
     - 4.062 (+0.062)
     - 3.923 (-0.077)
     - 4.029 (+0.029)
     - 3.959 (-0.041)
   * - Shortest at a register
     - 
     - 3.851 (-0.149)
     - 
     - 3.926 (-0.074)

With delays one phase of clk_core in high_rate is shorter than 4.0 ns at
every point. The switch output loses 0.044 ns of its high phase at the slow
corner, because falling edges arrive sooner than rising ones and the matched
NAND pairs hold the difference to that. Behind the trunk and the port buffers
the loss moves to the low phase: 0.054 ns at ``clk_core_px``, 0.077 ns at
``clk_core_rb`` and 0.149 ns at the registers (``u_gain_table.u_gt_ram.rdata[17]``). Finding R5 foresaw a loss of
0.03 to 0.13 ns in one phase. The specification judges the 4 ns limit without
delays (Clocking, Minimum phase), so these figures are reported beside the
check and do not decide it. A timing controller that times against
``clk_core_px`` sees a low phase of 3.946 ns at the slow corner. In low_rate
every phase is at least 11.73 ns. scan_shift was not run, because the switch
output does not reach clk_core in that mode.

On release 1.3's layout (commit e6e18f4) the low phase of ``clk_core_px``
was 3.971 ns and that of ``clk_core_rb`` 3.927 ns at the slow corner. On
release 1.1's layout (commit a355eb0) the low phase of ``clk_core_px``
was 3.965 ns and that of ``clk_core_rb`` 3.924 ns at the slow corner, and on
the third run's layout (commit 0ac07e1) the high phase of ``clk_core_px``
was the short one, 3.945 ns.

The same sessions give the forwarded clocks' rising edge at the ports,
early and late with the 5% derate, in ns. Release 1.2's layout (commit
bd5a745) and release 1.3's were run through the same sessions for
comparison:

.. list-table:: Rising edge of the forwarded clocks at their ports, ns
   :header-rows: 1

   * - Port, mode, corner
     - Release 1.2
     - Release 1.3 (e6e18f4)
     - Layout of 8a27e50
   * - ``clk_core_px``, high_rate, slow
     - 1.971 to 2.286
     - 2.088 to 2.414
     - 1.945 to 2.261
   * - ``clk_core_px``, high_rate, fast
     - 0.877 to 1.029
     - 0.931 to 1.090
     - 0.881 to 1.036
   * - ``clk_core_rb``, high_rate, slow
     - 1.560 to 1.828
     - 1.576 to 1.844
     - 1.584 to 1.857
   * - ``clk_core_rb``, high_rate, fast
     - 0.694 to 0.824
     - 0.706 to 0.838
     - 0.710 to 0.844
   * - ``clk_core_px``, low_rate, slow
     - 1.949 to 2.263
     - 2.038 to 2.361
     - 1.937 to 2.258
   * - ``clk_core_rb``, low_rate, slow
     - 1.538 to 1.805
     - 1.526 to 1.791
     - 1.575 to 1.855

Tile decision and CRC loop
--------------------------

The front datapath's unit testbench (Tile decision latency) was run again in
the four-state simulator at commit 2127dc2, on the RTL of 8a27e50: 2,867
decisions, the longest 5 cycles from the tile's last word at the pins to its
region entry being readable, against the limit of 8. The latency was not
measured on a netlist. It carries to the routed netlist of 8a27e50 through
the equivalence proof of that netlist with the RTL
(``make -f tools/sim.mk switch-equivalence NETLIST=...``, which runs ``make
equivalence EQUIV_NETLIST=...`` with its files in the switching folder). The
proof on the copy of 07:31:18 ended ``EQUIVALENT (exit 0)``, with ``scan_en``
held at 0 and the scan outputs left out. It holds the netlist's outputs and register inputs
equal to the RTL's for corresponding register states, so the netlist passes
through the same states in the same cycles as the RTL.

The running CRC register goes through one 40-bit CRC step in every cycle
that a word enters, so its loop must close in one clk_core period. OpenROAD
on the copied layout, in high_rate at the slow corner with the whole mode
constraints and the extracted parasitics, gives:

.. list-table:: CRC loop, high_rate, slow corner, layout of 8a27e50
   :header-rows: 1

   * - Path
     - Worst path
     - Cells between the registers
     - Arrival (ns)
     - Required (ns)
     - Slack (ns)
   * - running CRC to running CRC
     - ``u_tile_crc.crc[5]`` to ``u_tile_crc.crc[19]``
     - 18
     - 9.424
     - 10.137
     - +0.713
   * - tile queue to running CRC
     - ``u_tile_crc.partial[1]`` to ``u_tile_crc.crc[19]``
     - 20
     - 9.019
     - 10.137
     - +1.118

The loop's data path takes 6.65 ns from the launching clock pin, of which
0.82 ns is the register's clock to output into six loads. On release 1.1's
layout the loop had +0.506 ns, on release 1.2's +0.451 ns and on release
1.3's +0.756 ns.

The timing checks were seen to fail three times on the copy of the layout of
8a27e50 (``make -f tools/sim.mk switch-sta-fails``). Without the SPEF every
session stops and names the missing file. With 1 pF added in the SPEF to the
net into ``crc[0]``, the loop fails by 6.774 ns. With 20 pF added to the
clock leaf of ``crc[0]``, the low phase at that leaf's registers fails at the
slow corner, 4.635 ns against a limit of 12.866 ns that the slower slew
raises, and also at the fast corner and in low_rate.

Not run
-------

- No netlist was simulated with SDF delays. The testbench tells clock edges
  apart by their time, which needs zero delay, and the phase with delays
  rests on static timing above.
- The decision latency was not measured on a netlist, only carried by the
  equivalence proof.
- The typical corner, and scan_shift for the pulse widths.
- The layout's GDS carries metal fill, which the extraction does not
  see (metal fill record), so the phases and the CRC loop above leave out the
  fill's coupling.

Commands
--------

All outputs are in ``/var/cache/kilrush-prc/switch``, outside the build
tree, and the runs are pinned to CPUs by ``SWITCH_CPUS`` (0 to 5 by default,
12 to 14 for the layout of 8a27e50).
``tools/sim.mk`` is read with ``make -f``.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
   * - copy the routed layout and the synthesized netlist
     - ``make -f tools/sim.mk switch-copy``
     - not timed
   * - switching runs
     - ``make -f tools/sim.mk switch-sim NETLIST=rtl`` (or a netlist copy)
     - 4 s on the RTL, 37 s synthesized, 59 s routed
   * - hazard checks on faults
     - ``make -f tools/sim.mk switch-sim-fails NETLIST=...``
     - about 1 min for the four faults
   * - pulse width and CRC loop
     - ``make -f tools/sim.mk switch-sta LAYOUT=...``
     - 3 min
   * - timing checks on faults
     - ``make -f tools/sim.mk switch-sta-fails LAYOUT=...``
     - 7 min on three CPUs
   * - equivalence
     - ``make -f tools/sim.mk switch-equivalence NETLIST=...``
     - under 1 min, 5 min on a faulty copy of an earlier layout
