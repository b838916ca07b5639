Release 1.0 runs
================

The release runs started from a clean checkout of commit 6dca1f0 on a new
machine, with build/ empty. ``make signoff`` rebuilt the chip from
synthesis to GDS, ran the whole sign-off and the project's own checks,
then built the ECO from the routed database and ran its sign-off, XOR and
layout checks. The flow took 5 minutes to the routed database and 6 more
for the GDS steps. The chip's sign-off took 32 minutes on an idle machine
and the ECO's 45 minutes beside the chip's release run::

   SIGNOFF PASS sirsalis: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   trace: 4 chains, 9824 flops, 0 problems
   scan_shift: 4 chains passed, 0 failed
   reset_x: 10 control outputs passed, 0 failed                  (netlist)
   reset_x: 10 control outputs passed, 0 failed                  (RTL)
   utilization 52.2%, 1289318 um2 of cells and 850132 um2 of macros in 4099296 um2 of core (target 52% +/- 2): PASS
   spares 1.67% ... 106 complete groups of 106, worst distance 168 um ..., 0 of 77991 cells beyond 200 um: PASS
   decap 5.46%, 6239 cells of 70450 um2 against 1289318 um2 of standard cells (target 5% at least): PASS
   SIGNOFF PASS sirsalis_eco: 31 passed; not applicable: rebuilt, levels, faults
   xor: 21 layers through Contact identical in 98 s: PASS
   xor: 4 of 21 layers through Contact differ: FAIL             (one inverter moved, must fail)

The ECO's layout checks gave the same three lines as the chip's. Both
record checks passed, so the new machine rebuilt the figures of signoff-3
and eco-2 exactly, the ECO stage's log included::

   spare spare_105_0_inv_1 of group 105, 13.4 um from the register, input on spare_105_low
   bit_lock func slow max slack 2.705 ns, arrival 33.674 ns

The same checkout then ran ``signoff run signoff/sirsalis.toml --release``
and ``signoff run signoff/sirsalis_eco.toml --release``, each on 6 jobs
with its own output folder. The chip's took 57 minutes::

   PASS  bench        17 of 17 items passed, 558 s
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   PASS  lvs          29 of 29 items passed, 2953 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sirsalis: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO's took 47 minutes, beside the chip's release run for its first
quarter hour::

   PASS  frozen       11 of 11 items passed, 438 s
   PASS  bench        17 of 17 items passed, 414 s
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sirsalis_eco: 31 passed; not applicable: rebuilt, levels, faults

As releases of over 10,000 cells, both left the kit's extra DRC rules out.
A run of them on this GDS (``signoff/sirsalis_drc.toml``, three jobs) was
started beside ``make signoff``. It finished the density rules and the
latch-up sets LU.a and LU.d with no marker, and was then ended by the
machine's memory limit while three sign-off runs shared it, before the set
of 181 general rules, the latch-up sets LU.c and LU.d1 and the fill rules
had finished. The command lines that sign-off wrote for the
unfinished sets were then started again, each on one core, on the same
checked GDS. LU.d1 (16 minutes) and the fill rules (9 minutes) finished
with no marker. The general set and LU.c had not finished when this record
was written.

=======================  ==================  ==================
Figure                   Chip                ECO
=======================  ==================  ==================
verdict, release         PASS, 30 checks     PASS, 31 checks
setup, hold (sign-off)   +0.743, +0.136 ns   +0.743, +0.136 ns
power, IR (VDD, VSS)     57.6 mW, 1.16%,     57.6 mW, 1.16%,
                         0.43%               0.43%
cells from synthesis     65,306              65,223
coverage                 98.9%, 97.2%        98.9%, 97.2%
mutants                  28/30, 16/20        28/30, 16/20
spares, decap, util.     1.67%, 5.46%,       1.67%, 5.46%,
                         52.2%               52.2%
layers through Contact   \-                  21 of 21 equal
cells changed            \-                  0
=======================  ==================  ==================

The ECO netlist's synthesis count is that of the patched RTL, which
equivalence takes as the ECO's reference. The routed cells are the chip's.

Not run here: the scan shift and reset checks on the ECO netlist, which
``make eco-gate`` now adds to the ECO's checks. Run on this ECO build,
they passed: 4 chains shifted, and 10 control outputs were known after
reset on the netlist and on the patched RTL, with bit_lock high in reset.
