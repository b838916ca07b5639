First sign-off of the routed layout, without decks and function
===============================================================

``signoff run signoff/sirsalis.toml`` with ``--only size, structure,
crossings, placement, macros, grid, routing, antenna, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions`` ran on the
layout of route-1 (commit ea95604), with the configuration of commit
1af3231, which adds the pad views, in 23 minutes. It is not a whole
run: lock, the function checks, equiv, rtl, power, ir, drc and lvs were
left out::

   SIGNOFF FAIL sirsalis (not signed off): 12 passed; failed: crossings, macros, routing, electrical
   figures: synth_cells=65371 core_area_um2=3.4756e+06 cell_area_um2=1.281e+06
            setup_slack_ns=0.74106 hold_slack_ns=0.010934

Passed: size, structure, placement, antenna, grid, parasitics, slack,
corners, constrained, clocks, exceptions and sdc.

The four failures and their causes:

* crossings: no ``[[crossing]]`` entry is written yet, so all 3,941
  crossings are unlisted. The drafts name the FIFO pointers, the SPI
  handshake and its held words, spi_cs_n, and rst_n, which reaches the
  SPI shifter's asynchronous reset and some data inputs directly.
* macros: the bond pad macro has no Liberty and no model, and sign-off
  asks for both.
* routing: the 44 signal ports sit on the bond pads' TopMetal2, above the
  top routing layer of Metal5 that the limits set.
* electrical: the spi_miso pad's outside pin carries 10.25 pF, the 10 pF
  board load plus the pad's own 0.25 pF, while the tables of the kit's
  tri-state pads end at 10 pF. The other output pads' tables reach 15 pF
  and pass as listed macro pins.

Hold slack of 11 ps at the fast corner is positive but thin; the flow's
hold margin should grow before the next run.
