Mutants after the bench was strengthened
========================================

After the bench gained the end-of-stream read-back of NCO_FREQ and the taps,
scan pins that toggle in every run, the self-test length and pair
signatures, survivor-memory addressing and the ``flip`` run, the mutants
check at commit 357da54 (with the scan entry of signoff/sirsalis.toml)
gave::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 75 %, 15 of 20 caught, passes the bar of 70

================  ==========  ==========
Draw              mutants-1   mutants-2
================  ==========  ==========
all modules       19 of 30    25 of 30
control logic     13 of 20    15 of 20
================  ==========  ==========

The five survivors over all modules, and why no pin-level test reaches them
yet:

* ``mbist_check.sv:56``, the clear of a checker's fail flag stuck at 0. It
  matters only after a failing self-test, and fault-free memories never fail
  in simulation.
* ``eq_update.sv:123``, bit 0 of the tap saturation constant. It changes one
  of the extra fraction bits, which the window never shows, and only on a
  saturated tap.
* ``derotator.sv:187``, bit 9 of the rounding constant: a bias of 1/64 LSB
  on the derotated samples, which changes no decision, tap or NCO word of
  the cases.
* ``clock_gate.sv:9`` and ``clock_mux.sv:12``: the test enable of a clock
  gate and the test clock input of the sample clock mux, which act only in
  scan mode. The RTL has no chains, so the bench cannot observe scan mode
  at the pins.

The check stays in signoff/pending. Lines are covered at 98.6% and branches
at 96.6%.
