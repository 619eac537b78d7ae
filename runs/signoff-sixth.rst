Sixth whole sign-off run, release layout with fill on the grid
==============================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 17cf043 rebuilt the level
from an empty flow folder to the filled GDS and ran the whole sign-off run
on 8 threads, then the project's own checks. The layout is the one of commit
a355eb0 (the flow is unchanged since; the routed DEF has the same content,
sha256 f655a93a21de), and the GDS carries the fill of commit e6723ed, whose
offsets are on the 5 nm grid. The run took about 3 h 30 min, of which the
rule decks took 2 h 59 min.

::

   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       27 of 27 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  drc          3 of 7 items passed, 10735 s
     fail rule/M2.j: 1 ... [open: global Metal2 and Metal3 density under 35% ...]
     fail rule/M2Fil.h: 9 ... [open: Metal2 coverage 23 to 24.5% in 800 um windows ...]
     fail rule/M3.j: 1 ... [open: ...]
     fail rule/TM2.c: 1 ... [open: TopMetal2 is the chip's layer ...]
   PASS  goals        4 of 4 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kilrush_prc (not signed off): 28 passed; open: drc; not
   applicable: frozen, rebuilt, levels, faults, record

The fill on the grid passed the kit's grid rule on every layer: the rule
decks failed only on the four density rules of the pending list, with the
figures of the metal fill record (Metal2 and Metal3 global, the nine Metal2
windows over the seam lanes, TopMetal2). No check failed; the verdict is
OPEN because pending items remain. runs/signoff.csv written by ``--record``
is byte for byte the one of the fifth run, so the clean rebuild reproduced
every recorded figure (setup slack +0.144 ns, hold slack +0.104 ns, power
90.05 mW, cell area 3.027 mm2, wire length 10.91 m).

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

The project's checks on the same layout all passed: the clock report (every
target met: clk_core insertion 2.741 ns and skew 0.563 ns in high_rate at the
slow corner, 0.572 ns in low_rate; low_rate typical 1.874 ns and 0.447 ns; high_rate fast
1.373 ns and 0.378 ns; bus flops within 2.7 ns and 0.5 ns), the floorplan
and scan check, the route check (0 router violations, 0 nets without wire,
flow slack setup +0.081 ns and hold +0.065 ns, the first-route overflow of 4
gcells open on the pending list), the four-state reset simulation in every
case, the scan shift simulation through all 40 chains, the tile signature's
unit testbench and the equivalence of the final netlist with the RTL
(``EQUIVALENT``, scan_en held at 0).

Sign-off's notes of this run that bear on what is judged: the rule decks
treat the kit's SRAMs as black boxes and do not check inside them; the rtl
equivalence of sign-off rests 290 of 90,050 compare points on 20,000 random
cycles; LVS takes the SRAMs as black boxes; the mutation draw lists the
survivors of the mutation record, among them the third signature SRAM's
write enable (``rtl/prc_sram_512x64.sv:17``), which only the tile
signature's unit testbench reaches.
