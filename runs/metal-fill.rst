Metal fill
==========

The block goes to the chip as its final GDS, so it is filled with the kit's
fill rules. The sign-off configuration judged the kit's density rules
(``[decks] density = true``) from commit fc5bd60 to release 1.0. From
release 1.1 on it leaves them to the chip (``density = false``), because
the chip's TopMetal2 straps and fill lie over the block and set every
window's density. The main rules of the kit's deck still judge every fill
shape, and LVS still finds any short through fill. From release 1.3 on the
density rules are judged again by the sign-off command, in a configuration
of their own (``signoff/kilrush_prc_density.toml``, ``make density``), which
``make signoff`` runs beside the block's sign-off on the same GDS. The flow merges the GDS
(``merged.gds``) and ``flow/metal_fill.py`` then draws the fill into
``final.gds``, on the kit's filler datatype (22) in the top cell.

Method
------

Fill is drawn window by window over 250 um windows in parallel, each window
seeing the shapes within 20 um of it so that neighbouring windows agree.
Every fill shape keeps 2 um from the die edge, 0.42 um (Metal3, Metal5) or
0.45 um (Metal1, Metal2, Metal4) from the layer's own drawn and pin shapes,
and 1 um clear of the SRAMs on Metal1 to Metal4, where their obstructions
cover the macro. Shapes are tried in order, each kept from the ones before
it by its own spacing:

.. list-table:: Fill shapes, in the order they are placed
   :header-rows: 1

   * - Layers
     - Shape (um)
     - Space (um)
     - Grid
   * - Metal1 to Metal5
     - 3.5 x 3.5
     - 0.8
     - from the die corner
   * - Metal1 to Metal5
     - 4.0 x 1.0 bars, then 2.0 x 1.0 bars, along the preferred direction
     - 0.42
     - centred between two routing tracks, one pass per track of the pitch
   * - Metal1 to Metal5
     - 1.0 x 1.0
     - 0.45
     - two offsets
   * - TopMetal1
     - 9 x 9, then 9 x 5 and 5 x 5
     - 3.2
     - from the die corner, then two offsets

The bars go between wires, because a gap of four free routing tracks is just
wide enough for a 1 um bar at 0.42 um from the wires on both sides. TopMetal2
is the chip's layer and is not filled.

Metal2 and Metal3 are now filled by the free space itself
rather than by fixed shapes (free-space fill below); Metal1, Metal4, Metal5
and TopMetal1 keep the shapes of the table.

Result
------

The kit's density deck (its density-only run of the KLayout rule decks) was
run on the merged GDS and on the filled GDS of the layout of commit a355eb0,
the release layout, on one and two CPUs, 38 min each:

.. list-table:: Density over the die, before and after fill, a355eb0
   :header-rows: 1

   * - Layer
     - Rule
     - Before
     - After
   * - Activ
     - 35 to 55%
     - 37.28%
     - 37.28%
   * - GatPoly
     - at least 15%
     - 18.99%
     - 18.99%
   * - Metal1
     - 35 to 60%
     - 35.72%
     - 39.68%
   * - Metal2
     - 35 to 60%
     - 19.92%
     - 30.19% (missed)
   * - Metal3
     - 35 to 60%
     - 24.50%
     - 32.95% (missed)
   * - Metal4
     - 35 to 60%
     - 24.50%
     - 35.56%
   * - Metal5
     - 35 to 60%
     - 24.74%
     - 40.01%
   * - TopMetal1
     - 25 to 70%
     - 7.19%
     - 33.82%
   * - TopMetal2
     - 25 to 70%
     - 0.00%
     - 0.00% (missed)

::

   merged GDS:  Violated rules are : {'M3Fil.h', 'M5Fil.h', 'M5.j', 'TM1.c', 'M4Fil.h',
                'M3.j', 'TM2.c', 'M4.j', 'M2.j', 'M2Fil.h'}
   filled GDS:  Violated rules are : {'M2.j', 'M3.j', 'M2Fil.h', 'TM2.c'}

Before fill the deck flagged 24 Metal2, 17 Metal3, 19 Metal4 and 10 Metal5
windows of 800 um under 25%; after fill nine Metal2 windows remain, all over
the seam lanes between x 800 and 2,400 um. Their coverage, drawn and fill
shapes together, was measured with KLayout's Python module on the same GDS,
which gives the deck's global figure for Metal2 (30.19%):

