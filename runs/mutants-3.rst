Mutants after the limit cases and the scan-mode section
=======================================================

Three of the five survivors of mutants-2 were reached by new tests at the
pins (commit 8190baa). The run ``limits`` plays two generated cases after a
datapath reset each. In ``rounding`` every derotated sample lies just below
its rounding point, and every byte is checked against the model. In
``saturation`` the Q part of odd tap 9 is driven into its lower limit, and
NCO_FREQ and all 24 taps are read back at the end. The ``regs`` run now ends
with a section in scan mode with scan_en low, where 24 tagged sample pairs
and two SPI reads run on core_clk through the clock multiplexers.

Sign-off's mutants check, run with its own output folder on that commit::

   all: 93.333 %, 28 of 30 caught (bar 85 %)
   control: 80 %, 16 of 20 caught (bar 70 %)

================  ==========  ==========  ==========
Draw              mutants-1   mutants-2   mutants-3
================  ==========  ==========  ==========
all modules       19 of 30    25 of 30    28 of 30
control logic     13 of 20    15 of 20    16 of 20
================  ==========  ==========  ==========

runs/mutants-2.rst said that the saturation constant's bit 0 changed only
an extra fraction bit. Once synthesis has merged the logic, that mutant
sends a negative saturation of the odd update unit to about 0 instead of
-2.0, which the tap read-back shows.

Survivors over all modules:

* ``mbist_check.sv:56``, the clear of a checker's fail flag. The memory
  models never fail a march read, and a macro under self-test ignores its
  functional port, the only way the pins reach it, so bist_fail cannot be
  raised from the pins.
* ``clock_gate.sv:9``, the test enable of a clock gate. It acts only with
  scan_en and test_mode both high, where the netlist shifts along the
  chains while the RTL loads its functional inputs, so no pin-level test
  passes on both.

In control logic remod.sv:140, derotator.sv:205, traceback.sv:80 and
out_stage.sv:169 still survive. The eleven bench runs take 18.9 s together.
