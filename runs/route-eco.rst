Routed layout with the ECO stage
================================

The first whole sign-off run (runs/signoff-first.rst) missed hold by 82 ps at
the fast corner where the flow's own extraction had +75 ps. The cause was
the via resistance: the platform's RC setup gives the vias 2 ohm, where the
kit's technology LEF gives 20 ohm for each cut layer. The flow now reads the
cut resistances from the technology LEF before every extraction that judges
timing (``use_kit_via_resistance``), and a scripted ECO stage (13_eco) runs
on the filled, routed database: extraction, repair of slew and capacitance,
setup repair with a 0.06 ns margin, hold repair with a 0.03 ns margin,
incremental detailed placement and routing of the changed cells only, an
antenna round and fill again.

The clock tree stage also adds delay on scan_clk ahead of the test muxes of
the short clk_vid, clk_osc and clk_ring trees, so that in shift they reach
their registers about when the clk_core tree does (buffers added 6, 10, 8;
delay 0.793, 1.305 and 1.049 ns against about 0.77, 1.24 and 0.95 ns
needed).

On the layout of commit 2c4c4f4, the ECO stage took hold at the fast corner
from -0.128 ns (kit via resistance) to +0.031 ns and setup from +0.031 to
+0.079 ns, cleared the SRAM pin's slew, and added or resized 2,199 cells
with no router violation and no antenna violation, in about 5 minutes.

The whole flow at commit bfeb8e7 (``make gds``), on 8 threads, ended with:

.. list-table:: Route check of the flow's own final extraction, worst slack in ns
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - high_rate
     - +0.118
     - +0.363
     - +2.329
     - +0.030
   * - low_rate
     - +1.644
     - +0.363
     - +2.772
     - +0.030
   * - scan_shift
     - +3.656
     - +0.363
     - +6.174
     - +0.030

No unrouted net, no router violation, no gcell over capacity at the first
global route in this run. The global router is not repeatable from run to
run at a fixed thread count: an earlier run of the same stage on the same
inputs left 3 gcells one track over their adjusted capacity at the first
route, which the route check fails. This is listed as a weakness of the
flow, not as a pass.

Small buffers on long nets
--------------------------

The first whole sign-off run of the layout with the clock balance and spare
cells (commit 281b8b9) failed setup at one endpoint by 0.051 ns in high_rate
at the slow corner, where the flow's own timing had +0.130 ns for the worst
path. The path runs from ``u_gain_table.port_data[18]`` back to its own D
pin through three hold delay cells (1.42 ns) and two one-unit buffers
(``sg13g2_buf_1``) left by the setup repair, each driving about 200 fF of
wire with a 1.3 ns slew. On such slews sign-off's timer read 0.2 to 0.3 ns
more delay than the flow's.

Two changes of the ECO stage were tried on that layout, each timed by
sign-off's slack and electrical checks (``signoff run --only``):

.. list-table:: ECO changes against the slow-slew path
   :header-rows: 1

   * - Change
     - Result
   * - slews repaired to half their limit (``repair_design -slew_margin 50``)
     - setup -0.269 ns on the same path, and seven pins over their
       capacitance limit
   * - setup repair margin 0.25 ns in place of 0.06
     - unchanged, -0.051 ns: the flow read the path well above the margin
   * - every one- or two-unit buffer whose net carries more than 0.1 pF
       takes the four-unit cell (1,300 buffers)
     - slack passed (setup +0.133 ns, hold +0.103 ns), but one SRAM output
       (``u_gt_ram`` ``A_DOUT[13]``) drove 65.1 fF against its 64 fF limit
   * - the same, but not behind an SRAM output (1,299 buffers)
     - slack passed, the same SRAM output at 65.7 fF: the cap-repair buffer
       on it was legalized 235 um away among the wider cells
   * - every one-unit buffer whose net carries more than 0.15 pF, not
       behind an SRAM output (189 buffers)
     - setup +0.074 ns and hold +0.065 ns, electrical passed

The ECO stage keeps the last change.
