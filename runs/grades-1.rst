Two speed grades in one tree: the 115 MHz build against release 1.1
===================================================================

The 130 MHz grade needs its own core period, sign-off configurations and
build tree, while the 115 MHz grade must keep rebuilding the database and
GDS of release 1.1, on which the lock-polarity ECO was signed off. Commit
d3b57ed (with e740542 for the synthesis script) moved the core period into
one file a grade, which every mode reads first, and derived the bit_clk
period, the crossing, rst_n and spi_cs_n bounds and the test ports'
budget from it. At 8.695 ns each of these has exactly its former value.
The 115 MHz grade builds in build/ as before, the 130 MHz grade in
build/grade_130/.

The risk is that a constraint read in another way gives synthesis or the
layout another netlist or placement. The first attempt showed one such
trap: the synthesis tool's read_sdc keeps no variable from one file to the
next, and a line it cannot run is only a warning, so the mode file would
have created no clock. The synthesis script now sources the grade's file,
and its log names the clock (bit_clk at 34.78 ns, as before).

Runs
----

* A clean clone of 1068ee9, ``make gds eco eco-gds`` on an empty build/
  (11 minutes), then ``make same-gds`` against the GDS of the chip and of
  the ECO as release 1.1's flow had built them, kept outside the tree::

     xor: 58 layers identical in 253 s: PASS     (chip)
     xor: 58 layers identical in 250 s: PASS     (ECO)

* A clean clone of 834e672, after the bench change, the same build (11
  minutes) and XOR, and then sign-off's whole run of both configurations,
  side by side, each with its record check against runs/signoff.csv::

     xor: 58 layers identical in 1342 s: PASS     (chip)
     xor: 58 layers identical in 750 s: PASS      (ECO)
     PASS  record       19 of 19 items passed, 0 s
     figures: bench_latency_symbols=64.26 bench_latency_spread_cycles=1 bench_symbol_cycles=40
       synth_cells=65306 ... setup_slack_ns=0.74255 hold_slack_ns=0.13595 timed_endpoints=82340
       exceptions=27 excepted_endpoints=8360 max_delays_ns=13.695 multicycles=9
     SIGNOFF PASS sirsalis: 30 passed; not applicable: frozen, rebuilt, levels, faults
     PASS  frozen       11 of 11 items passed, 471 s          (ECO)
     PASS  record       19 of 19 items passed, 0 s            (ECO)
     SIGNOFF PASS sirsalis_eco: 31 passed; not applicable: rebuilt, levels, faults

  The chip's run took 94 minutes, beside CI, the XOR runs and the ECO's
  run (LVS 4,764 s, DRC 4,394 s). The ECO's first run was stopped by the
  kernel's memory limit after 61 minutes, while both sign-off runs, CI and
  the extra DRC try of runs/extra-drc-4.rst shared the machine. It was
  started again beside the chip's run alone and took 44 minutes. Every
  recorded figure of both configurations came out again: setup +0.743 ns,
  hold +0.136 ns, 57.6 mW, 65,306 and 65,223 cells from synthesis.

* Sign-off's early run on each grade's placed design (``make early``,
  ``make early GRADE=130``, commit 1068ee9): lock, constrained, sdc and
  exceptions passed for both, and the 115 MHz grade kept its recorded
  exception figures (27 exceptions, 8,360 excepted endpoints, 9 multicycle
  paths)::

     figures: exceptions=27 excepted_endpoints=8360 max_delays_ns=13.695 multicycles=9
     figures: exceptions=27 excepted_endpoints=8416 max_delays_ns=12.692 multicycles=9

The XOR's every=1 mode compares the metals, vias and top metals too, with
every datatype; it is the ECO's XOR through Contact with the back-end
layers left in.

Not run
-------

The 115 MHz grade's own checks after sign-off (scan shift, reset from an
unknown state, layout checks and the ECO's XOR through Contact) were not
run again, since the GDS and netlists are those of release 1.1 by the XOR
above.
