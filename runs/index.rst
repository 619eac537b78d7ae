=========
Run table
=========

Each row is one run of the flow at full size. Setup figures are at the slow
corner in high_rate mode unless noted, with OCV and uncertainty, and ideal
clocks before the clock tree. Hold, overflow and DRC are given once the run
reaches the stage that has them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - synth-lanes4
     - 1a6fc9f
     - synthesis
     - -1.38
     - -139.0
     - n/a
     - n/a
     - n/a
     - 2.936 mm2 (scan)
     - first-synthesis
   * - synth-lanes3
     - 1a6fc9f
     - synthesis, LANES 3
     - -1.29
     - -85.8
     - n/a
     - n/a
     - n/a
     - 2.354 mm2 (scan)
     - first-synthesis
   * - place-lanes3
     - a157bce
     - detailed placement
     - +0.109
     - 0.000
     - n/a
     - n/a
     - n/a
     - 2.509 mm2
     - trial-placement
   * - route-first
     - 2c4c4f4
     - GDS, whole sign-off run
     - +0.112
     - 0.000
     - +0.075 (fast)
     - 0
     - 0
     - 3.006 mm2
     - routed-layout, signoff-first
   * - route-eco
     - bfeb8e7
     - GDS, flow's own route check
     - +0.118
     - 0.000
     - +0.030 (fast)
     - 0
     - 0
     - see record
     - route-eco
   * - outline-trial
     - aa23434
     - global route, 2,904 x 1,936 um
     - +0.172
     - 0.000
     - +0.149 (fast)
     - 10 gcells at first route, 0 after
     - n/a
     - 61.7% at start
     - outline-trial
   * - signoff-second
     - 5920227
     - GDS, whole sign-off run (partly reported)
     - pass
     - 0.000
     - pass
     - 0
     - lvs pass, drc not reported
     - see record
     - signoff-second
   * - signoff-third
     - 0ac07e1
     - GDS, whole sign-off run
     - +0.107
     - 0.000
     - +0.068
     - 0
     - 0 of 862 rules, lvs pass
     - 3.034 mm2
     - signoff-third
   * - freeze-outline
     - 092412a
     - GDS, flow's own route check, third-run tree
     - +0.105
     - 0.000
     - +0.030 (fast)
     - 10 gcells at first route, 0 after
     - 0
     - 61.7% at start
     - closure
   * - gate-roots
     - 2fb3bd9
     - GDS, flow's own route check and clock report
     - +0.154
     - 0.000
     - +0.053 (fast)
     - 41 gcells at first route, 0 after
     - 0
     - 65.3% placed
     - closure
   * - signoff-fourth
     - 2fb3bd9
     - GDS, whole sign-off run
     - +0.071
     - 0.000
     - +0.087
     - 41 gcells at first route, 0 after
     - 0 of 862 rules, lvs pass
     - 3.008 mm2
     - signoff-fourth
   * - tap-trees
     - 2775103
     - GDS, flow's own route check and clock report
     - +0.142
     - 0.000
     - +0.043 (fast)
     - 38 gcells at first route, 0 after
     - 0
     - see record
     - closure
   * - signoff-fifth
     - a355eb0
     - GDS with fill, whole sign-off run
     - +0.144
     - 0.000
     - +0.104
     - 4 gcells at first route, 0 after
     - fill off grid on Metal2 and Metal4, density rows pending; lvs pass
     - 3.027 mm2
     - signoff-fifth
   * - signoff-sixth
     - 17cf043 (layout of a355eb0)
     - GDS with fill on the grid, whole sign-off run
     - +0.144
     - 0.000
     - +0.104
     - 4 gcells at first route, 0 after
     - density rows pending only; lvs pass
     - 3.027 mm2
     - signoff-sixth
   * - signoff-seventh
     - f1e5908 (layout of a355eb0)
     - GDS with the free-space fill, whole sign-off run
     - +0.144
     - 0.000
     - +0.104
     - 4 gcells at first route, 0 after
     - TopMetal2 density pending only; lvs pass
     - 3.027 mm2
     - signoff-seventh
   * - signoff-eighth
     - 43b0303 (design of f1e5908)
     - GDS with the free-space fill, whole sign-off run, record compared
     - +0.144
     - 0.000
     - +0.104
     - 4 gcells at first route, 0 after
     - TopMetal2 density pending only; lvs pass
     - 3.027 mm2
     - signoff-eighth
   * - signoff-ninth
     - f538c20 (layout of a355eb0)
     - release 1.1, whole sign-off run with the release bars
     - +0.144
     - 0.000
     - +0.104
     - 4 gcells at first route, 0 after
     - all rules pass, density left to the chip; lvs pass
     - 3.027 mm2
     - signoff-ninth
   * - signoff-tenth
     - 3d16352
     - clock balance, spares and ECO sizing, whole sign-off run with --record, not finished
     - +0.074
     - 0.000
     - +0.065
     - 2 gcells at first route
     - lvs pass; clocks failed (2 pins of clock slew); drc not finished
     - n/a
     - signoff-tenth
   * - signoff-eleventh
     - bd5a745
     - gap-split clock tree, whole sign-off run with --record, SIGNOFF PASS
     - +0.117
     - 0.000
     - +0.068
     - 1 gcell at first route, 0 after
     - all rules pass, kit's extra rules included; lvs pass
     - 3.082 mm2
     - signoff-eleventh
   * - signoff-twelfth
     - de4195e (layout of bd5a745)
     - release 1.2, whole sign-off run with the release bars
     - +0.117
     - 0.000
     - +0.068
     - 1 gcell at first route, 0 after
     - all rules pass, density left to the chip; lvs pass
     - 3.082 mm2
     - signoff-twelfth
   * - core-reset-layout
     - fee6575
     - the mended RTL laid out again; a record run stopped on one pin's capacitance
     - +0.220 (flow)
     - 0.000
     - +0.033 (flow)
     - 1 gcell at first route, 0 after
     - router clean; sign-off electrical failed 3 items (one pin, 325.7 fF against 300 fF)
     - n/a
     - signoff-thirteenth, core-reset-faults
   * - signoff-thirteenth
     - 6313760 (layout of e6e18f4)
     - ECO loads repaired again on the routed wires, whole sign-off run with --record, SIGNOFF PASS
     - +0.290
     - 0.000
     - +0.054
     - 1 gcell at first route, 0 after
     - all rules pass, kit's extra rules included; lvs pass
     - 3.092 mm2
     - signoff-thirteenth
   * - signoff-fourteenth
     - 27b5e8f (layout of e6e18f4)
     - release 1.3, whole sign-off run with the release bars, and the density configuration
     - +0.290
     - 0.000
     - +0.054
     - 1 gcell at first route, 0 after
     - all rules pass; density: TM2.c open, every other rule passes; lvs pass
     - 3.092 mm2
     - signoff-fourteenth
   * - signoff-fifteenth
     - 2127dc2 (layout of 8a27e50)
     - the short-reset mend laid out again, whole sign-off run with --record, SIGNOFF PASS; an earlier attempt killed for lack of memory
     - +0.106
     - 0.000
     - +0.039
     - 3 gcells at first route, 0 after
     - all rules pass, kit's extra rules included; lvs pass
     - 3.077 mm2
     - signoff-fifteenth, core-reset-faults
   * - signoff-sixteenth
     - b44063d (layout of 8a27e50)
     - release 1.4, whole sign-off run with the release bars, and the density configuration
     - +0.106
     - 0.000
     - +0.039
     - 3 gcells at first route, 0 after
     - all rules pass; density: TM2.c open, every other rule passes; lvs pass
     - 3.077 mm2
     - signoff-sixteenth
