Third whole sign-off run, after the closure
===========================================

The RTL changes of the closure (acquisition search, NCO_FREQ read-out,
three-lane branch metrics, flip timing), the new limits (spi_miso at 5 pF,
die area goal), the MISO enable bound, the fixed row count and the fill
that drops narrow pieces went through the whole flow from synthesis to GDS
in a clean clone of commit 2ccb1c0, pinned to 8 cores for the flow
(every stage on 8 threads). The flow took about 10 minutes to GDS. The
sign-off command then ran with ``--record`` on 6 cores, beside the ECO's
run (eco-2), and took 52 minutes::

   SIGNOFF PASS sirsalis: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_latency_symbols=64.26 bench_latency_spread_cycles=1 bench_symbol_cycles=40 synth_cells=65306
            die_area_um2=8.4714e+06 core_area_um2=4.0993e+06 cell_area_um2=1.2893e+06 wire_length_um=4.329e+06
            power_mw=57.584 period_ns=8.695 setup_slack_ns=0.74255 hold_slack_ns=0.13595 timed_endpoints=82340
            exceptions=27 excepted_endpoints=8360 max_delays_ns=13.695 multicycles=9

The clone stood outside the project's usual place, so lock had nothing to
compare; it passes in the working checkout (``--only lock``). The
project's own checks ran after it in the same clone::

   trace: 4 chains, 9824 flops, 0 problems
   scan_shift: 4 chains passed, 0 failed
   reset_x: 10 control outputs passed, 0 failed                  (netlist)
   reset_x: 10 control outputs passed, 0 failed                  (RTL)
   utilization 52.2%, 1289318 um2 of cells and 850132 um2 of macros in 4099296 um2 of core (target 52% +/- 2): PASS
   spares 1.67% ... 106 complete groups of 106, worst distance 168 um ..., 0 of 77991 cells beyond 200 um: PASS
   decap 5.46%, 6239 cells of 70450 um2 against 1289318 um2 of standard cells (target 5% at least): PASS

With the record written, the same clone ran the release::

   signoff run signoff/sirsalis.toml --release -j 6      (58 minutes, beside the ECO's runs)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sirsalis: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

As a release of over 10,000 cells it left the kit's extra DRC rules out.

Earlier in the closure a run of commit 85352eb was stopped by the machine's
memory limit beside another sign-off, after it had shown two faults that
the next commits fixed: the bound from spi_cs_n to the spi_miso port
counted the port's 50 ns output delay and broke the limits' longest max
delay (``set_max_delay: 60 (at most 8.695)``), so the bound now ends at the
pad's enable pin at 5 ns; and the electrical row of signoff/pending had
nothing left under it at 5 pF (``remove the row``). The same flow also gave
a die 2,216 um tall, because the core height followed the synthesized area;
the row count is now fixed at 363. A first run of this commit with
``--release --record`` together stopped at once, since a release compares
with the record and the record must be written in a run of its own.

=====================  ====================  ====================
Check                  signoff-2 (0a8db4c)   signoff-3 (2ccb1c0)
=====================  ====================  ====================
verdict                OPEN                  PASS
bench                  11 runs               12 runs, 29.9 s
coverage               99.0%, 97.4%          98.9%, 97.2%
mutants                28/30, 16/20          28/30, 16/20
slack (setup, hold)    +0.713, +0.138 ns     +0.743, +0.136 ns
power                  58.7 mW               57.6 mW
ir (VDD, VSS)          1.15%, 0.45%          1.16%, 0.43%
electrical             open (spi_miso)       pass
die                    3,828 x 2,213 um      3,828 x 2,213 um (goal)
cells (synthesis)      65,101                65,306
utilization            52.2%                 52.2%
drc, lvs               pass, pass            pass, pass
=====================  ====================  ====================

Not run here: the kit's extra DRC rules (extra-drc-1 and extra-drc-2 run
them apart), and the scan shift and reset checks on the ECO netlist.
