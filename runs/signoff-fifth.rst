Fifth whole sign-off run, release layout
========================================

``make signoff SIGNOFF_ARGS=--record`` at commit a355eb0 rebuilt the level
from an empty flow folder to the filled GDS and ran the whole sign-off run
on 8 threads, then the project's own checks. The run took about 3 h 35 min,
of which the rule decks took 3 h 1 min.

::

   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       27 of 27 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 9 items passed, 10869 s
     fail rule/metal2_filler_Offgrid: 162580 of '3.1 metal2_filler_Offgrid: metal2_filler
          layer is Offgrid (All features are on a drawing grid of 5 nm)' ...
     fail rule/metal4_filler_Offgrid: 126732 of '3.1 metal4_filler_Offgrid: ...'
     fail rule/M2.j: 1 ... [open: global Metal2 and Metal3 density under 35% ...]
     fail rule/M2Fil.h: 9 ... [open: Metal2 coverage 23 to 24.5% in 800 um windows ...]
     fail rule/M3.j: 1 ... [open: ...]
     fail rule/TM2.c: 1 ... [open: TopMetal2 is the chip's layer ...]
   PASS  goals        4 of 4 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kilrush_prc (not signed off): 28 passed; failed: drc

Every check but the rule decks passed: the electrical check with the ECO's
load margin (closure record, Load capacitance), slack in every mode at every
corner, gate-level simulation, clocks, LVS, static IR drop (0.19% on VDD,
0.12% on VSS at 240 feed points for each net), the mutation bars (86.7% of
30, 80% of 20 in control) and the goals with the die area.

.. list-table:: Sign-off slack, worst over the three modes (ns)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow
     - +0.144
     - +0.336
   * - typical
     - +1.821
     - +0.218
   * - fast
     - +2.462
     - +0.104

The rule decks failed on two counts. Four density rules are on the pending
list (metal fill record). The other two are the fill itself: bars on the
vertical layers Metal2 and Metal4 were laid out with an offset of a third
of a bar pitch along the wires (1.473 um), which is not on the kit's 5 nm
drawing grid. 40,645 of 166,130 Metal2 fill shapes and 31,683 of 141,928
Metal4 fill shapes were off the grid; the horizontal layers, whose offset
across the wires is a whole number of grid steps, had none. The fill script
now snaps every grid offset to 5 nm. That fix changes only the fill, and it
was not judged by another whole run (README, Status).

The project's checks on the same layout all passed: the clock report (every
target met, clk_core insertion 2.741 ns and skew 0.563 ns in high_rate at
the slow corner, 0.572 ns in low_rate, bus flops 1.565 ns and 0.156 ns), the
floorplan and scan check, the route check with the first-route overflow of 4
gcells on the pending list, the four-state reset simulation, the scan shift
simulation through all 40 chains, the tile signature's unit testbench and the
equivalence of the final netlist with the RTL (``EQUIVALENT``, scan_en held
at 0). runs/signoff.csv is the sign-off command's own output of this run,
written by ``--record`` and committed unchanged.

Sign-off's mutation draw still counts the third signature SRAM's write
enable as a survivor (``rtl/prc_sram_512x64.sv:17: '!write' stuck at 0, in
the logic of u_tile_crc.u_sig_ram2.dout``), because only the unit testbench
reaches that memory (mutation record).
