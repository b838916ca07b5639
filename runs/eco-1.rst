Lock-polarity ECO on the pre-closure database
=============================================

This development run of the ECO was made on the routed database of
signoff-2 (commit 0a8db4c), before the closure. It therefore shows that
the stage, the XOR and the ECO sign-off work, and it is not the ECO of the
final layout. The scripts ran in a clean copy of commit 6d7fc88 with the
ECO files added, because the working checkout held unfinished RTL changes.
Every tool was held to four cores.

What was changed:

* The patch in ``eco/`` drives the bit_lock pad with the inverted lock in
  the pad ring, and the bench now expects bit_lock high in reset and while
  unlocked, low while locked. The interface specification of the copy
  states the new polarity.
* The ECO stage traced the pad's input net back through two inverters to
  the register ``u_core.u_out_stage.bit_lock$_DFFE_PN0P_`` and took the
  nearest free inverter, which belongs to the group placed beside it. The
  inverter was moved from its tie net to the pad's input net, and the pad
  got a new net from its output. Only those three nets lost their wires,
  and the router rebuilt them without violations.

From the ECO stage's log::

   lock register u_core.u_out_stage.bit_lock$_DFFE_PN0P_, pad input net net4583
   spare spare_105_0_inv_1 of group 105, 11.0 um from the register, input on spare_105_low
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   ECO              func_slow   setup    0.806 ns tns     0.000 ns  hold    0.335 ns tns     0.000 ns
   ECO              func_fast   setup    2.761 ns tns     0.000 ns  hold    0.141 ns tns     0.000 ns

The stage took 17 s, the GDS steps 4 minutes and the XOR 3 minutes.

=============================  ====================  ====================
Figure                         signed-off database   after the ECO
=============================  ====================  ====================
bit_lock, func, slow, setup    +3.214 ns             +3.179 ns
bit_lock, func, fast, hold     +16.363 ns            +16.380 ns
bit_lock, scan, fast, hold     +2.572 ns             +2.589 ns
Setup, hold (sign-off)         +0.713, +0.137 ns     +0.713, +0.137 ns
Cells added, moved, removed    \-                    0, 0, 0
Nets rerouted                  \-                    3
Layers through Contact         \-                    21 of 21 identical
Spares, decap, utilization     1.67%, 5.47%, 52.2%   1.67%, 5.47%, 52.2%
=============================  ====================  ====================

The patched bench failed all 11 runs on the unpatched RTL, each with
``BENCH FAIL: bit port: pins not at their reset levels during reset at
9.7 ns``, and passed on the patched RTL and on both netlists. The XOR
compared 21 layers, from Activ (4,468,534 shapes) and Cont (19,628,398) to
the seal ring, and found no difference. The same script on a copy with one
inverter moved by a site failed as it must::

   xor: Activ.drawing 1/0 differs, 4 shapes within (1731.200, 1104.345) to (1732.490, 1106.950) um
   xor: 4 of 21 layers through Contact differ: FAIL

The ECO sign-off took 71 minutes and ended with 29 checks passed, frozen
among them with no change to ports, placement, base layers, clock tree,
pins, outline or the top metals. Two checks did not pass:

* sdc failed on the 60 ns bound from spi_cs_n to spi_miso in the
  constraints of commit 6d7fc88. Commit 0772c51 has since replaced it by a
  5 ns bound, so this failure does not belong to the ECO.
* record found no row for the ECO configuration in runs/signoff.csv. The
  rows are written by the first whole run with ``--record``.

The project's scan shift and reset checks were not run on the ECO netlist.
