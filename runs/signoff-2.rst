Second whole sign-off run
=========================

``make signoff`` ran from a clean clone of commit 0a8db4c, which adds to
signoff-1 the pad links without TopVia2 over the pads, the own tiled fill,
the limit cases and scan-mode section of the bench, and leaves the kit's
extra DRC rules out. It took 34 minutes. As in signoff-1 the clone stood
outside the project's usual place, so lock had nothing to compare; it
passes in the working checkout (``--only lock``). A run of the same clone
with ``--only`` and ``--record``, beside it, wrote runs/signoff.csv::

   SIGNOFF OPEN sirsalis (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults
   figures: bench_latency_symbols=64.26 bench_latency_spread_cycles=1 bench_symbol_cycles=40 synth_cells=65101
            die_area_um2=8.4714e+06 core_area_um2=4.0993e+06 cell_area_um2=1.2884e+06 wire_length_um=4.2492e+06
            power_mw=58.719 setup_slack_ns=0.71347 hold_slack_ns=0.13761

=====================  ====================  ====================
Check                  signoff-1 (4771bc2)   signoff-2 (0a8db4c)
=====================  ====================  ====================
bench                  pass, 10 runs         pass, 11 runs
coverage               98.6%, 96.7%          99.0%, 97.4%
mutants                open, 25 and 15       pass, 28 and 16
gatesim                pass                  pass
slack (setup, hold)    +0.732, +0.137 ns     +0.713, +0.137 ns
power                  58.7 mW               58.7 mW
ir (VDD, VSS)          1.12%, 0.45%          1.15%, 0.45%
electrical             open                  open
drc                    error                 pass
lvs                    pass                  pass
record                 fail                  pass
every other check      pass                  pass
=====================  ====================  ====================

From the density table of the DRC::

   Activ      Density % = 39.51%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 22.57%  [Min = 15.00%]
   Metal2     Density % = 43.17%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 52.51%  [Min = 35.00%,  Max = 60.00%]

The main rules and density found no marker; the 898 Pad.fR markers between
the kit's bond pad and I/O cell are noted and not counted. The own checks
of ``make signoff`` passed as in signoff-1: four chains shifted, no control
output unknown after reset on the netlist and the RTL, utilization 52.2%,
spares 1.67% with the farthest cell 159 um from a group, decap 5.47%.

The one open item is spi_miso's pad at 10.25 pF against the 10 pF tables
of the kit's tri-state pads, in every mode and corner; it stands in
signoff/pending. Not run: the kit's extra DRC rules, which a release also
leaves out above 10,000 cells.
