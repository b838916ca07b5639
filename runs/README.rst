Runs
====

Each row is one run that decided something. Figures are at the slow corner
(slow_1p08V_125C) with 5% derates and 0.26 ns setup uncertainty, with ideal
clocks until a clock tree exists. A dash marks a figure that the stage does
not have yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `synthesis-lanes <synthesis-lanes.rst>`_
     - 8e93c5e
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 64,942 cells (core, MAC_LANES = 2)
   * - `placement-1 <placement-1.rst>`_
     - 8e93c5e
     - detailed placement
     - +0.199
     - 0
     - -0.705
     - \-
     - \-
     - die 3,778 x 2,288 um, 48.6% placed
   * - `route-1 <route-1.rst>`_
     - ea95604
     - GDS
     - +0.863
     - 0
     - +0.056
     - 1 gcell edge
     - 0 router, 19,080 deck
     - die 3,778 x 2,288 um
   * - `signoff-partial-1 <signoff-partial-1.rst>`_
     - 1af3231
     - sign-off without decks
     - +0.741
     - 0
     - +0.011
     - \-
     - \-
     - core 3.48 mm2
   * - `bench-1 <bench-1.rst>`_
     - 1da3351
     - RTL bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `mutants-1 <mutants-1.rst>`_
     - 7bc8386
     - mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `mutants-2 <mutants-2.rst>`_
     - 357da54
     - mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `route-2 <route-2.rst>`_
     - 4771bc2
     - GDS
     - +0.822
     - 0
     - +0.140
     - 0
     - 0 router
     - die 3,828 x 2,213 um, 52.1%
   * - `signoff-1 <signoff-1.rst>`_
     - 4771bc2
     - whole sign-off
     - +0.732
     - 0
     - +0.137
     - \-
     - 52 density markers, drc stopped
     - 1.289 mm2 of cells
   * - `mutants-3 <mutants-3.rst>`_
     - 8190baa
     - mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `signoff-2 <signoff-2.rst>`_
     - 0a8db4c
     - whole sign-off
     - +0.713
     - 0
     - +0.138
     - \-
     - 0 (main rules, density)
     - 1.288 mm2 of cells, 52.2%
   * - `acquisition-sweep <acquisition-sweep.rst>`_
     - d33763e
     - model
     - \-
     - \-
     - \-
     - \-
     - \-
     - 63 of 64 starts lock, 62 within 4,080 symbols
   * - `carrier-range <carrier-range.rst>`_
     - d33763e
     - model and RTL bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - pull-in +/-1.0e-3 cycles a symbol
   * - `mutants-4 <mutants-4.rst>`_
     - 1ad12db and BIST changes
     - mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - 28 of 30, 16 of 20
   * - `eco-1 <eco-1.rst>`_
     - 6d7fc88 and ECO files
     - ECO sign-off on the signoff-2 database
     - +0.713
     - 0
     - +0.137
     - \-
     - 0
     - 0 cells changed, 3 nets
   * - `extra-drc-1 <extra-drc-1.rst>`_
     - 0a8db4c
     - kit's extra DRC rules
     - \-
     - \-
     - \-
     - \-
     - 1,178 fill, 898 Pad.fR (noted)
     - \-
   * - `signoff-3 <signoff-3.rst>`_
     - 2ccb1c0
     - whole sign-off
     - +0.743
     - 0
     - +0.136
     - \-
     - 0 (main rules, density)
     - 1.289 mm2 of cells, 52.2%
   * - `eco-2 <eco-2.rst>`_
     - 2ccb1c0
     - ECO sign-off on the signoff-3 database
     - +0.743
     - 0
     - +0.136
     - \-
     - 0 (main rules, density)
     - 0 cells changed, 21 layers equal
   * - `release-1 <release-1.rst>`_
     - 6dca1f0, 20bd980
     - make signoff and both release runs
     - +0.743
     - 0
     - +0.136
     - \-
     - 0 (main rules, density)
     - 1.289 mm2 of cells, 52.2%; ECO 0 cells changed
   * - `bench-2 <bench-2.rst>`_
     - release-1 and bench checks
     - bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - 28 of 30, 18 of 20
   * - `acquisition-sweep-2 <acquisition-sweep-2.rst>`_
     - b58e4f0 and the sweep options
     - model and RTL bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - 768 of 768 starts within one pass, slowest 4,083
   * - `extra-drc-2 <extra-drc-2.rst>`_
     - e172d7c, ECO build
     - kit's extra DRC rules on the GDS that ships
     - \-
     - \-
     - \-
     - \-
     - 0 in 8 sets, 898 Pad.fR (noted); 2 sets unfinished
     - \-
   * - `release-2 <release-2.rst>`_
     - 29b0cf1
     - make signoff and both release runs
     - +0.743
     - 0
     - +0.136
     - \-
     - 0 (main rules, density)
     - 1.289 mm2 of cells, 52.2%; ECO 0 cells changed, 3 nets
   * - `extra-drc-3 <extra-drc-3.rst>`_
     - e172d7c, ECO build; script 600cbff
     - kit's extra DRC rules in tiles
     - \-
     - \-
     - \-
     - \-
     - 9,792 Pad.kR, 114 Pad.d1R, all in kit cells; sign-off's 2 sets unfinished
     - \-
   * - `grade-130-study <grade-130-study.rst>`_
     - 9bd776d, 130 MHz grade
     - global route; then routed and sign-off's timing
     - +0.161 (sign-off, routed: +0.049)
     - 0
     - +0.127 (sign-off, routed: +0.135)
     - 2 gcell edges
     - 0 router
     - 66,113 cells from synthesis, 52.3%
   * - `bench-3 <bench-3.rst>`_
     - 834e672
     - RTL bench at 8.695 and 7.692 ns, lane counts
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12 of 12 runs at both periods; lanes 24 of 25 and 25 of 25
   * - `extra-drc-4 <extra-drc-4.rst>`_
     - 1068ee9, ECO build
     - sign-off's extra DRC rules, again
     - \-
     - \-
     - \-
     - \-
     - 0 in 8 sets, 898 Pad.fR (noted); 2 sets stopped by memory
     - \-
   * - `grades-1 <grades-1.rst>`_
     - 1068ee9, 834e672
     - 115 MHz grade rebuilt, XOR and sign-off
     - +0.743
     - 0
     - +0.136
     - \-
     - 0 (main rules, density), both builds
     - GDS and ECO GDS equal to release 1.1, 58 layers
   * - `grade-130-closure-1 <grade-130-closure-1.rst>`_
     - 029ffc8, 130 MHz grade
     - global route and sign-off timing
     - +0.402 at global route, -0.165 at sign-off
     - -0.256 at sign-off
     - +0.136
     - \-
     - \-
     - 78,544 cells, 52.3%
   * - `grade-130-closure-2 <grade-130-closure-2.rst>`_
     - a41a8e5, 130 MHz grade
     - global route and sign-off timing
     - +0.305 at global route, +0.300 at sign-off
     - 0
     - +0.096
     - \-
     - \-
     - 78,965 cells, 52.5%
   * - `grade-130-signoff <grade-130-signoff.rst>`_
     - f5fd50d, both builds
     - whole sign-off, recorded
     - +0.300
     - 0
     - +0.096
     - \-
     - 0 (main rules, density), both builds
     - 66,113 cells from synthesis, 52.5%
   * - `release-3 <release-3.rst>`_
     - 1943859, all four levels
     - release 1.2
     - +0.743 and +0.300
     - 0
     - +0.136 and +0.096
     - \-
     - 0 (main rules, density), all four builds
     - GDS equal to release 1.1 (115 MHz) and to grade-130-signoff's
   * - `signoff-4 <signoff-4.rst>`_
     - a55206f, all four levels
     - whole sign-off, recorded
     - +0.807 and +0.393
     - 0
     - +0.128 and +0.114
     - 7 and 1 gcell edges
     - 0 (main rules, density), all four builds
     - 65,160 and 66,132 cells from synthesis, 52.1% and 52.5%
   * - `signoff-5 <signoff-5.rst>`_
     - 20b3046, all four levels
     - whole sign-off, recorded
     - +0.815 and +0.318
     - 0
     - +0.112 and +0.119
     - 3 and 2 gcell edges
     - 0 (main rules, density), all four builds
     - 65,230 and 66,090 cells from synthesis, 52.1% and 52.8%
   * - `signoff-6 <signoff-6.rst>`_
     - 50b0b34, all four levels
     - whole sign-off, recorded
     - +0.856 and +0.334
     - 0
     - +0.133 and +0.107
     - 2 and 1 gcell edges
     - 0 (main rules, density, fill rules, TM2.bR), all four builds
     - 65,230 and 66,090 cells from synthesis, 52.1% and 52.8%

The hold figure of placement-1 is before hold repair, which follows the
clock tree. In route-1 the timing is extracted, hold at the fast corner,
and the DRC column gives the router's count and the kit deck's markers.
From route-2 on the hold figure is after the routed hold ECO, and the
sign-off rows give sign-off's own extraction.
