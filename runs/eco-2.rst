Lock-polarity ECO on the signed-off database
============================================

The ECO ran on the routed database of signoff-3 (commit 2ccb1c0), in the
same clean clone, through ``make eco-signoff``: the patched copy of the
sources, the ECO stage, its GDS with the same seal ring and fill steps,
the ECO's sign-off, the XOR and the layout checks. From the stage's log::

   lock register u_core.u_out_stage.bit_lock$_DFFE_PN0P_, pad input net net4638
   spare spare_105_0_inv_1 of group 105, 13.4 um from the register, input on spare_105_low
   ECO              func_slow   setup    0.831 ns tns     0.000 ns  hold    0.336 ns tns     0.000 ns
   ECO              func_fast   setup    2.941 ns tns     0.000 ns  hold    0.144 ns tns     0.000 ns
   bit_lock func slow max slack 2.705 ns, arrival 33.674 ns
   bit_lock scan fast min slack 2.546 ns, arrival 2.596 ns

The XOR of every layer through Contact found the ECO GDS equal to the
signed-off GDS, and the same script failed on a copy with one inverter
moved by a site::

   xor: Activ.drawing 1/0               4469382    4469382 shapes, 0 differ (20 s)
   xor: Cont.drawing 6/0               19619293   19619293 shapes, 0 differ (37 s)
   xor: 21 layers through Contact identical in 106 s: PASS
   moved sg13g2_inv_1 at m90 1915200,888300
   xor: 4 of 21 layers through Contact differ: FAIL

The layout checks on the ECO's DEF::

   utilization 52.2% ...: PASS
   spares 1.67% ... 106 complete groups of 106, worst distance 168 um ..., 0 of 77991 cells beyond 200 um: PASS
   decap 5.46% ...: PASS

The spare group keeps its five cells in place. The inverter that the ECO
uses still counts as a spare cell, so the spare share does not change.

The first sign-off run of the ECO was started with ``--release --record``
together and stopped at once, since a release compares with the record
(``write it in a run of its own``). The second, with ``--record`` beside
signoff-3's release run and the extra DRC rules, was stopped by the
machine's memory limit after 20 checks had passed: design, size,
structure, equiv, bench (the patched bench, all twelve runs), crossings,
frozen (11 of 11: ports, placement, base layers, clock tree, pins, pin
order, outline and the top metals unchanged), antenna, placement,
parasitics, electrical, slack (60 of 60), corners, coverage, grid, power,
exceptions, constrained, clocks and sdc. It had not yet given drc, lvs,
ir, routing, rtl, gatesim, mutants, goals and record. A third run,
started at once with ``--record``, passed every check in 51 minutes::

   PASS  frozen       11 of 11 items passed, 560 s
   PASS  drc          3 of 3 items passed, 2484 s
   PASS  gatesim      24 of 24 items passed, 2638 s
   PASS  mutants      2 of 2 items passed, 2873 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS sirsalis_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv under sirsalis_eco. The ECO's
release run (``--release``) has not been run yet.

================================  ==============  ==============
Figure                            signoff-3       ECO
================================  ==============  ==============
Setup, hold in the stage (slow,   +0.831,         +0.831,
fast)                             +0.144 ns       +0.144 ns
bit_lock setup slack, func slow   \-              +2.705 ns
Cells added, removed, moved       \-              0, 0, 0
Layers through Contact            \-              21 of 21 equal
Spares, decap, utilization        1.67%, 5.46%,   1.67%, 5.46%,
                                  52.2%           52.2%
================================  ==============  ==============

Not run on the ECO: the scan shift and reset checks of the netlist.
