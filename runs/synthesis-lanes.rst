Synthesis at one, two and three lanes
=====================================

The core ``demod_core`` was synthesized at the slow corner for each value of
MAC_LANES, from commit 8e93c5e. The chip top adds the pads and gives 65,405
cells with 9,795 registers at two lanes.

=========  ========  =========  ==============  ===============
MAC_LANES  Cells     Registers  Area (mm2)      Cycles a symbol
=========  ========  =========  ==============  ===============
1          59,375    9,425      1.780           74
2          64,942    9,795      1.850           38
3          68,046    9,798      1.880           26
=========  ========  =========  ==============  ===============

None of the three comes near the planned 31,000 cells. The lanes account for
about 8,700 cells between one and three, so the rest of the datapath sets
the size. Registers by unit at two lanes, counted in the netlist:

=============  =========
Unit           Registers
=============  =========
eq_lms         1,816
acs_array      1,481
out_stage      999
remod          944
smp_fifo       731
bm_unit        605
derotator      523
tentative      300
SRAM wrappers  1,402
other          994
=============  =========

We keep MAC_LANES = 2. One lane cannot carry the rated 5.75 Mb/s (74 cycles
a symbol against 40), and three lanes add cells for throughput that no
requirement asks for. Three lanes are also not functional yet: the
equalizer's output then reaches the derotator too late in the slot for the
branch metrics. The die grows with the cell area: at 52% the core is
2,937.6 x 1,447.7 um and the die 3,778 x 2,288 um, against the 1.96 mm
height that the west pads alone would set.

Open: the count is about twice the estimate and above the 62,000 cells that
the limits give as a ceiling, though within the 1.5 times that the size
check allows. The candidates for a smaller core are the derotator's four
multipliers (two would serve if the branch metrics used the later sample
last), time-sharing of the remodulator's multipliers, clock gates on the
FIFO's storage, and narrower BIST data registers in the wrappers. None was
tried in this run.
