Fifteenth whole sign-off run, the short-reset mend
==================================================

The RTL of commit 8a27e50 mends the short core reset (core reset faults
record, Short core reset), so the block was laid out again from it and its
figures written anew. ``signoff run signoff/kilrush_prc.toml --record`` ran
in the project checkout on the flow folder that the flow had built from that
RTL (routed DEF sha256 309320b55ef2), on 12 threads, in 93 minutes. It
started at commit 2127dc2, and the commits made while it ran (7fd3b21 to
bebd519) changed only the switch test list, the documents and the run
records.

A first record run at the same commit was killed by the kernel for lack of
memory 17 minutes in, after its first 24 checks had passed, while the
switching record's timing checks ran seven OpenROAD sessions beside it. It
gave no verdict, and the run below was started afresh with nothing beside
it.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 5 s
   PASS  bench        18 of 18 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 362 s
   PASS  electrical   28 of 28 items passed, 501 s
   PASS  slack        60 of 60 items passed, 560 s
   PASS  gatesim      24 of 24 items passed, 625 s
   PASS  power        5 of 5 items passed, 829 s
   PASS  clocks       27 of 27 items passed, 1028 s
   PASS  mutants      2 of 2 items passed, 1212 s
   PASS  ir           2 of 2 items passed, 1230 s
   PASS  routing      6 of 6 items passed, 1566 s
   PASS  lvs          11 of 11 items passed, 1642 s
   PASS  drc          3 of 3 items passed, 5572 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kilrush_prc: 30 passed; not applicable: frozen, levels, faults, record

The other checks passed as well (design, size, placement, structure, grid,
antenna, equiv, crossings, macros, parasitics, corners, exceptions,
constrained, sdc, rtl). The run was made without ``--release``, so the rule
decks ran the kit's extra rules too. The density rules were not part of this
run (the density configuration, metal fill record). The bench's ``resets``
run now prints the restart after the short core resets, which the record
holds as a nineteenth figure.

.. list-table:: Figures against the thirteenth record (layout of e6e18f4)
   :header-rows: 1

   * - Figure
     - Thirteenth
     - Fifteenth
   * - setup slack, worst (ns)
     - +0.290
     - +0.106
   * - hold slack, worst (ns)
     - +0.054
     - +0.039
   * - power at the workload (mW)
     - 90.77
     - 91.61
   * - cell area (um2)
     - 3.0919e6
     - 3.0773e6
   * - synthesized cells
     - 81,378
     - 81,488
   * - wire length (um)
     - 1.1143e7
     - 1.1223e7
   * - bench ``switch_osc_cycles``
     - 3.722
     - 3.722
   * - bench ``short_reset_restart_osc_cycles``
     - 
     - 7.04
   * - static IR drop, VDD and VSS
     - 0.20%, 0.12%
     - 0.16%, 0.13%
   * - register clock-pin slew, typical (ps)
     - 115
     - 114
   * - mutants caught, all and control
     - 86.7%, 80%
     - 86.7%, 80%
   * - coverage, lines and branches
     - 99.8%, 98.7%
     - 99.8%, 98.7%

The worst setup path is now the readback port's input, ``rb_valid`` to
``u_input.word_data[15]`` in high_rate at the slow corner, and the worst
hold path the host port's input, ``host_data[24]`` to
``u_input.word_data[24]`` at the fast corner. Both are held to the port
budgets of the interface. The clock power is 41.2 mW of the 91.6 mW. The
project's own checks were not run in this session's record; the sixteenth
record runs them with the release.
