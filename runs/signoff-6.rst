Fill necks and the core ring's spacing, both grades laid out again and signed off
==================================================================================

The GDS of commit 18d68e3 broke two of the kit's rules that sign-off did
not show:

* M2Fil.a1 (Metal2 fill at least 1 um wide) at (1035.858, 851.340) um, in
  the 115 MHz grade's chip and ECO GDS.
* TM2.bR (5 um of TopMetal2 space beside a line wider than 5 um over a run
  of more than 50 um) at (1914.24, 401.58) and (1914.24, 1809.72) um, on
  both grades.

Sign-off leaves the kit's extra rules, which hold M2Fil.a1, out of a
design of over 10,000 cells, and its run of the main deck with the
recommended rules gave no TM2.bR marker. Both faults are fixed, both
grades and their ECOs were laid out again and signed off, and two own
checks now cover the two rules on the whole die.

The fill neck
-------------

Cut from the GDS, the Metal2 fill piece at that place is an S-shaped
polygon whose two inner corners, (1035.44, 851.615) and
(1036.275, 851.065), stand 0.835 um and 0.55 um apart, 0.99985 um in a
straight line. scripts/fill.py checks the width of every piece and drops
those that it marks. Its width check marked this neck, but a marker
between two corners is an edge pair of two points, whose polygon is
empty, so it selected no piece. The space check between pieces had the
same hole. Each marker is now grown by one database unit before it
selects its pieces (commit 39bd890). The 130 MHz grade's fill of 18d68e3
had no such piece.

The core ring
-------------

The core ring's two nets run side by side all round the core, each 10 um
wide, on TopMetal2 along the north and south sides. flow/settings.tcl
spaced them 4 um apart, where TM2.bR asks 5 um. The kit's deck measures
the rule as a separation between TopMetal2 and its own wide part. With
the KLayout of this machine (0.30.8) that separation gave no pair between
the ring's two nets, in a clip of 200 um round the marker and in one of
3,400 um, while TopMetal2's own space with the same projection limit
found both places. The ring's nets now stand 5 um apart
(commit d2cea8d), and the plan gives the reason.

Own checks
----------

Commit 50b0b34 adds two checks, run by ``make signoff`` on each grade's
chip and ECO GDS:

* ``make fill-drc`` keeps only the fill (datatype 22 of every layer),
  flat in the top cell, and runs the kit's extra deck on it unchanged. It
  takes about 35 s. The rules between the fill and other layers read
  empty layers there and are left to the tiled run.
* ``make wide-space`` (scripts/wide_space.drc) takes TopMetal2's space
  below 5 um over runs of more than 50 um and keeps the pairs with a side
  on a part wider than 5 um. It takes about 20 s.

