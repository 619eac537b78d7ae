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
netlist and on the closing layout, that of commit a355eb0, which the flow
rebuilds unchanged from every later commit with the same design, constraints
and layout settings.

The RTL and synthesized netlist runs were made at commit 96e8e6a and the
routed runs at commit 1a9d86c, whose flow is that of a355eb0, with the
scripts named under Commands. The
RTL has not changed since the freeze (bc24678), so the synthesized netlist is
the same file in both. The testbench has gained two checks since (2309dc9),
in runs that this record does not use. Layout runs rewrite the build tree
while they go on, so each netlist, DEF and SPEF was copied out of it with its
time before use.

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
     - 2026-12-22 17:35:44
     - 1f7dfde2cb76
   * - Routed netlist
     - final stage of the flow at a355eb0 from an empty flow folder, ``build/flow/final.v``
     - 2026-12-23 09:40:34
     - 6be16417427b
   * - Routed DEF and SPEF
     - the same final stage, ``final.def`` and ``final.spef``
     - 09:40:31, 09:40:44
     - f655a93a21de, 067b1a2576e5

Rate switching in simulation
----------------------------

The testbench already has a run for every case asked of the switch, so no
run was added to it.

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
   * - ``rate_sel`` pulses of 10 to 150 ns both ways
     - ``pulses``
     - after any of 12 low pulses from clk_vid and 12 high pulses from clk_osc (every third 10 to 20 ns, the others 20 to 150 ns), clk_core not on the leg that ``rate_sel`` asks for 600 ns later, or a phase under 4 ns
   * - no host word taken on a clk_osc edge after a loss
     - ``vid_stop``
     - ``host_ready`` high at the first clk_osc edge after the stop, or ``host_valid`` and ``host_ready`` high at any clk_core_px edge from clk_osc