.. list-table:: Metal2 windows under 25% after fill, a355eb0
   :header-rows: 1

   * - Window (lower left, um)
     - Metal2
     - Metal3
   * - 800, 0
     - 24.40%
     - 28.25%
   * - 800, 400
     - 24.10%
     - 27.33%
   * - 800, 800
     - 23.64%
     - 26.83%
   * - 800, 1136
     - 24.42%
     - 27.97%
   * - 1200, 0
     - 23.96%
     - 28.53%
   * - 1200, 400
     - 23.75%
     - 29.25%
   * - 1200, 800
     - 23.64%
     - 29.00%
   * - 1200, 1136
     - 24.46%
     - 28.78%
   * - 1600, 400
     - 23.78%
     - 29.56%

The whole sign-off run on this GDS (fifth sign-off record) also failed the
kit's grid rule on the Metal2 and Metal4 fill: the bars of those vertical
layers were offset along the wires by a third of a bar pitch, which is not on
the 5 nm drawing grid, and 40,645 Metal2 and 31,683 Metal4 fill shapes were
off it. The script now snaps every offset to the grid (commit e6723ed). The
sixth whole sign-off run, on the same layout with the snapped fill, passed
the grid rule on every layer and failed only the four density rules of the
pending list, with the figures above (sixth sign-off record).

Free-space fill on Metal2 and Metal3
------------------------------------

The attempts below took the free space of Metal2 to be too cut up for any
fill shape. A measurement of the free space itself on the merged GDS of the
a355eb0 layout, with KLayout's Python module, showed otherwise: in the
Metal2 window at (800, 800) um the drawn Metal2 covered 13.6%, the area at
0.42 um or more from it 38.2%, and the part of that area at least 1 um wide,
which a fill shape of the kit's least width can sweep, 29.1%; the fixed
shapes had filled about 10 points of it. The gaps are there, but they come
in every length and at positions that no fixed grid of shapes meets.

The script now fills Metal2 and Metal3 with the free space
itself. In each window it takes the area at the layer's spacing from every
drawn, pin and no-fill shape (0.45 um on Metal2, 0.42 um on Metal3), 2 um from
the die edge and 1 um from the SRAMs, keeps the part that a 1 um square can
sweep, cuts it by a grid of 5 um tiles with 0.42 um between them from the
die's corner (the kit's greatest fill size and the fill's spacing), and keeps
in each tile the pieces that are still 1 um wide. Where taking out a narrow
neck leaves two pieces of one tile closer than 0.42 um, or a notch narrower
than that, both are left out. Every coordinate stays on the 5 nm grid, since
the drawn shapes, the sizings and the tile grid are on it.

The same a355eb0 layout (merged GDS of the sixth whole run's rebuild, DEF
f655a93a21de) filled with this script and judged with the kit's density deck
(density only, one part, 21 min):

.. list-table:: Density over the die with free-space fill on Metal2 and Metal3, a355eb0
   :header-rows: 1

   * - Layer
     - Rule
     - Fixed shapes
     - Free-space fill
   * - Metal2
     - 35 to 60%
     - 30.19% (missed)
     - 38.65%
   * - Metal3
     - 35 to 60%
     - 32.95% (missed)
     - 38.54%
   * - Metal1, Metal4, Metal5, TopMetal1
     - as above
     - 39.68%, 35.56%, 40.01%, 33.82%
     - 39.68%, 35.57%, 40.01%, 33.82%
   * - TopMetal2
     - 25 to 70%
     - 0.00% (missed)
     - 0.00% (missed)

::

   filled GDS, free-space fill:  Violated rules are : {'TM2.c'}

No 800 um window of any layer is under 25% any more. The nine Metal2 windows
over the seam lanes, measured with KLayout's Python module on the same GDS:

.. list-table:: The former Metal2 windows under 25%, a355eb0
   :header-rows: 1

   * - Window (lower left, um)
     - Fixed shapes
     - Free-space fill
   * - 800, 0
     - 24.40%
     - 33.16%
   * - 800, 400
     - 24.10%
     - 34.64%
   * - 800, 800
     - 23.64%
     - 33.89%
   * - 800, 1136
     - 24.42%
     - 33.54%
   * - 1200, 0
     - 23.96%
     - 33.71%
   * - 1200, 400
     - 23.75%
     - 34.73%
   * - 1200, 800
     - 23.64%
     - 34.86%
   * - 1200, 1136
     - 24.46%
     - 34.88%
   * - 1600, 400
     - 23.78%
     - 34.44%

