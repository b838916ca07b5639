Kit's extra DRC rules in tiles
==============================

This run follows runs/extra-drc-2.rst, in which two of sign-off's sets of
the kit's extra rules had not ended after 4.5 hours. The GDS is again the
lock-polarity ECO's, the one that ships, built from commit e172d7c. Its
content equals that of the release 1.1 run's ECO GDS (``strmcmp`` of the
two files found no difference; only the files' time stamps differ).

Sign-off's run of the extra rules
---------------------------------

The configuration of its own, signoff/sirsalis_eco_drc.toml (patience 60),
was started first at 14:34 on a quiet machine::

   signoff run signoff/sirsalis_eco_drc.toml --only drc --out build/signoff/eco_extra_drc3

Sign-off held the GDS to the ECO's database for 6 minutes and started its
sets at 14:40. From 14:44 on, the tiled runs described below shared the
machine with it, up to nine KLayout jobs at a time. The machine's used
memory stayed below 38 of its 47 GB, and the kernel ended no job. Times
and memory are from each set's own log:

======================  ==========  ========  ========  ========================
Set                     Started     Time      Memory    Markers
======================  ==========  ========  ========  ========================
density                 14:40       1,285 s   2.1 GB    0
latch-up LU.a           14:40       1,141 s   1.7 GB    0
latch-up LU.d           14:40       1,372 s   3.3 GB    0
latch-up LU.d1          14:59       1,126 s   2.3 GB    0
fill, metal and slots   15:03       657 s     4.2 GB    0
main rules, wells       15:14       595 s     2.6 GB    0
main rules, front end   15:18       629 s     3.7 GB    0
main rules, back end    15:24       772 s     3.1 GB    898 Pad.fR (noted)
181 general rules       14:40       \-        4.8 GB    running at 19:50
latch-up LU.c, LU.c1    14:40       \-        3.1 GB    running at 19:50
======================  ==========  ========  ========  ========================

The eight sets that ended gave the figures of extra-drc-2 again. The
other two run flat on one thread each, as sign-off starts them, and their
logs go to /dev/null, so they say nothing until they end. Stack traces
taken at 18:50 show them where extra-drc-2 found them: the general rules
in a width or space check over a whole-chip layer
(``AsIfFlatRegion::run_check``, merging in
``PolygonGenerator::join_contours``), and LU.c in a compound interaction
test of the abutted ties (``CompoundRegionOperationNode``), the step that
the kit's deck in deep mode had reached at its line 1,993 and run for more
than 2.5 hours on one core.

The kit's deck for these rules (sg13g2_maximal.drc) offers a flat and a
deep mode and a thread count. It has no tiling mode, which only the
kit's main deck (ihp-sg13g2.drc, ``run_mode=tiling``) has. The kit's
runner (run_drc.py) splits only the main deck's tables over its
``--mp`` workers and starts the extra rules as one job. So the extra
rules cannot be run in tiles through the kit's own options.

Tiled run
---------

``make extra-drc-tiles`` (scripts/extra_drc_tiles.py, commit 600cbff) runs the same deck,
unchanged and with the switches that sign-off gives it
(``no_recommended=false``, every rule group on), on clips of the GDS:

* The die is cut into 6 x 4 cores of 638 x 553 um. A marker counts in
  the tile whose core holds the centre of its box, so a marker in the
  overlap of two clips counts once.
* Each clip is its core with a margin of 50 um, as long as the longest
  distance that the deck's rules measure (LBE.e, whose layer is not
  drawn here; every other is 30 um or less). Markers that a clip line
  makes, where fill and wires are cut, lie in the margin and are dropped.
* A clip also takes whole every cell placed singly that overlaps its
  core, so that the guard rings and wells of the I/O cells and SRAMs are
  never cut. The fill arrays may be cut.
* The seal ring's rules need the closed ring, so the seal ring cell also
  runs whole on its own, and its markers are counted apart.
* The tiles run flat. A deep run's report gives a marked cell with one
  sample placement, not every one, so its markers cannot be placed.
* Each counted marker is named by the cells and layers that each of its
  sides touches.

The script was seen to fail on a small layout with three Act.d markers,
one in the overlap of its two tiles and one in a cell checked whole, and
it counted 3 in the tiles and 1 in the whole cell
(``make extra-drc-tiles-bad``).

A trial on one inner tile (r1c2, core and margin only) took 1,330 s at
2.0 GB in flat mode and 2,885 s at 1.2 GB in deep mode. The whole die then
ran flat, seven tiles at a time, beside the two sign-off sets above::

   make extra-drc-tiles EXTRA_DRC_JOBS=7

