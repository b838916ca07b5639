Release 1.0 runs
================

The release runs were made twice, first from a clean checkout of commit
6dca1f0 on a new machine, with build/ empty, and then from one of the
release commit 20bd980, which the last section gives. ``make signoff`` rebuilt the chip from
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
with no marker. The general set was ended by the memory limit again, after
1 hour 51 minutes, while the release commit's runs shared the machine.
LU.c ran for over four hours on one core without a result and was left
running at the end of the session. Both stay unchecked on this GDS.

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

The scan shift and reset checks did not yet run on the ECO netlist in
this checkout. ``make eco-gate`` now adds them to the ECO's checks. Run on
this ECO build, they passed: 4 chains shifted, and 10 control outputs were
known after reset on the netlist and on the patched RTL, with bit_lock high
in reset.

The release commit
------------------

Commit 20bd980 adds ``make eco-gate`` and these documents to 6dca1f0. A
clean checkout of it ran the same sequence, beside the bench work of
runs/bench-2.rst and a CI run on a loaded machine. ``make signoff``
exited 0 after 1 hour 41 minutes::

   SIGNOFF PASS sirsalis: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sirsalis_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s              (both)
   xor: 21 layers through Contact identical in 112 s: PASS
   xor: 4 of 21 layers through Contact differ: FAIL             (one inverter moved, must fail)
   scan_shift: 4 chains passed, 0 failed                        (chip and ECO netlists)
   reset_x: 10 control outputs passed, 0 failed                 (both netlists, both RTLs)
   reset_x: at release bit_clk=0 bit_valid=0 bit_lock=1 ...     (ECO)

The utilization, spare and decap lines of both layouts equal those above.
The release runs followed::

   signoff run signoff/sirsalis.toml --release -j 6                 (67 minutes)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 3998 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sirsalis: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/sirsalis_eco.toml --release -j 6             (51 minutes)
   PASS  frozen       11 of 11 items passed, 482 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sirsalis_eco: 31 passed; not applicable: rebuilt, levels, faults

The hand-off views (``make views``) were built for both builds from the
build of the 6dca1f0 checkout in 90 seconds. Each timing model carries its
own corner's delays: core_clk to bit_lock is 4.94 ns in the slow model, 3.01 ns in the
typical and 2.06 ns in the fast one, at the smallest load.