The kit's filler table (``M1Fil`` to ``M5Fil``: largest size 5 um, 0.42 um
to the layer's drawn shapes) passed on that GDS. The kit's grid and angle tables
(44 min on three parts) found no fill shape off the 5 nm grid or with an
acute angle on any layer. They flagged 11,776 Metal1 pin edges off the grid,
all on the pin rows of the twelve SRAM macros, which come from the kit's
macro layouts and which the fill does not touch; the whole sign-off run's
rule decks did not flag them on the fifth run's GDS. The fill's
least width and its spacing between fill shapes (``M2Fil.a1``, ``M2Fil.b``
and the same for Metal3) are rules of the kit's full deck, which only the
whole sign-off run's rule decks run. The seventh whole sign-off run (commit
f1e5908, seventh sign-off record) judged this fill on the same layout: its
rule decks passed every rule but TopMetal2's global density, with 0 errors
on ``M2Fil.a1``, ``M2Fil.b``, ``M2Fil.d``, ``M3Fil.a1``, ``M3Fil.b`` and
``M3Fil.d``, and passed ``M2.j``, ``M3.j`` and ``M2Fil.h``. The kit's density deck on
that run's GDS (sha256 e6fd24b49f72; density only, one part, 13 min) gave
the figures of the table above to the second decimal and violated only
``TM2.c``.

Attempts on Metal2 and Metal3
-----------------------------

The shapes above are the last of several attempts to lift Metal2 and Metal3,
each measured with the kit's density deck on the filled GDS of the layout of
commit 2775103 while the fill script was written:

.. list-table:: Attempts on Metal2 and Metal3
   :header-rows: 1

   * - Attempt
     - Result
   * - 3 um squares only, on a grid from the die corner
     - Metal3 fill covered 3.4% of the die, because most gaps between wires
       are narrower than 3 um plus twice the spacing
   * - squares of decreasing size in tiers, 0.45 um from the wires
     - kept as the order of the final shapes
   * - the grid shifted by half a pitch in a second pass
     - Metal2 +0.24 points
   * - bars along the preferred direction, centred between routing tracks
     - Metal3 +1.3 points in a lane window, Metal2 no gain
   * - 1 um squares at 0.42 um from the wires, the smallest the kit allows
     - kept in the final shapes

These attempts were read at the time as showing that Metal2's free space
over the lanes, cut up by the pin access of every standard cell (short
vertical stubs with via pads at the cell pins), was too narrow for any fill
shape of the kit's rules. The measurement of the free space in the section
above shows that this held only for fixed shapes on a grid: about 29% of a
lane window is free space at least 1 um wide.

Effect on timing
----------------

The extraction that sign-off times sees no fill. ``make fill-timing`` draws
the fill of the final GDS (809,903 rectangles on Metal1 to TopMetal1) into a
copy of the routed database as the wires of one grounded net, extracts it
with the kit's rules as the flow does, and compares every net's capacitance
with the extraction without fill. Grounded fill bounds floating fill from
above, since a floating shape reaches ground only through its own
capacitance to the layers around it, in series. It was run on the release
layout of commit a355eb0 (routed DEF f655a93a21de, the GDS of the eighth
sign-off record) at commit 389b58a with the scripts of this record.

.. list-table:: Capacitance added by the fill, nominal extraction, a355eb0
   :header-rows: 1

   * - Nets
     - Share of nets
   * - more than 2% added
     - 70.7%
   * - more than 5% added
     - 43.9%
   * - more than 12% added (the maximum RC corner's scaling)
     - 15.8%
   * - more than 30% added
     - 2.4%

All 133,616 nets together carry 1,880 pF without fill and 120 pF more with
it (6.4%). The median net gains 4.2%. The largest additions are 74 to 79 fF
on the SRAM input nets of the west stacks (22%) and on the clk_core trunk
(``clk_core_trunk_1``, 331 fF plus 74 fF). Among nets of 10 fF or more the
largest share is 111%, on short nets that run beside fill for most of their
length. Sign-off's own extraction of the same database (``signoff run --only
parasitics,corners,slack`` with the database of fill as its layout) added
6.0% over all nets, and 15.1% of nets gained more than 12%.

Each case below was timed in a session of its own with one corner loaded, as
sign-off times them, with the flow's timer. The last row is sign-off's slack
check on the database with fill, where its corners scale the fill's
capacitance by 1.12 and 0.88 with the rest.

