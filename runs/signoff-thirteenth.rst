Thirteenth whole sign-off run, the mended RTL
=============================================

The RTL of commit 906db38 mends three faults of a core reset (core reset
faults record), so the block was laid out again and its figures written
anew. ``signoff run signoff/kilrush_prc.toml --record`` ran in the project
checkout at commit 6313760 on the flow folder that the flow had just built
from that commit (routed DEF sha256 5f9cee106a1c), on 12 threads, in 94
minutes. The commits made while it ran (1cc2445 and 7864ac1) changed only
the switch tests and run records.

A first record run on the layout of commit fee6575 was stopped after its
electrical check failed:

::

   FAIL  electrical   25 of 28 items passed, 461 s
           fail capacitance/high_rate/slow_1p08V_125C: 1 pins over; worst u_line_buffer.u_set0_ram1.rdata[0]$_DFF_P_/Q 325.7 fF (at most 300)

The flop stands in the channel between two north-west stack macros, and the
ECO stage's load repair had put the net's buffer 276 um south of it, below
the stack. The detailed route of that net ran east along the channel and
back round the stack. The flow reads nominal RC, 291 fF, while sign-off's
slow corner scales it by 1.12. The ECO stage now extracts after its first
round and repairs loads again on the routed wires with the same 15% margin
(commit e6e18f4). That second round changed three nets of the west stacks'
channels, each now with a buffer beside its flop, and left the slacks as
they were.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  bench        18 of 18 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 252 s
   PASS  crossings    14 of 14 items passed, 278 s
   PASS  electrical   28 of 28 items passed, 384 s
   PASS  slack        60 of 60 items passed, 394 s
   PASS  gatesim      24 of 24 items passed, 487 s
   PASS  power        5 of 5 items passed, 565 s
   PASS  clocks       27 of 27 items passed, 820 s
   PASS  mutants      2 of 2 items passed, 947 s
   PASS  ir           2 of 2 items passed, 1078 s
   PASS  routing      6 of 6 items passed, 1190 s
   PASS  lvs          11 of 11 items passed, 1434 s
   PASS  drc          3 of 3 items passed, 5188 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kilrush_prc: 30 passed; not applicable: frozen, levels, faults, record

The other checks passed as well (design, size, placement, structure, grid,
antenna, equiv, macros, parasitics, corners, exceptions, constrained, sdc,
rtl). The run was made without ``--release``, so the rule decks ran the
kit's extra rules too. The density rules were not part of this run (the
density configuration, metal fill record).

.. list-table:: Figures against the eleventh record (layout of bd5a745)
   :header-rows: 1

   * - Figure
     - Eleventh
     - Thirteenth
   * - setup slack, worst (ns)
     - +0.117
     - +0.290
   * - hold slack, worst (ns)
     - +0.068
     - +0.054
   * - power at the workload (mW)
     - 92.30
     - 90.77
   * - cell area (um2)
     - 3.0822e6
     - 3.0919e6
   * - synthesized cells
     - 81,508
     - 81,378
   * - wire length (um)
     - 1.1032e7
     - 1.1143e7
   * - bench ``switch_osc_cycles``
     - 3.737
     - 3.722
   * - static IR drop, VDD and VSS
     - 0.18%, 0.14%
     - 0.20%, 0.12%
   * - register clock-pin slew, typical (ps)
     - 81
     - 115
   * - mutants caught, all and control
     - 86.7%, 80%
     - 86.7%, 80%
   * - coverage, lines and branches
     - 
     - 99.8%, 98.7%

The worst setup path is now an SRAM read (``u_tile_crc.u_sig_ram0`` A_DOUT[51]
to its read register), and the worst hold path a scan shift between gain
flops at the fast corner. The clock power is 40.6 mW of the 90.8 mW. The
project's own checks were not run in this session; the fourteenth record
runs them with the release.
