First passing bench
===================

``signoff run signoff/sirsalis.toml --only lock,design,bench`` at commit
1da3351 passed all nine runs of the chip testbench on the RTL in 17 s of
simulation.

============================  ======  =====
Figure                        Value   Limit
============================  ======  =====
bench_symbol_cycles           40      40
bench_latency_symbols         64.26   80
bench_latency_spread_cycles   1       1
============================  ======  =====

symbol_cycles is rounded up from 39.96, the period of the workload's sample
source, which runs 0.1% fast. The latency runs from the smp_clk edge that
captures the last pair of a byte's last symbol to the bit_clk falling edge
that shows the byte, with LATENCY at 2,560 cycles as the bench case sets it.
At the reset value of 2,900 cycles the latency grows by 8.5 symbol periods
to about 72.8.

Not checked here: the bench on the synthesized and routed netlists, and
coverage.
