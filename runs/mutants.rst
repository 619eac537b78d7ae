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
     - the third signature macro holds tiles of rows 228 and below, and the
       bench's frames are at most a few tile rows tall to keep runs short
   * - ``frames_dirty_q`` update inverted in ``prc_ring``
     - it only adds status transfers, which change no register value
   * - one data bit of the CRC step inverted
     - a consistently changed CRC still detects every change of a tile, and
       signatures are not readable at the ports
   * - the ring's tracker read condition inverted (control)
     - not analysed yet
   * - the core reset synchronizer's test-mode bypass inverted (control)
     - no run applies a core reset in test mode
   * - the gain table's pending write flag stuck at 0 (control)
     - not analysed yet
   * - one output buffer entry's part write stuck at 0 (control)
     - not analysed yet
