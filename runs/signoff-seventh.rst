Seventh whole sign-off run, release layout with the free-space fill
===================================================================

``make signoff SIGNOFF_ARGS=--record`` at commit f1e5908 rebuilt the level
from an empty build folder, synthesis included, to the filled GDS and ran the whole sign-off run on 8 threads, then
the project's own checks. The layout is the one of commit a355eb0: the
routed DEF has the same content (sha256 f655a93a21de) as in the fifth and
sixth runs. The GDS (sha256 e6fd24b49f72) carries the free-space fill of
Metal2 and Metal3 of commit d5a2c81, which no whole run had judged before.
The run took 1 h 38 min, of which the rule decks took 1 h 26 min (5,181 s,
against 10,735 s on the sixth run's fill of small fixed shapes).

::

   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       27 of 27 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  drc          3 of 4 items passed, 5181 s
     fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
       [open: TopMetal2 is the chip's layer ...]
   PASS  goals        4 of 4 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kilrush_prc (not signed off): 28 passed; open: drc; not
   applicable: frozen, rebuilt, levels, faults, record

The rule decks ran 862 KLayout rules with the density rules and failed only
TopMetal2's global density, which is on the pending list: the block draws
nothing on the chip's layer. Every rule of the free-space fill passed,
among them the fill's least width and spacing on Metal2 and Metal3
(``M2Fil.a1``, ``M2Fil.b``, ``M3Fil.a1``, ``M3Fil.b``), the grid rule, the
global Metal2 and Metal3 density (``M2.j``, ``M3.j``) and the 800 um
windows of Metal2 (``M2Fil.h``), which the sixth run had failed with the
fixed shapes. No check failed; the verdict is OPEN because two items stay
pending, TopMetal2 density and the first-route overflow that the project's
route check counts. runs/signoff.csv written by ``--record`` is byte for
byte the one of the fifth and sixth runs, so the rebuild on the new machine
reproduced every recorded figure (setup slack +0.144 ns, hold slack
+0.104 ns, power 90.05 mW, cell area 3.027 mm2, wire length 10.91 m).

.. list-table:: Sign-off slack, worst over the three modes (ns), and its path
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow
     - +0.144, trk_ram0 A_DOUT[22] to its read register (high_rate)
     - +0.336, tile CRC port data to sig_ram2 A_DIN[10]
   * - typical
     - +1.821, u_input.vid_hold to the switch's synchronizer (high_rate)
     - +0.218, seam lane 1 scan path between gain registers
   * - fast
     - +2.462, u_input.vid_hold to the switch's synchronizer (high_rate)
     - +0.104, seam lane 2 scan path between gain registers

These are the figures and paths of the sixth run, as the routed DEF and
the extraction are the same.

The project's checks on the same layout all passed: the clock report (every
target met: clk_core insertion 2.741 ns and skew 0.563 ns in high_rate at
the slow corner, 2.739 ns and 0.572 ns in low_rate; high_rate typical
1.871 ns and 0.438 ns; high_rate fast 1.373 ns and 0.378 ns; bus flops at
1.565 ns and 0.156 ns at most), the floorplan and scan check (40 chains,
the longest 761 flops, 28,881 of 28,881 scan flops in a chain), the route
check (0 router violations, 0 nets without wire, flow slack setup
+0.081 ns and hold +0.065 ns, the first-route overflow of 4 gcells open on
the pending list), the four-state reset simulation in every case, the scan
shift simulation through all 40 chains, the tile signature's unit
testbench and the equivalence of the final netlist with the RTL
(``EQUIVALENT``, scan_en held at 0, the 12 SRAMs compared at their pins).

The kit's density deck on the same GDS (``run_drc.py --density_only``, one
part, 13 min), run after the whole run, violated only ``TM2.c`` and gave
the global densities of the metal fill record's free-space fill section:
Metal2 38.65%, Metal3 38.54%, Metal4 35.57%, Metal5 40.01%, TopMetal1
33.82%, TopMetal2 0%.

Sign-off's notes of this run that bear on what is judged: the rule decks
treat the kit's SRAMs as black boxes and do not check inside them; LVS
takes the SRAMs as black boxes; the mutation draw lists the survivors of
the mutation record, among them the third signature SRAM's write enable,
which only the tile signature's unit testbench reaches.