One tile's command, as the script gives it::

   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
     -rd input=build/checks/extra_drc_tiles/cell-sealring.gds -rd topcell=sealring \
     -rd report=build/checks/extra_drc_tiles/cell-sealring.lyrdb -rd log=build/checks/extra_drc_tiles/cell-sealring.log \
     -rd run_mode=flat -rd threads=1 -rd no_recommended=false

It started at 17:00 and ended after 1 hour 47 minutes, every job ending
normally. Taking whole cells made the tiles beside the SRAM strips up to
2.6 times their core's area:

================  ============  ================  =============
Tiles             Clip area     Time              Memory
================  ============  ================  =============
pad ring corners  1.2 x core    405 to 470 s      1.7 to 2.0 GB
pad ring, other   1.5 to 2.3 x  875 to 1,465 s    2.9 to 4.4 GB
core rows, west   1.4 x         1,155 to 1,180 s  2.0 GB
core rows, SRAMs  1.7 to 2.6 x  1,990 to 4,220 s  2.9 to 4.6 GB
seal ring, whole  the ring      10 s              0.8 GB
================  ============  ================  =============

The seal ring ran as a closed ring on every layer, and its 292 rules gave
no marker. In the tiles two rules gave markers, 9,906 in all::

   tile r1c3: core (1914,553.25;2552,1106.5), clip (1353.6,419.58;2602,1156.5), exit 0, 4220 s, peak 4.3 GB
   tile cell-sealring: whole, at (0,0;3828,2213), exit 0, 10 s, peak 0.8 GB
   rule Pad.d1R: 114 markers (114 in tiles)
   rule Pad.kR: 9792 markers (9792 in tiles)
   extra-drc-tiles: 9906 markers: FAIL

Both are recommended rules of the pads, and every marker lies in the
kit's cells:

* Pad.kR (no TopVia2 under a pad opening): 144 markers on each of the 68
  bond pads. Each is one of the 144 TopVia2 cuts that the bond pad cell
  (bondpad_70x70) holds under its opening. No TopVia2 of ours lies there.
* Pad.d1R (11.2 um from a pad opening to Activ): 68 markers at 8.14 um,
  one on each bond pad, and 46 at the pads' corners. One side is the bond
  pad's opening, the other Activ of the I/O cell that the pad abuts (68)
  or of the kit's I/O filler beside it. The bond pad cell has its opening
  2.14 um inside its edge, and the I/O cells have Activ 6 um inside
  theirs. Our ring places each bond pad against its I/O cell's outer edge,
  at the offset that the flow's platform uses for this pad, so the two
  kit cells come 8.14 um apart.

By the I/O cell named on the Activ side:

==========================  =======
I/O cell (count)            Pad.d1R
==========================  =======
sg13g2_IOPadIn (26)         52
sg13g2_IOPadOut16mA (17)    17
sg13g2_IOPadTriOut16mA (1)  1
sg13g2_IOPadVdd (6)         10
sg13g2_IOPadVss (6)         10
sg13g2_IOPadIOVdd (6)       12
sg13g2_IOPadIOVss (6)       12
==========================  =======

Besides the kit's cells, the markers touch only the signal ports on the
bond pads' Metal5 plate (44 pads), the supply connections on their
TopMetal2 plate (24 pads) and the die's boundary layer, none of which
the two rules read. No marker comes from our own layout, so nothing was
changed. Pad.d1R would need a gap of at least 3.06 um between each bond
pad and its I/O cell, bridged in metal, and Pad.kR a bond pad without
TopVia2. Both change the GDS after the release, and neither is done.

Two earlier tiled runs, at 15:17 and 16:07, with clips of core and margin
only, gave the same 9,906 markers in 45 minutes. They led to the whole
cells and the seal ring's own run above.

What the tiles do not see
-------------------------

* A rule on the size of a whole shape sees only the part of a shape that
  lies in the clip. The fill arrays and the top-level wires are cut at
  the clip lines.
* The seal ring runs alone, so rules that relate the closed ring to other
  shapes see only the ring's pieces in the tiles.
* Sign-off's own run of these rules, with its own notes, has no result.

What stays open
---------------

At 19:50 sign-off's two sets had run for 5 hours 10 minutes without a
result. Sign-off's check of the extra rules does not end on this die
within a session, so it stays open in signoff/pending under
``sirsalis_eco_drc:drc`` as a fault of the tool, and ``make
extra-drc-tiles`` stands in for it. The tiled run shows that the check
would also fail once it ends, on Pad.kR and Pad.d1R in the kit's cells,
unless sign-off notes them as it notes Pad.fR.
