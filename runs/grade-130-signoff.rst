130 MHz grade: first whole sign-off
===================================

The 130 MHz grade's closed layout (runs/grade-130-closure-2.rst) through
sign-off's whole run and the project's own checks, on both of its levels:
``make grade-signoff GRADE=130 SIGNOFF_FLAGS=--record`` at commit f5fd50d,
from 04:34 to 06:04. The grade's layout and ECO were built at commit
a41a8e5; the later commits change only records and a configuration of the
extra DRC rules. Sign-off's extra-rule run on the ECO's GDS ran beside it
from 04:34, and CI on a clean clone of f5fd50d from 05:08 (8 of 8 steps
passed in 13 minutes).

Verdicts
--------

::

   SIGNOFF PASS sirsalis_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sirsalis_130_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record check was not applicable because the run wrote the levels'
first figures to runs/signoff.csv (17 each, commit 1943859); the release
run compares with them. The chip's run took 2,045 s and the ECO's
2,792 s, DRC and LVS last in both.

=========================  ==================  ==================
Figure                     sirsalis_130        sirsalis_130_eco
=========================  ==================  ==================
Setup, slow, func and      +0.300 ns           +0.300 ns
bist
Worst setup path           ram_surv1 A_DOUT    the same
                           to its read
                           register
Hold, fast                 +0.096 ns           +0.096 ns
Bit port (output setup,    +1.216 ns           +1.031 ns (bit_lock)
slow)                      (bit_data[7])
Power at the workload      65.19 mW            65.19 mW
Static drop VDD, VSS       1.29%, 0.49%        1.29%, 0.49%
Synthesized cells          66,113              66,183 (patched RTL)
Utilization                52.5%               52.5%
DRC (main, density)        0, 898 Pad.fR       0, 898 Pad.fR
                           noted               noted
LVS                        clean               clean
Lines, branches            98.9%, 97.3%        98.9%, 97.3%
Mutants                    28/30, 18/20        28/30, 18/20
Bench, one after another   39.68 s             29.61 s
=========================  ==================  ==================

The worst hold path is a memory input, ram_cos mem_addr[4] to its macro's
A_ADDR[4], at the fast corner. The ECO's frozen check found no change to
ports, placement, the base layers, the clock tree, the pins and the top
metals, and its goals held: 0 cells added, removed, moved or resized, 3
nets rerouted.

The bench's runs took 39.68 s one after another in the chip's run, beside
the extra-rule run's eight sets, and 29.61 s in the ECO's, against
sign-off's 40 s. Gate simulation (24 items) and mutants passed in both
runs, with no time-out.

Own checks
----------

Both builds, in the same ``make grade-signoff`` run:

* Scan shift through all four chains (9,824 flops) on the chip's and the
  ECO's netlist: 4 chains passed, 0 failed.
* Reset from an unknown state on both netlists and on the RTL and the
  patched RTL: 10 control outputs passed, 0 failed, in each.
* Utilization 52.5%, spare cells 1.65% in 106 groups with the farthest
  cell 147 um away, decap 5.46%, on both layouts.
* The ECO's GDS against the chip's GDS through Contact: 21 layers
  identical. With one sg13g2_inv_1 moved by one site the same XOR failed,
  4 of 21 layers differing, as it must.
* ``make lanes GRADE=130``: all 25 runs at one and three lanes passed at
  7.692 ns, none listed.

Power and drop beside the 115 MHz grade
---------------------------------------

==========  =========  =============  =============  =====================
Grade       Power      Drop on VDD    Drop on VSS    Run
==========  =========  =============  =============  =====================
115 MHz     57.58 mW   1.16%          0.43%          release-2
130 MHz     65.19 mW   1.29%          0.49%          this run
==========  =========  =============  =============  =====================

Power rose by 13.2%, as the clock did (13.0%); the limit on the drop is
1.6% at the workload's power. The clock tree takes 16.9 mW of the
130 MHz grade's 65.19 mW.

The kit's extra rules, in sign-off's own run
--------------------------------------------

``signoff run signoff/sirsalis_130_eco_drc.toml --only drc --out
build/signoff/grade130_eco_extra_drc`` on the ECO's GDS, from 04:34, beside
this sign-off run only. It ran as on the 115 MHz grade's GDS
(runs/extra-drc-3.rst, runs/extra-drc-4.rst):

=================  ===============  ======================================
Set                Ended            Markers
=================  ===============  ======================================
density            05:03            0
wells              05:36            0
front end          05:42            0
back end           05:48            898 Pad.fR, the kit's bond pad on its
                                    I/O cell, which sign-off notes
extra1, 2, 3, 5    05:01 to 05:30   0
extra0             no result        flat on one thread, 83 minutes
extra4             no result        flat on one thread, 83 minutes
=================  ===============  ======================================

We stopped it at 06:04, after 90 minutes, so that the release run could
start with no third sign-off run beside it. extra0 (the 181 general rules)
and extra4 (LU.c and LU.c1) had then run for 83 minutes at 4.7 and
3.1 GB with no result, as they did on the 115 MHz grade's GDS for 5 hours
10 minutes in extra-drc-3 and 2 hours in extra-drc-4. It gave no verdict,
and the item stands in signoff/pending as a fault of the tool, as the
115 MHz grade's does.

The kit's extra rules in tiles
------------------------------

The tiled run of the kit's extra rules on the 130 MHz grade's ECO GDS
(``make extra-drc-tiles GRADE=130``, the same deck, unchanged, on 24
overlapping tiles and the seal ring whole) was stopped once by the memory
limit while the release ran, and started again at 08:06 with eight jobs.
It ended at 09:26; its longest tile took 3,265 s and the largest 4.7 GB.
It gave the same markers as on the 115 MHz grade's ECO GDS
(runs/extra-drc-3.rst), 9,906 in all::

   rule Pad.d1R: 114 markers (114 in tiles)
   rule Pad.kR: 9792 markers (9792 in tiles)
   extra-drc-tiles: 9906 markers: FAIL

Every marker touches the kit's bond pad cell and an I/O cell or I/O filler
of the pad ring, which is the same in both grades: 144 Pad.kR markers on
the TopVia2 cuts of each of the 68 bond pads, and 114 Pad.d1R markers
where a bond pad's opening stands 8.14 um from the Activ of the I/O cell
it abuts. None comes from the grade's own layout. Both are recommended
rules, and neither is mended (see the README's weaknesses).
