Kit's extra DRC rules on the signoff-2 GDS
==========================================

The whole sign-off leaves the kit's extra rule sets out above 10,000
cells, so they ran once in a configuration of their own,
signoff/sirsalis_drc.toml (extra rules on, patience 20), with
``signoff run signoff/sirsalis_drc.toml --only drc`` on the GDS of
signoff-2 (commit 0a8db4c), held to three cores. The run started at the
first hour of the closure work and went on beside it.

Sets that finished, with their markers:

============================  ==========  =========================================
Set                           Markers     Where
============================  ==========  =========================================
main rules, front end         0
main rules, wells             0
main rules, back end          898         Pad.fR, the kit's bond pad on its I/O
                                          cell, noted by sign-off and not counted
density                       0
latch-up LU.a, LU.d, LU.d1    0
fill rules                    1,178       M2Fil.a1 936, M3Fil.a1 186,
                                          M4Fil.a1 42, M5Fil.a1 14, all in the
                                          top cell, all our own metal fill
============================  ==========  =========================================

The fill markers are pieces of our own metal fill (scripts/fill.py) with a
neck under the 1 um fill width. The fill opens the free area by half the
width and closes it again, which leaves such necks where a gap between
wires narrows at an angle. Each piece that still fails a 1 um width check
is now dropped whole. The same fill rule set, run alone on the signoff-2
layout refilled by the changed script, reports no marker.

No marker of these sets lies inside a kit cell. The 5,120
metal1_pin_Offgrid markers that the kit's deck reports in the single-port
SRAMs outside sign-off do not come from these sets.

Two sets had not finished when this record was written: the set of 181
general rules and the set of latch-up rules LU.c and LU.c1, each on one
core for over three hours. They are not checked, and stay listed as open
in the README.
