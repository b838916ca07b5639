Kit's extra DRC rules on the GDS that ships
===========================================

The GDS that ships is the lock-polarity ECO's (doc/integration.rst). The
whole sign-off of a release leaves the kit's extra rules out above 10,000
cells, so they ran in a configuration of their own,
signoff/sirsalis_eco_drc.toml (the ECO's GDS, extra rules on, patience
60), started first on a new machine with an empty build/::

   make eco-gds eco
   signoff run signoff/sirsalis_eco_drc.toml --only drc --out build/signoff/eco_extra_drc

The ECO's GDS was built from commit e172d7c, whose design inputs are those
of releases 1.0 and 1.1. Sign-off first held the GDS to the ECO's database
(7 minutes) and then ran each set as a KLayout job of its own on one
thread, in flat mode, five at a time. The chip build's GDS differs from
the ECO's only in the metal of the ECO's three nets (the XOR of every
layer through Contact is equal, runs/release-1.rst and
runs/release-2.rst), and the main rules and the density rules run on both
in every sign-off, so this one run of the extra rules on the ECO's GDS
stands for both.

Until 10:25 only the kit deck's own runs described below ran beside it.
From then on two CI runs, equivalence trials and the release run of
runs/release-2.rst shared the machine's 15 cores and 48 GB. The release
run and the kit deck's runs were marked for the kernel to end first if
memory ran out; it never did.

Sets that finished
------------------

Times are the set's own, from its log; memory is the largest that the
set's log reports.

======================  ==========  ========  ========  ========================
Set                     Started     Time      Memory    Markers
======================  ==========  ========  ========  ========================
main rules, front end   10:12       525 s     3.6 GB    0
main rules, wells       10:09       537 s     2.5 GB    0
main rules, back end    10:18       722 s     3.0 GB    898 Pad.fR (see below)
density                 09:37       1,178 s   2.0 GB    0
latch-up LU.a           09:37       1,020 s   1.7 GB    0
latch-up LU.d           09:37       1,263 s   3.2 GB    0
latch-up LU.d1          09:54       1,075 s   2.3 GB    0
fill, metal and slots   09:58       671 s     4.1 GB    0
======================  ==========  ========  ========  ========================

The 898 Pad.fR markers (522 on Metal2, 104 on TopMetal2 and 68 on each of
Metal3, Metal4, Metal5 and TopMetal1) are the kit's bond pad against the
kit's I/O cell, which sign-off notes and does not count. The flat run
reports them in the top cell; every one lies within 143 um of the die
edge, in the pad ring where the bond pads meet the I/O cells. Each of the
68 bond pads (bondpad_70x70) has 7 to 32 of them. By the I/O cell that the
nearest bond pad sits on:

==========================  ======  =========================  =========  ===
I/O cell (count)            Metal2  Metal3 to TopMetal1, each  TopMetal2  All
==========================  ======  =========================  =========  ===
sg13g2_IOPadIn (26)         94      26                         30         228
sg13g2_IOPadOut16mA (17)    110     17                         18         196
sg13g2_IOPadTriOut16mA (1)  6       1                          1          11
sg13g2_IOPadVdd (6)         127     6                          20         171
sg13g2_IOPadVss (6)         25      6                          6          55
sg13g2_IOPadIOVdd (6)       135     6                          23         182
sg13g2_IOPadIOVss (6)       25      6                          6          55
==========================  ======  =========================  =========  ===

No set gave a marker in our own layout, so nothing was changed.

Sets that did not finish
------------------------

Two sets had not finished when this record was written, at 14:05, after
4.5 hours on one core each. Both are unchecked on the GDS that ships:

==========================  ==========  ===========  ======================
Set                         Started     Peak memory  State at 14:05
==========================  ==========  ===========  ======================
181 general rules           09:37       6.3 GB       running, no result
latch-up LU.c, LU.c1        09:37       3.9 GB       running, no result
==========================  ==========  ===========  ======================

Peak memory is the kernel's high-water mark of each process (VmHWM),
sampled every 30 s. Neither set came near the machine's 48 GB, so memory
did not end them this time. Sign-off runs these sets with its log going
to /dev/null and the deck's progress buffered, so their logs say nothing
until they end. A stack trace of each running process shows where the
time goes, both times in one thread of KLayout's flat engine:

* general rules: a width or space check on a whole-chip layer
  (``AsIfFlatRegion::run_check``), in the merge of its polygons
  (``PolygonGenerator::join_contours``);
* LU.c, LU.c1: an interaction test inside a compound operation
  (``interacting_local_operation`` under
  ``CompoundRegionOperationNode``), which the deck's ``ext_interacting``
  builds for the abutted ties.

The kit's deck for these rules (sg13g2_maximal.drc) offers two run modes,
flat and deep, and a thread count; it has no tiling, which only the
kit's main deck has, and the kit's runner (run_drc.py) starts it as one
job. So the whole deck also ran the way the kit provides for a large
layout, in deep mode on 4 threads, on the same ECO GDS, with KLayout's
log level 21 so that each operation names its line::

   klayout -b -d 21 -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
     -rd input=eco.gds -rd topcell=sirsalis_chip -rd no_recommended=false \
     -rd run_mode=deep -rd threads=4 -rd report=full.lyrdb -rd log=full.log

It started at 10:02 and had done the deck's derivations up to line 1,992
of 3,071 by 11:33, among them the 29 steps of the Cont enlargement inside
Act_connect (about a minute each). At line 1,993 it derives the N+ Activ
that interacts with the abutted substrate ties (``ext_interacting``, a
``drc`` operation), which every latch-up rule needs. That one operation
reported 34% of its work at 12:36 and 74% at 14:04, about 1% in two
minutes, on one core although 4 threads were allowed, and at a peak of
9.5 GB. At that rate it alone ends near 15:00, and the rules come after
it, so the deep run had not ended when this record was written either. Two more runs, the general rules alone in deep
mode and in flat mode, were stopped at 10:55 and 10:22 to keep memory for
the release run (the flat one had reached 17 GB in 20 minutes).

Both unfinished sets stop at an interaction or check over layers that span
the whole chip in one thread. Our own layout gives them no unusual
shapes: its fill is on the kit's filler datatypes, and every set that
finished found no marker in it. What would make them finish is the
deck's own rule code run in tiles or on more threads, which this deck
does not offer; we did not rewrite the kit's rules. These two sets stay
open.
