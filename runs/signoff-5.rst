Both grades laid out again for the reset LATENCY, and signed off with the latency from a byte's first pair
==========================================================================================================

Commit 20b3046 gives LATENCY a reset value of 2,880 cycles, counts the
bench's latency figure from the first sample pair of a byte's first
symbol, and lays out and signs off both grades and their lock-polarity
ECOs once with both changes. Release 1.2 (commit 1943859) had neither.

The reset value
---------------

At the reset value of 2,900 cycles the bits of a byte's first symbol left
80.06 symbol periods after that symbol's first pair at the rated rate,
above the limit of 80. The budget behind the value counted from the stamp
pair, and left out the start taps' delay of four symbols and the three
symbols of a byte ahead of its last. LATENCY_RESET in ``reg_file`` is now
2,880 cycles, 72 symbol periods of 40 core cycles (commit c0fcfe3). The
plan's budget keeps 7.0 symbol periods of margin for the decision and
ends at 79.6 from the first pair of a byte's first symbol. The lane runs
at other rates set LATENCY to 64 symbol periods of their own cycles,
which the same count puts at 71.6 from the first pair.

The bench's latency figure
--------------------------

``FIGURE latency_symbols`` was taken from pair 8j + 7, the stamp pair of
byte j, while the byte's bits are those of the four symbols before the
stamp's symbol, whose first pair is 8j - 8. The figure therefore fell 7.5
symbol periods short, and sign-off's goal of at most 80 would have passed
up to 87.5. The bench now takes it from pair 8j - 8 and fails above 80;
the spread stays counted from the stamp pair (commit 20b3046). At the
rated pace the workload run now leaves LATENCY at its reset value, where
it used the case's 2,560.

The workload run on the RTL before and after the new reset value, with
the bench of 20b3046:

===========  =======  ==========================================================  ===========
Period       LATENCY  Released RTL (2,900)                                        2,880
===========  =======  ==========================================================  ===========
8.695 ns     reset    a byte leaves 80.25 symbol periods after its first pair     79.75, pass
7.692 ns     reset    a byte leaves 80.19 symbol periods after its first pair     79.69, pass
===========  =======  ==========================================================  ===========

The figures lie above the budget's 79.6 because the source runs 0.1%
fast, each pair falls on an smp_clk edge, and at 8.695 ns the simulator
rounds each half period of core_clk to 1 ps, so that 2,880 cycles last
2.9 ns longer. The bench printed the offset from the capturing edge to
the bit_clk fall with the nominal period, which gave 2.36 to 3.32 core
cycles at 8.695 ns. Taken with the period of the simulated edges it reads
2.03 to 2.99 (2.00 to 3.00 at 7.692 ns), and the interface now gives the
offset once, as 2.0 to 3.0 core cycles. slow_bursty, whose pairs come in
bursts, reads 75.18 and 75.45 from the first pair.

Every bench run passed at both periods before the layout. ``make lanes``
passed all 25 runs at 8.695 ns and at 7.692 ns. Their workload figures
from the first pair are 71.62 and 71.63 at one lane and 76 cycles a
symbol, and 71.74 and 71.79 at three lanes and 28 cycles, with LATENCY at
64 symbol periods of those cycles, and 79.75 and 79.69 at three lanes and
the rated rate, at the reset LATENCY.

Layout
------

Both grades were built from synthesis to GDS at commit c0fcfe3 with
``make gds`` and ``make gds GRADE=130`` side by side on 8 threads each,
from 22:49 to 22:55. No flow setting or script changed. The flow's timing
after the routed hold repair, and the router's result:

==============================  ===============  ===============
Routed, flow's extraction       115 MHz          130 MHz
==============================  ===============  ===============
Setup, func, slow               +0.896 ns        +0.223 ns
Hold, func, fast                +0.144 ns        +0.144 ns
Global route overflow           3 gcell edges    2 gcell edges
Router violations, antennas     0, 0             0, 0
==============================  ===============  ===============

The ECO stage wired the lock-polarity ECO again on each new routed
database with the same script and patch. The patch applied with offsets
only. The spare inverter of group 105 stands 12.5 um from the lock
register at 115 MHz and 16.0 um at 130 MHz.

Sign-off
--------

