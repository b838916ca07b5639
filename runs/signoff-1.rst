First whole sign-off run
========================

``make signoff`` ran from a clean clone of commit 4771bc2: synthesis, every
layout stage and the GDS with the kit's metal fill (route-2), then
``signoff run signoff/sirsalis.toml`` with every check and mode, then the
project's own checks. The clone stood outside the project's usual place, so
the lock check had nothing to compare; it passes in the working checkout.
Every check but drc ended within 28 minutes. Two of the kit's extra DRC
rule sets were still running on one core each after three hours and were
stopped, so drc ended in an error::

   SIGNOFF FAIL sirsalis (not signed off): 25 passed; failed: drc, record; open: mutants, electrical; not applicable: lock, frozen, rebuilt, levels, faults
   figures: bench_latency_symbols=64.26 bench_latency_spread_cycles=1 bench_symbol_cycles=40 synth_cells=65101
            die_area_um2=8.4714e+06 core_area_um2=4.0993e+06 cell_area_um2=1.2885e+06 power_mw=58.727
            setup_slack_ns=0.73232 hold_slack_ns=0.13687

===================  ==========================================================
Check                Result
===================  ==========================================================
design, bench        pass, 10 runs
coverage             pass, lines 98.6%, branches 96.7%
mutants              open, 25 of 30 (bar 26), control 15 of 20
gatesim              pass, every run on both netlists from three random starts and all ones
equiv, rtl           pass (rtl: 567 of 31,544 points rest on random runs)
size, structure      pass, 61,686 cells without buffers and ties
crossings            pass, 15 of 15
placement            pass, utilisation 52.2%
macros, grid         pass
routing, antenna     pass, no router marker, no signal above Metal5
slack, corners       pass, setup +0.732 ns, hold +0.137 ns
clocks               pass, latency 1.66 ns, skew 0.75 ns, clock slew 54 ps
electrical           open, spi_miso's pad at 10.25 pF
sdc, constrained,    pass
exceptions
power                pass, 58.7 mW on the workload run (typical corner)
ir                   pass, VDD 1.12%, VSS 0.45% (limit 1.6%)
lvs                  pass, 29 of 29
drc                  error: extra rules stopped after three hours
record               fail: runs/signoff.csv had no row yet
goals                pass, 40 cycles a symbol, 64.26 symbols, spread 1 cycle
===================  ==========================================================

The own checks of ``make signoff`` all passed: the scan shift through four
chains of 2,448 and 2,449 flops, the reset from X on the netlist and the
RTL, utilization 52.2%, spares 1.67% with the farthest cell 159 um from a
group, and decap 5.47%.

Causes of the misses:

* drc: the main rules had finished. The back-end rules found only the 898
  Pad.fR markers between the kit's bond pad and I/O cell, which sign-off
  notes and does not count. The density rules found 52 markers (Activ and
  GatPoly below their minimum, Metal1 to Metal5 in windows over the logic
  band), since the kit's fill script ran without its Activ step and its
  metal fill leaves the logic band at 12 to 15%. The own tiled fill of
  commit 631e288 answers these. The extra rules are left out from commit
  0a8db4c on, as a release leaves them out above 10,000 cells.
* record: no figures were recorded yet; the next run records them.
* mutants: answered by the tests of commit 8190baa (runs/mutants-3.rst).
* electrical: no tri-state pad of the kit is characterised beyond 10 pF,
  and the load is the 10 pF board plus the pad's own 0.25 pF. It stays in
  signoff/pending.

Not run here: the kit's deck outside sign-off, which had found 13,004
TopVia2 markers over the supply pads; sign-off reads no cut inside a pad
and did not report them. Commit 542e005 removes them.