Both fail as they must, on a small layout with the neck's piece and two
10 um TopMetal2 lines 4 um apart (``make fill-drc-bad wide-space-bad``)
and on the GDS of 18d68e3::

   rule M2Fil.a1: 2 markers (2 in tiles)          (115 MHz chip GDS of 18d68e3)
   extra-drc-tiles: 2 markers: FAIL
   wide-space: TM2.bR at 1914.24,1809.72           (each grade's chip GDS of 18d68e3)
   wide-space: TM2.bR at 1914.24,401.58
   wide-space: 2 markers: FAIL

The fill check gave the 130 MHz grade's GDS of 18d68e3 no marker. The
kit's two decks were also run on clips of 60 um round the neck and of
200 um round the ring's southern marker, before and after the fix. The
extra deck marked M2Fil.a1 twice at the neck before and not after. The
main deck marked nothing within 25 um of the neck or 95 um of the ring
marker in either run, TM2.bR included. Every other marker of those runs
lies within 5 um of a clip's edge, where the clip cuts wires and fill.

Layout
------

Both grades were built from synthesis to GDS with ``make gds`` and ``make
gds GRADE=130`` side by side, from 21:59 to 22:10. Synthesis was
unchanged, but the layout changed throughout: an XOR of Activ between the
115 MHz GDS of 18d68e3 and the new one differs in 219,186 shapes. The
flow's figures after the routed hold repair:

==============================  ===============  ===============
Routed, flow's extraction       115 MHz          130 MHz
==============================  ===============  ===============
Setup, func, slow               +0.933 ns        +0.235 ns
Hold, func, fast                +0.145 ns        +0.141 ns
Global route overflow           2 gcell edges    1 gcell edge
Router violations, antennas     0, 0             0, 0
==============================  ===============  ===============

The ECO stage wired the lock-polarity ECO on each new routed database
with the same script and patch. The spare inverter of group 105 stands
12.5 um from the lock register at 115 MHz and 15.6 um at 130 MHz.

Sign-off
--------

``make grade-signoff SIGNOFF_FLAGS="--record -j 7"`` ran for each grade
in its own clone of 50b0b34, both sharing one build folder, side by side
from 22:13 to 02:51. Beside them ran the tiled run described below,
and from 01:16 CI on a clean clone of the same commit. Neither target's
log shows a make error::

   SIGNOFF PASS sirsalis: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sirsalis_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sirsalis_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sirsalis_130_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record check does not apply in a run that records, and the figures
went into runs/signoff.csv. These runs applied the ordinary bars, not the
release bars. The project's own checks passed on all four builds::

   trace: 4 chains, 9800 flops, 0 problems                        (each grade)
   scan_shift: 4 chains passed, 0 failed                          (all four netlists)
   reset_x: 10 control outputs passed, 0 failed                   (all four netlists, RTL and patched RTL)
   utilization 52.1% / 52.8%, spares 1.67% / 1.64%, decap 5.47% / 5.44%: PASS   (115 / 130, both builds)
   extra-drc-tiles: 1 tiles, 0 markers of known rules, none else: PASS          (fill-drc, all four GDS)
   wide-space: 3597 TopMetal2 shapes, no marker: PASS                           (all four GDS)
   xor: 21 layers through Contact identical in 154 s / 149 s: PASS              (each grade's ECO)
   xor: 4 of 21 layers through Contact differ: FAIL               (one inverter moved, must fail; each grade)

======================  ==============  ==============  ==============  ==============
Figure                  sirsalis        signoff-5       sirsalis_130    signoff-5
======================  ==============  ==============  ==============  ==============
Setup, slow             +0.856 ns       +0.815 ns       +0.334 ns       +0.318 ns
Hold, fast              +0.133 ns       +0.112 ns       +0.107 ns       +0.119 ns
Bit port, output setup  +2.819 ns       +2.808 ns       +1.114 ns       +1.248 ns
Bit port in the ECO     +2.828 ns       +2.828 ns       +0.981 ns       +1.045 ns
Power at the workload   57.77 mW        57.78 mW        65.81 mW        64.90 mW
Static drop VDD, VSS    1.15%, 0.44%    1.16%, 0.44%    1.30%, 0.50%    1.28%, 0.50%
Synthesized cells       65,230          65,230          66,090          66,090
Utilization             52.1%           52.1%           52.8%           52.8%
Latency figure          79.75           79.75           79.69           79.69
Bench, chip and ECO     35.89, 40.73 s  32.33, 37.64 s  38.37, 45.00 s  31.79, 34.74 s
Random compare points   569             571             573             575
======================  ==============  ==============  ==============  ==============

The worst setup path of the 115 MHz grade is still the remodulator's
step to part_high. That of the 130 MHz grade is now the path from the
equalizer's filter_pipe[2][0] into a lane's product register
(imag_high[18]), where it was the read of ram_tap1 into such a register.
Hold is worst on memory inputs at the fast corner (ram_surv0 A_DIN[49] at
115 MHz, ram_dly1 A_DIN[4] at 130 MHz). Sign-off noted bench runs of 41 s
and 45 s on the ECOs, above its 40 s, and passed them. Coverage (98.9% of
lines, 97.3% of branches) and mutants (28 of 30, 18 of 20) are those of
signoff-5. Each ECO changed no cell and rerouted 3 nets, and the frozen
check found no change of ports, placement, base layers, clock tree, pins,
pin order, outline or top metals.

CI on the clean clone passed 8 of 8 steps in 74 minutes beside both
sign-off runs. The equivalence proof of the synthesized netlist passed
at 1,759 of its 1,800 s, after seven short attempts ended inconclusive.

The kit's extra rules in tiles
------------------------------

``scripts/extra_drc_tiles.py`` ran on the 115 MHz grade's new chip GDS,
on the 6 x 4 tiles and the seal ring of runs/extra-drc-3.rst, four jobs
at a time beside the two sign-off runs. At 01:30 the machine's memory ran
out, and the kernel ended two of the tile jobs, which had been given the
first place to go. The run was then stopped with 21 of its 25 jobs ended.
Those 21 (20 tiles and the seal ring) gave 8,352 Pad.kR and 100 Pad.d1R
markers, the bond pad markers of runs/extra-drc-3.rst, and no other
marker. Tiles r2c3, r3c3, r3c4 and r3c5 ran again from 02:30, four at a
time, beside the end of the sign-off runs. By 03:41 r3c3, r3c4 and r3c5
had ended, with 1,440 Pad.kR and 14 Pad.d1R markers and no other, so 24
of the 25 jobs give 9,792 Pad.kR and 114 Pad.d1R markers, those of
runs/extra-drc-3.rst. Tile r2c3, in the core under the northern SRAM
strip, was still running, so this run is not complete, and the markers
were counted from the tiles' reports outside the script, whose own
summary covers a whole run.

Not run
-------

* The tiled run on the ECO GDS of either grade and on the 130 MHz
  grade's chip GDS. The fill check and the TopMetal2 check ran on all
  four.
* Sign-off's own run of the kit's extra rules (signoff/sirsalis_eco_drc.toml).
* ``make lanes`` and ``make equiv GRADE=130``. The RTL did not change,
  and the lane runs read only the RTL.

``make views`` was run for both grades and both builds after sign-off.
Each table of bit_lock's arcs in the ECO's slow-corner timing model lies
up to 0.20 ns (115 MHz) and 0.35 ns (130 MHz) above the same table of the
chip's, as in signoff-5. ``make picture`` drew runs/layout.png again,
which came out unchanged.