``make -f tools/sim.mk switch-sim NETLIST=...`` runs these three runs (listed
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
     - ``switch_osc_cycles``
     - ``core_min_phase_ns``
   * - RTL
     - pass
     - pass
     - pass
     - 3.698
     - 4.000
   * - Synthesized netlist
     - pass
     - pass
     - pass
     - 3.698
     - 4.000
   * - Routed netlist
     - pass
     - pass
     - pass
     - 3.698
     - 4.000
   * - Limit
     - 
     - 
     - 
     - at most 4.0
     - at least 4.0

The figures are the same on all three, as they must be for equivalent
designs at zero delay. They differ from the sign-off bench's because
Verilator draws another random sequence from the same seed
(``tools/sim_bench.sh rate_switch`` gave 3.780 cycles on the same RTL).

The ``vid_stop`` run also prints how long a loss takes: clk_core_px runs from
clk_osc at most 4.90 clk_osc cycles after the last clk_vid edge, since the
detector first waits for two quiet clk_osc cycles. No limit is set on that
time and the run does not judge it.

Each hazard check was seen to fail on a copy of the routed netlist of the
closing layout with the fix for that hazard taken out by hand (``make -f tools/sim.mk
switch-sim-fails``, faults listed in ``tests/switch/faults.txt``):

.. list-table:: Hand-made faults in the routed netlist
   :header-rows: 1

   * - Fault
     - Takes out
     - Run
     - Result
   * - kill input of ``u_vid_nand`` tied high
     - the kill after a loss (S1)
     - ``vid_stop``
     - ``BENCH FAIL clk_core_px never ran from source 2``: clk_core never moves to clk_osc once clk_vid stops in its high phase
   * - D of ``vid_rate_meta`` tied low, so that only ``vid_hold`` requests the vid leg
     - ``rate_sel`` as a request of its own (S2)
     - ``pulses``
     - ``BENCH FAIL clk_core_px never ran from source 1``: the vid leg waits for a core that has no clock, here already at power-up
   * - reset of the ``host_ready`` flop taken from that of ``rb_ready``, without the loss
     - the asynchronous host guard (S3)
     - ``vid_stop``
     - ``BENCH FAIL host_valid and host_ready high at a clk_core_px edge from clk_osc``

The equivalence proof (below) failed on the first of these copies of the
third run's netlist, with ``clk_core_px``, ``clk_core_rb`` and the SRAM
clocks among the points that differ. That proof on a faulty copy was not
repeated on the closing layout.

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

Every register and SRAM clock pin of the closing layout meets its own library
limit with more than 3.4 ns to spare:

.. list-table:: Pulse width at every register against its library limit, closing layout
   :header-rows: 1

   * - Mode, corner
     - Worst pin
     - Width (ns)
     - Limit (ns)
     - Slack (ns)
   * - high_rate, slow
     - clock pin of ``u_line_buffer.u_set1_ram1.rdata[22]``, low
     - 3.868
     - 0.402
     - +3.467
   * - high_rate, fast
     - clock pin of ``u_line_buffer.u_set1_ram1.rdata[22]``, low
     - 3.927
     - 0.274
     - +3.654
   * - low_rate, slow
     - clock pin of ``u_bus_pipe.stage2_q[134]``, low
     - 3.919
     - 0.247
     - +3.673
   * - low_rate, fast
     - clock pin of ``u_bus_pipe.stage2_q[23]``, low
     - 3.960
     - 0.092
     - +3.868

The switch output and the forwarded clocks have no library limit, so their
widths are given against 4.0 ns. At the two ports they come from OpenROAD's
own pulse-width check. OpenROAD checks no pulse width at a driver pin, so at
the switch output the width is the shorter of the phase between the two
early edges and the phase between the two late ones. Taken the same way at
the ports, this agrees with the tool's check within 0.0001 ns.

.. list-table:: clk_core phases with delays in high_rate, closing layout, in ns, slack against 4.0 ns in brackets
   :header-rows: 1

   * - Point
     - High, slow
     - Low, slow
     - High, fast
     - Low, fast
   * - Switch output (``u_switch.u_out_nand``)
     - 3.961 (-0.039)
     - 4.036 (+0.036)
     - 3.987 (-0.013)
     - 4.012 (+0.012)
   * - ``clk_core_px``
     - 4.025 (+0.025)
     - 3.965 (-0.035)
     - 4.016 (+0.016)
     - 3.973 (-0.027)
   * - ``clk_core_rb``
     - 4.061 (+0.061)
     - 3.924 (-0.076)
     - 4.031 (+0.031)
     - 3.958 (-0.042)
   * - Shortest at a register
     - 
     - 3.849 (-0.151)
     - 
     - 3.926 (-0.074)

With delays one phase of clk_core in high_rate is shorter than 4.0 ns at
every point. The switch output loses 0.039 ns of its high phase at the slow
corner, because falling edges arrive sooner than rising ones and the matched
NAND pairs hold the difference to that. Behind the trunk and the port buffers
the loss moves to the low phase: 0.035 ns at ``clk_core_px``, 0.076 ns at
``clk_core_rb`` and 0.151 ns at the registers. Finding R5 foresaw a loss of
0.03 to 0.13 ns in one phase. The specification judges the 4 ns limit without
delays (Clocking, Minimum phase), so these figures are reported beside the
check and do not decide it. A timing controller that times against
``clk_core_px`` sees a low phase of 3.965 ns at the slow corner. In low_rate
every phase is at least 11.73 ns. scan_shift was not run, because the switch
output does not reach clk_core in that mode.

On the third run's layout (commit 0ac07e1) the high phase of ``clk_core_px``
was the short one, 3.945 ns at the slow corner, with 3.888 ns at the SRAM
clocks and 3.962 ns at the switch output.

Tile decision and CRC loop
--------------------------

The front datapath's unit testbench (Tile decision latency) was run again in
the four-state simulator: 2,867 decisions, the longest 5 cycles from the
tile's last word at the pins to its region entry being readable, against the
limit of 8. The latency was not measured on a netlist. It carries to the
routed netlist of the closing layout through the equivalence proof of that
netlist with the RTL
(``make -f tools/sim.mk switch-equivalence NETLIST=...``, which runs ``make
equivalence EQUIV_NETLIST=...`` with its files in the switching folder). The
proof on the copy of 09:40:34 ended ``EQUIVALENT (exit 0)``, with ``scan_en``
held at 0 and the scan outputs left out. It holds the netlist's outputs and register inputs
equal to the RTL's for corresponding register states, so the netlist passes
through the same states in the same cycles as the RTL.

The running CRC register goes through one 40-bit CRC step in every cycle
that a word enters, so its loop must close in one clk_core period. OpenROAD
on the copied layout, in high_rate at the slow corner with the whole mode
constraints and the extracted parasitics, gives:

.. list-table:: CRC loop, high_rate, slow corner, closing layout
   :header-rows: 1

   * - Path
     - Worst path
     - Cells between the registers
     - Arrival (ns)
     - Required (ns)
     - Slack (ns)
   * - running CRC to running CRC
     - ``u_tile_crc.crc[2]`` to ``u_tile_crc.crc[29]``
     - 25
     - 9.486
     - 9.991
     - +0.506
   * - tile queue to running CRC
     - ``u_tile_crc.partial[0]`` to ``u_tile_crc.crc[29]``
     - 22
     - 8.942
     - 9.964
     - +1.022

The loop's data path takes 6.88 ns from the launching clock pin, of which
0.80 ns is the register's clock to output into six loads. On the third run's
layout the same loop had +0.956 ns.

The timing checks were seen to fail three times on the copy of the closing
layout (``make -f tools/sim.mk switch-sta-fails``). Without the SPEF every
session stops and names the missing file. With 1 pF added in the SPEF to the
net into ``crc[0]``, the loop fails by 6.740 ns. With 20 pF added to the
clock leaf of ``crc[0]``, the low phase at that leaf's registers fails at the
slow corner, 4.637 ns against a limit of 12.865 ns that the slower slew
raises, and also at the fast corner and in low_rate. A load of 5 pF, used on
the third run's layout, did not break the check on the layout of d685331
(limit 3.24 ns, phase 4.06 ns), so the fault now adds 20 pF.

Not run
-------

- No netlist was simulated with SDF delays. The testbench tells clock edges
  apart by their time, which needs zero delay, and the phase with delays
  rests on static timing above.
- The decision latency was not measured on a netlist, only carried by the
  equivalence proof.
- The typical corner, and scan_shift for the pulse widths.
- The closing layout's GDS carries metal fill, which the extraction does not
  see (metal fill record), so the phases and the CRC loop above leave out the
  fill's coupling.

Commands
--------

All outputs are in ``/var/cache/kilrush-prc/switch``, outside the build
tree, and the runs are pinned to CPUs by ``SWITCH_CPUS`` (0 to 5 by default,
0 to 3 for the closing layout).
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
     - 6 s on the RTL, 34 s synthesized, 65 s routed
   * - hazard checks on faults
     - ``make -f tools/sim.mk switch-sim-fails NETLIST=...``
     - 9 s
   * - pulse width and CRC loop
     - ``make -f tools/sim.mk switch-sta LAYOUT=...``
     - 4.5 min
   * - timing checks on faults
     - ``make -f tools/sim.mk switch-sta-fails LAYOUT=...``
     - 16 min on four CPUs
   * - equivalence
     - ``make -f tools/sim.mk switch-equivalence NETLIST=...``
     - 47 s, 5 min on a faulty copy