.. list-table:: Worst slack with and without fill, a355eb0, ns
   :header-rows: 1

   * - Extraction
     - Setup, slow (high_rate, low_rate, scan_shift)
     - Hold, fast
   * - nominal, no fill
     - +0.081, +1.260, +1.627
     - +0.065
   * - nominal with fill
     - +0.084, +1.175, +1.481
     - +0.061
   * - corner RC (x1.12 slow, x0.88 fast), no fill
     - +0.038, +1.123, +1.394
     - +0.069
   * - corner RC with fill
     - -0.035, +1.034, +1.231
     - +0.068
   * - sign-off's check, corner RC with fill
     - +0.026 (worst of all modes)
     - +0.097

At the slow corner the maximum RC corner bounds the fill's effect on setup
in every mode: the fill costs at most 0.15 ns (scan_shift) where the 1.12
scaling costs 0.23 ns, and high_rate's worst slack rises by 3 ps with the
fill. Net by net the
corner does not bound it, because 15.8% of nets gain more than 12%. At the
fast corner the fill costs 4 ps of hold, which the minimum RC corner cannot
cover, since it lowers capacitance. With grounded fill and the corner
scaling applied to it as well, the flow's timer reads -0.035 ns of setup in
high_rate. That case stacks two bounds, and the flow's timer reads this
layout's setup about 0.1 ns worse than sign-off (+0.038 against +0.144 at
the same corner without fill). Sign-off's own check of it passed every mode
at every corner (+0.026 ns setup, +0.097 ns hold). The fill's space from the
signal wires therefore stays as it is, and the density figures above stand.

The clock report on the extraction with fill (nominal RC) met every target:

.. list-table:: clk_core with and without fill, slow corner, ns
   :header-rows: 1

   * - Extraction
     - Insertion, high_rate and low_rate
     - Skew, high_rate and low_rate
   * - no fill
     - 2.741, 2.739
     - 0.563, 0.572
   * - with fill
     - 2.805, 2.799
     - 0.583, 0.592

The fill takes 0.02 ns of the clk_core skew margin, which leaves 0.008 ns of
the 0.6 ns target in low_rate.

Density of the repaired layout
------------------------------

Release 1.2 added spare cell groups, clock slot cells and a new clock tree,
and the RTL of commit 906db38 changed the layout again, so the fill was
redrawn by the same script and the density rules were judged on the new GDS
with the sign-off command (``signoff run
signoff/kilrush_prc_density.toml --only drc``). On the GDS of the layout of
commit fee6575 (routed DEF sha256 ab56eadd7d63, 41 min on two CPUs), the
kit's main rules passed and, of the density rules, only TM2.c failed:

::

   FAIL  drc          3 of 4 items passed, 2443 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1452.00, 968.00) in kilrush_prc

.. list-table:: Global density, layout of fee6575, kit's density deck
   :header-rows: 1

   * - Layer
     - Rule
     - Density
   * - Activ
     - 35 to 55%
     - 37.46%
   * - GatPoly
     - at least 15%
     - 18.77%
   * - Metal1
     - 35 to 60%
     - 39.81%
   * - Metal2
     - 35 to 60%
     - 38.38%
   * - Metal3
     - 35 to 60%
     - 38.35%
   * - Metal4
     - 35 to 60%
     - 35.57%
   * - Metal5
     - 35 to 60%
     - 39.67%
   * - TopMetal1
     - 25 to 70%
     - 33.82%
   * - TopMetal2
     - 25 to 70%
     - 0.00% (TM2.c, pending)

Every 800 um window rule of Metal1 to TopMetal1 passed, so the fill needed
no change. TM2.c stands on the pending list under the density
configuration, because TopMetal2 is the chip's layer. The layout of commit
e6e18f4 differs from fee6575's by three buffers and their nets, and the
fourteenth sign-off record gives the density run on its GDS, release 1.3's:
the same verdict, with Metal2 at 38.39% and Metal5 at 39.68% and every other
figure as above. The layout of commit 8a27e50, from the RTL with the
short-reset mend, was placed and routed afresh, and the sixteenth sign-off
record gives the density run on its GDS, release 1.4's: the same verdict,
with Activ 37.41%, GatPoly 18.81%, Metal1 39.76%, Metal2 38.32%, Metal3
38.18%, Metal4 35.66%, Metal5 39.72% and TopMetal1 33.82%. Metal4 is the
layer nearest its global limit, 0.66 points over 35%.

What stays open
---------------

The block's own density meets every global and 800 um window rule from
Activ to TopMetal1 (above). What the chip's fill must add:

- TopMetal2 over the block, which is the chip's layer. The block draws
  nothing there, and the chip's supply straps and TopMetal2 fill must bring
  it to 25 to 70%.
- Whatever the chip's density check finds low in a window that crosses the
  block's edge. The block keeps its fill 2 um from its edge, and windows
  across the edge were not measured.