``make grade-signoff SIGNOFF_FLAGS="--record -j 7"`` ran for each grade
in its own clone of 20b3046, both sharing one build folder, side by side
from 00:14 to 04:09. Beside them ran CI on a clean clone, ``make lanes``
at both periods, from 02:06 sign-off's extra-rule run described below,
and at 02:25 ``make views`` for both grades and both builds, from a
third clone of the same commit. Neither target's log shows a make error::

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
   utilization 52.1% / 52.8%, spares 1.68% / 1.64%, decap 5.47% / 5.44%: PASS   (115 / 130, both builds)
   xor: 21 layers through Contact identical in 135 s / 150 s: PASS              (each grade's ECO)
   xor: 4 of 21 layers through Contact differ: FAIL               (one inverter moved, must fail; each grade)

The spare cells read 1.67% in the 115 MHz grade's ECO build, 1.68% in
its chip build.

======================  ==============  ==============  ==============  ==============
Figure                  sirsalis        signoff-4       sirsalis_130    signoff-4
======================  ==============  ==============  ==============  ==============
Setup, slow             +0.815 ns       +0.807 ns       +0.318 ns       +0.393 ns
Hold, fast              +0.112 ns       +0.128 ns       +0.119 ns       +0.114 ns
Bit port, output setup  +2.808 ns       +2.615 ns       +1.248 ns       +1.518 ns
Bit port in the ECO     +2.828 ns       +2.615 ns       +1.045 ns       +1.401 ns
Power at the workload   57.78 mW        57.73 mW        64.90 mW        65.11 mW
Static drop VDD, VSS    1.16%, 0.44%    1.15%, 0.44%    1.28%, 0.50%    1.28%, 0.51%
Synthesized cells       65,230          65,160          66,090          66,132
Cells without buffers   61,488          61,392          62,381          62,577
Utilization             52.1%           52.1%           52.8%           52.5%
Latency figure          79.75           64.14           79.69           64.13
Bench, one after other  32.33 s         37.65 s         31.79 s         34.42 s
Lines, branches         98.9%, 97.3%    98.9%, 97.3%    98.9%, 97.3%    98.9%, 97.3%
Mutants                 28/30, 18/20    28/30, 18/20    28/30, 18/20    28/30, 18/20
======================  ==============  ==============  ==============  ==============

The latency figure of signoff-4 was counted from the stamp pair at
LATENCY 2,560; that of this run is counted from a byte's first pair at
the reset LATENCY. The worst setup path of the 115 MHz grade is the
remodulator's step to part_high (u_remod.step[2] to part_high[1][22]),
and that of the 130 MHz grade the read of ram_tap1 into a lane's
product register (a_rdata[21] to real_low[21]). Hold is worst on memory
inputs at the fast corner (ram_surv1 A_WEN, ram_ref1 A_DIN[18]). The
worst output is bit_lock at 115 MHz and bit_data[3] at 130 MHz. The four
surviving mutants are those of release 1.2.

The ECOs read the same timing, power and drop as their chips, apart from
the bit port, and each changed no cell and rerouted 3 nets. The frozen
check found no change of ports, placement, base layers, clock tree, pins,
pin order, outline or top metals. In the ECO the worst output is bit_lock
at both grades. The bench's runs took 32.33 s and 31.79 s one after
another on the chips and 37.64 s and 34.74 s on the ECOs, within
sign-off's 40 s on a loaded machine. Each table of bit_lock's arcs in the
ECO's slow-corner timing model lies up to 0.20 ns (115 MHz) and 0.35 ns
(130 MHz) above the same table of the chip's view.

Sign-off's check of the RTL against the netlist passed with a note on
every level: "not a full proof: 571 of 31559 compare points rest on
20000 random cycles" (575 at 130 MHz), all of them bits of bm_unit's
rotated values. Its equivalence check proved the placed and routed
netlists against the synthesized ones. CI's own equivalence job proved
the 115 MHz grade's placed netlist equal to the RTL, after 1,749 s of its
1,800. ``make equiv GRADE=130``, run from the third clone from 03:04 to
03:20, proved the 130 MHz grade's synthesized netlist equal to the RTL in
the fifth attempt, after 982 s, while four short attempts ended
inconclusive on 5,570 compare points, and the placed netlist equal to the
synthesized one in 1 s.

CI on a clean clone of bc95ad4, beside both sign-off runs and the lane
runs, passed 8 of 8 steps in 73 minutes: function 4,400 s, function-130
2,341 s, equivalence 1,749 s, lanes 443 s.

The kit's extra rules
---------------------

Sign-off's own run of the kit's extra rules (signoff/sirsalis_eco_drc.toml,
``--only drc``) was tried again on the 115 MHz grade's new ECO GDS from
02:06, at the lowest priority and with the highest OOM score, beside the
two ECO sign-offs. The density run and the sets of LU.a, LU.d and LU.d1
ended clean. At 02:54 the kernel's memory limit stopped the set of 181
general rules and then sign-off's own process of this run (the kernel log
names klayout.bin and python3 with oom_score_adj 1000). The set of LU.c
and LU.c1 had no result after 44 minutes. The run's remaining processes
were stopped at 02:57, since no verdict could follow and the sign-off
runs beside them needed the memory. The 'tool:' rows of signoff/pending
stay.

Not run
-------

* No run at the release bars: the four levels passed at the ordinary
  bars with ``--record``.
* ``make extra-drc-tiles``, which stands in for the two flat sets, was
  not run on the new GDS of either grade. Its last results
  (runs/extra-drc-3.rst, runs/grade-130-signoff.rst) are of release
  1.2's layouts, whose pad ring, where every marker lay, is unchanged.
* ``make same-gds`` has no reference for the new layouts.
