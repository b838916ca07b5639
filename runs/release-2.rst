Release 1.1 runs
================

Release 1.1 is commit 29b0cf1. Between release 1.0 (commit 20bd980) and it,
no file of rtl/, constraints/, flow/ or scripts/ that the layout reads,
nor design.json or the synthesis script, changed (``git diff --stat
20bd980 29b0cf1``). The ECO patch was made exact and its bench hunk
changed, the bench and the model's stimulus gained checks, and the
equivalence proof and CI were rearranged.

From a clean checkout of 29b0cf1 on a machine with an empty build/,
``make signoff SIGNOFF_FLAGS="--release -j 6"`` rebuilt the chip from
synthesis to GDS (7 minutes), ran the chip's release sign-off (59
minutes) and the project's own checks, then built the ECO from the routed
database and ran its release sign-off, XOR, layout and gate-level checks.
Beside it ran the extra-rules DRC run of runs/extra-drc-2.rst and, for
parts of the time, two CI runs and equivalence trials. The chip::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 438 s
   PASS  lvs          29 of 29 items passed, 2863 s
   PASS  mutants      2 of 2 items passed, 3538 s
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sirsalis: 30 passed; not applicable: frozen, rebuilt, levels, faults
   trace: 4 chains, 9824 flops, 0 problems
   scan_shift: 4 chains passed, 0 failed
   reset_x: 10 control outputs passed, 0 failed                  (netlist)
   reset_x: 10 control outputs passed, 0 failed                  (RTL)
   utilization 52.2%, 1289318 um2 of cells and 850132 um2 of macros in 4099296 um2 of core (target 52% +/- 2): PASS
   spares 1.67% ... 106 complete groups of 106, worst distance 168 um ..., 0 of 77991 cells beyond 200 um: PASS
   decap 5.46%, 6239 cells of 70450 um2 against 1289318 um2 of standard cells (target 5% at least): PASS

The record check passed, so every recorded figure of release-1 came out
again, and with it the layout. The two control mutants that release-1
left and the bench checks of runs/bench-2.rst catch are now counted
(18 of 20).

The ECO's release sign-off took 48 minutes. Its frozen check found the
ECO's layout unchanged but for the three nets, and its XOR, layout and
gate-level checks passed, the XOR failing as it must on a GDS with one
moved cell::

   PASS  frozen       11 of 11 items passed, 345 s
   PASS  bench        17 of 17 items passed, 486 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sirsalis_eco: 31 passed; not applicable: rebuilt, levels, faults
   xor: 21 layers through Contact identical in 92 s: PASS
   xor: 4 of 21 layers through Contact differ: FAIL             (one inverter moved, must fail)
   scan_shift: 4 chains passed, 0 failed                         (ECO netlist)
   reset_x: 10 control outputs passed, 0 failed                  (ECO netlist and RTL)

The ECO's utilization, spare and decap checks gave the chip's three lines.
``make signoff`` exited 0 after 122 minutes.

=======================  ==================  ==================
Figure                   Chip                ECO
=======================  ==================  ==================
verdict, release         PASS, 30 checks     PASS, 31 checks
setup, hold (sign-off)   +0.743, +0.136 ns   +0.743, +0.136 ns
power, IR (VDD, VSS)     57.6 mW, 1.16%,     57.6 mW, 1.16%,
                         0.43%               0.43%
cells from synthesis     65,306              65,223
coverage                 98.9%, 97.3%        98.9%, 97.3%
mutants                  28/30, 18/20        28/30, 18/20
spares, decap, util.     1.67%, 5.46%,       1.67%, 5.46%,
                         52.2%               52.2%
=======================  ==================  ==================

As releases of over 10,000 cells, both runs left the kit's extra DRC
rules out; runs/extra-drc-2.rst gives them on the ECO's GDS.
