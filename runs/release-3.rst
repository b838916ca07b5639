Release 1.2 runs
================

Release 1.2 is commit 1943859. It holds both speed grades of the same
RTL: the 115 MHz grade as released in 1.1, and the 130 MHz grade, closed
in runs/grade-130-closure-2.rst and first signed off in
runs/grade-130-signoff.rst. Between release 1.1 (commit 29b0cf1) and 1.2
no file of rtl/ changed. The flow gained the 130 MHz grade's settings
(flow/grade_130.tcl), whose defaults leave the 115 MHz grade's flow as it
was, and each grade got its own core period, modes, configurations and
build tree.

From a clean clone of 1943859 with no build/, ``make signoff
SIGNOFF_FLAGS="--release -j 7"`` ran both grades side by side, from 06:05
to 07:53 (108 minutes). For each grade it built the chip from synthesis
to GDS, ran the chip's release sign-off and the project's own checks,
then built the ECO from the routed database and ran its release
sign-off, XOR, layout and gate-level checks, so at most two sign-off runs
shared the machine. Nothing else ran beside it, but for the tiled DRC run
of the 130 MHz grade from 06:48, which we stopped at 07:31 after the
kernel's memory limit had taken one of its jobs (we had given its
processes the highest OOM score, so that it would be the one stopped).
The command exited 0::

   SIGNOFF PASS sirsalis: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sirsalis_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sirsalis_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sirsalis_130_eco: 31 passed; not applicable: rebuilt, levels, faults

Each run applied the release bars, its lock check passed, and its record
check repeated all 19 recorded figures: those of release 1.1 for the
115 MHz grade, and those that runs/grade-130-signoff.rst recorded for the
130 MHz grade. The project's own checks passed on all four builds::

   trace: 4 chains, 9824 flops, 0 problems                        (each grade)
   scan_shift: 4 chains passed, 0 failed                          (all four netlists)
   reset_x: 10 control outputs passed, 0 failed                   (all four netlists, RTL and patched RTL)
   utilization 52.2% / 52.5%, spares 1.67% / 1.65%, decap 5.46% / 5.46%: PASS   (115 / 130, both builds)
   xor: 21 layers through Contact identical in 89 s: PASS         (each grade's ECO)
   xor: 4 of 21 layers through Contact differ: FAIL               (one inverter moved, must fail; each grade)

Figures
-------

=========================  ===============  ===============  ===============  ===============
Figure                     sirsalis         sirsalis_eco     sirsalis_130     sirsalis_130_eco
=========================  ===============  ===============  ===============  ===============
core_clk                   8.695 ns         8.695 ns         7.692 ns         7.692 ns
Setup, slow                +0.743 ns        +0.743 ns        +0.300 ns        +0.300 ns
Hold, fast                 +0.136 ns        +0.136 ns        +0.096 ns        +0.096 ns
Bit port, output setup     +2.745 ns        +2.745 ns        +1.216 ns        +1.031 ns
Power at the workload      57.58 mW         57.58 mW         65.19 mW         65.19 mW
Static drop VDD, VSS       1.16%, 0.43%     1.16%, 0.43%     1.29%, 0.49%     1.29%, 0.49%
Synthesized cells          65,306           65,223           66,113           66,183
Utilization                52.2%            52.2%            52.5%            52.5%
Spares, decap              1.67%, 5.46%     1.67%, 5.46%     1.65%, 5.46%     1.65%, 5.46%
Bench, one after another   31.32 s          29.13 s          30.18 s          28.19 s
Lines, branches            98.9%, 97.3%     98.9%, 97.3%     98.9%, 97.3%     98.9%, 97.3%
Mutants                    28/30, 18/20     28/30, 18/20     28/30, 18/20     28/30, 18/20
=========================  ===============  ===============  ===============  ===============

The worst setup path of the 115 MHz grade is still the remodulator's
step[2] to part_high[1][22]; that of the 130 MHz grade is a read of
ram_surv1, A_DOUT[63] to its read register at the pin. Every bench run
ended within sign-off's 40 s, and gate simulation (24 items) and mutants
passed in all four runs with no time-out. The runs finished their bench,
gate simulation and mutants checks 112 to 866 s, 2,245 to 2,734 s and
2,393 to 2,887 s after they started.

The same GDS
------------

The release's GDS files were laid against earlier ones, every layer
(``scripts/xor_front.py`` with every=1, as ``make same-gds`` runs it):

======================================  ======================================  =================
Release 1.2's GDS                       Laid against                            Result
======================================  ======================================  =================
115 MHz chip (build/gds)                release 1.1's chip GDS                  58 layers equal
115 MHz ECO (build/eco/gds)             release 1.1's ECO GDS                   58 layers equal
130 MHz chip (build/grade_130/gds)      the chip GDS signed off in              58 layers equal
                                        runs/grade-130-signoff.rst
130 MHz ECO (build/grade_130/eco/gds)   the ECO GDS signed off there            58 layers equal
======================================  ======================================  =================

So the 115 MHz grade in release 1.2 is release 1.1's layout, and the
130 MHz grade's layout repeats from committed files.

Not in the release
------------------

As releases of over 10,000 cells, the four runs left the kit's extra DRC
rules out. Sign-off's own run of them stands in signoff/pending as a fault
of the tool for both grades' ECO GDS (runs/extra-drc-3.rst,
runs/extra-drc-4.rst, runs/grade-130-signoff.rst), and the tiled run
stands in for it.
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
