Mutation check
==============

``signoff run signoff/kilrush_prc.toml --only mutants`` at commit 8aac6d6
drew 30 mutants over all modules and 20 more in control logic, and ran the
twelve bench runs against each. It took 637 s on six cores.

::

   PASS  mutants      2 of 2 items passed, 637 s

The first run, before the test-mode clock check was added to the bench,
caught 25 of 30 over all modules (83.3%, bar 85%). Its survivor in the clk_core
test mux (the scan clock input of ``u_core_mux.u_test_nand`` inverted) showed
that no run used test mode. The bus run now ends with a check that scan_clk
reaches ``clk_core_px`` and ``clk_core_rb`` in test mode, which fails on a copy
of the mux with that input inverted, and the draw passes both bars.

An earlier attempt did not start at all: with no mutant on, ten of twelve runs
failed on the RTL as the check's reader takes it, on ``px_rate``. The
tracker wrote its class rows with a variable first index into a
two-dimensional packed array, which that reader took differently from both
simulators. The writes now use constant indices.

.. list-table:: Survivors of the passing draw, each a weakness of the tests
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - ``u_input.frame_host`` never reset
     - the flag is read only while a frame is active, and every frame sets it
   * - ``!write`` stuck at 0 in ``u_tile_crc.u_sig_ram2``
     - the third signature macro holds tiles 2048 and up, from tile row 227,
       and the bench's frames are at most a few tile rows tall to keep runs
       short; the tile signature's unit testbench catches it (below)
   * - ``frames_dirty_q`` update inverted in ``prc_ring``
     - it only adds status transfers, which change no register value
   * - one data bit of the CRC step inverted
     - a consistently changed CRC still detects every change of a tile, and
       signatures are not readable at the ports
   * - the tracker's ring read condition inverted in ``prc_region_tracker``
       (control)
     - the tracker then reads the entry at the ring's address in every idle
       cycle and answers the next request with the first result. The request
       reaches clk_core a clk_ring cycle and two synchronizer stages after
       the address changes, which is longer than the four-cycle read, so the
       entry is only sampled a few cycles earlier. The specification does not
       fix that instant, so no check at the ports can see it
   * - the test-mode bypass of the clk_vid loss detector's reset
       synchronizer inverted (control)
     - in test mode the detector's clk_vid side is then held in reset while
       ``rst_core_n`` is high, so ``vid_lost`` stays set. The specification
       defines no function in test mode beyond the clock and reset
       bypasses, so no bench check follows from it; the scan shift
       simulation runs only on the real netlist
   * - the gain table's pending write term stuck at 0 (control)
     - equivalent: the pending write is issued only in the cycle in which
       the registered ring write is also done, so the term is never 1. An
       assertion of that held in all twelve runs
   * - one output buffer entry's start flags stuck at 0 (control)
     - equivalent: a line is 270 beats, 6 modulo the 8 entries, and the write
       pointer restarts only with the core, so line starts fall in even
       entries and frame starts in entry 0, and entry 1 never holds a start
       flag. An assertion of that held in all twelve runs, and fired at once
       when aimed at entry 2

The same draw, run again with ``--only mutants`` after two checks were added
to the bench (commit 2309dc9), left the same eight survivors, as did the
whole run in the third sign-off record::

   all:     86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
   control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

The added checks follow from the specification and were each seen to fail on
a copy of the RTL changed by hand. The ring run now reads one tile's entry,
moves ``TRK_ADDR`` to a tile with another entry and expects ``TRK_RDATA`` to
keep the first entry until the next ``TRK_RREQ``, and to keep the last one
over a core reset (kilrush-prc interface, Registers). The bus run counts
clk_core edges from a core reset release to ``rb_ready`` in functional mode
and in test mode, where the synchronizer's two cycles are bypassed (kilrush-prc
specification, Core reset and Test mode): 515 and 513 on the RTL.

.. list-table:: Added checks against hand-made faults
   :header-rows: 1

   * - Fault in a copy of the RTL
     - Run
     - Message
   * - ring's tracker request condition inverted
     - ring
     - ``byte 6 of read 00a: valid 1 sop 0 data 05, expected 1 0 0a``
   * - ring's ``TRK_RDATA`` load condition inverted
     - ring
     - ``byte 5 of read 00a: ... data 00, expected 1 0 04``
   * - core reset synchronizer's test-mode select inverted
     - bus
     - ``rb_ready rose 515 clk_core edges after a core reset in test mode
       and 513 in functional mode, expected two fewer in test mode``

The third signature SRAM's survivor
------------------------------------

A top-level run that reaches that memory needs two frames of 228 tile rows.
Such a run was written and caught the mutant, a copy of the RTL with
``u_sig_ram2``'s write enable tied low failing on ``px_rate`` in row 227 of
the second frame. In sign-off's bench (``--only bench``, at commit fc5bd60
with the run added) it took 85 s, against 1 to 2 s for each other run and
100 s for all together, and the bench warned that runs over 40 s in all make
the gate-level simulation and the mutation check slow. The gate-level check
repeats every run on two netlists from four starts, so the run would add
eight gate-level simulations of 1.3 million cycles each to the whole
sign-off run. The run was therefore left out of the top-level testbench, and
the mutant still survives sign-off's draw.

The weakness is closed at unit level instead. The tile signature's unit
testbench (tests/unit/front, ``make unit-sim``) sends tile rows 0, 1, 113,
114, 227, 228, 298 and 299 straight to ``prc_tile_crc``, which covers both
ends of all three signature memories, four times after a reset, with a third
of the tiles changed in two of the passes, and checks ``sig_match`` of every
tile against a reference CRC-32 of its words. It runs in under a second in
the four-state simulator and is part of ``make ci`` and ``make signoff``.

.. list-table:: Tile signature unit testbench at commit b1c9ed3
   :header-rows: 1

   * - RTL
     - Verdict
     - Tiles checked in the faulty memory
   * - unchanged
     - ``UNIT PASS``
     - 
   * - ``u_sig_ram0`` write enable tied low
     - ``UNIT FAIL (75 errors)``
     - 75
   * - ``u_sig_ram1`` write enable tied low
     - ``UNIT FAIL (48 errors)``
     - 48
   * - ``u_sig_ram2`` write enable tied low
     - ``UNIT FAIL (93 errors)``, first at tile 2048 (row 227 column 5)
     - 93

``make unit-sim-fails`` repeats the last row. In four states the memory that
is never written reads unknown, so every checked tile of it fails. With the
memory started at random or zero values, the fault still fails the run on
the unchanged tiles, which then read as changed. The unit testbench sends
rows out of frame order and without frame starts, which the input stage never
does, and leaves frame sequencing, short frames and a core reset between
passes to the top-level testbench.
