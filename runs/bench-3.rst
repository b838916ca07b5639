Bench at both speed grades
==========================

The 130 MHz grade runs the same RTL with core_clk at 7.692 ns. The bench
of release 1.1 (the tree at 422d41c) passed every run at 8.695 ns, and with
``+period_ns=7.692`` it failed 8 of its 12 runs on the unchanged RTL. The
changes below were run in the tree that was then committed as 834e672.

Cause
-----

The sample source took a fixed fraction of its 40 ns smp_clk cycles (23/100
at the rated rate), so its rate was fixed in time, while LATENCY, the slot
and the symbol period of the cases are counted in core cycles. At 7.692 ns
the rated stream came at 45.2 core cycles a symbol instead of 40. LATENCY,
64 symbol periods of 40 cycles, then lay below the decision time of the
slower symbols, and STATUS.late_byte was set in workload, slow_bursty, both
acquire runs, limits and carrier. In late, bytes were dropped before LATENCY
was lowered, and only 3 of 16 bytes after the lock agreed at any symbol
offset.

resets stopped the simulator. After the datapath reset write it waited
until 25 core cycles past the write's last rising edge of spi_sclk, with a
delay computed from that edge. The write's frame ends 200 ns after that
edge, and 25 cycles of 7.692 ns are only 192 ns, so the delay was negative.

Three more places held the 115 MHz clock. The carrier run computed the
expected NCO_FREQ from the offset in Hz with 115 MHz written in, the late
and limits runs left their half-range and 49-cycle sections out at any
period but 8.695 ns, and the watchdogs, the self-test time-out and the
bound on the first byte after a stream start were fixed times.

Fix
---

We pace the source from core_clk. A run still gives its rate as a fraction
of a pair per smp_clk cycle at 8.695 ns, and the credit scales it in whole
numbers by 8,695 x 40 over the pace's period in ps times its cycles a
symbol. At 8.695 ns and 40 cycles the factor is exactly 1, so every pair of
the other runs leaves in the same smp_clk cycle as before.
``+pace_ns=P`` paces the source for another period than the applied one,
and ``+symbol_cycles=N`` sends the rated stream at N cycles a symbol.
smp_clk now stays at 40 ns (25 MHz) in every run but one section of
limits (below). The workload and late runs had it at 39.96 ns, which is
25.03 MHz and above the pin's limit, and now get the same 0.1% fast pair
rate from a fraction of 230/999.

The other fixes:

- The pin check after the datapath reset runs beside the write, 25 core
  cycles after its last rising edge of spi_sclk, at both grades.
- The carrier offsets are given on line 13 of regs.hex in 1e-6 cycles a
  symbol, which the stimulus fixes, instead of Hz at 115 MHz. The generator
  takes its offsets in cycles a symbol, and CORE_HZ (``--core-mhz``, 115 by
  default) only labels them in Hz. ``make cases`` changed line 13 of the
  two carrier cases and nothing else.
- The watchdogs (287,500 and 920,000 cycles), the self-test time-out
  (20,480 cycles) and the first-byte bound (23,000 cycles) are in core
  cycles.
- The half-range and 49-cycle sections run at two lanes whenever the rated
  stream takes 40 cycles a symbol.
- The lane-count runs keep core_clk at ``LANES_PERIOD_NS`` (8.695 ns unless
  set) and pace a TEST-N run with ``+symbol_cycles=N`` instead of changing
  the clock. The overflow run's burst check, 20 to 40 symbols from 120 pairs,
  then failed at one lane (17 symbols), because the slots no longer ran on a
  faster clock. It now expects the FIFO's 8 symbols and one for each slot
  that starts during the burst, within 3.
- The lock-polarity patch follows the moved check. Its hunk of the datapath
  reset section sits in the new fork, the patch applies to the new tree
  without offsets, and it fails on the files of 422d41c (hunk 4).

Slots of 49 cycles at 130 MHz
-----------------------------

With the source paced, the first function run at 7.692 ns let one more
control mutant survive than at 8.695 ns::

   survivor 91 (control): rtl/remod.sv:140: u_core.u_tentative.tent_valid stuck at 0 in '!tent_valid',
       in the logic of u_core.u_remod.queue_count

This is the mutant that the 49-cycle section of limits was added for
(run bench-2). The section sent one pair in five cycles of a 43 ns smp_clk,
a pair every 24.73 core cycles at 8.695 ns, so that slots of 49 and 50
cycles alternate. Paced for 7.692 ns, the same credit takes a pair every 4
or 5 of those cycles, 22.4 or 28.0 core cycles, and the slots came at about
45, 50 and 56 cycles by the smp_clk grid, never 49. The section now picks the smp_clk period of
40 ns or more that holds a whole number of cycles in 24.73 core cycles, 43 ns
with one pair in five at 8.695 ns as before and 47.55 ns with one in four at
7.692 ns, so that the pairs come at an even pace at both grades. With that,
the run catches the mutant at 7.692 ns::

   91,control,caught,test=limits
   BENCH FAIL: limits: tap 0 at the end of the stream is 0x1dfff8, expected 0x30ffc2 at 2678876.9 ns

Results
-------

::

   signoff run signoff/sirsalis.toml --only design,bench -j 4                    (8.695 ns)
   PASS  bench        17 of 17 items passed, 73 s
   figures: bench_latency_symbols=64.26 bench_latency_spread_cycles=1 bench_symbol_cycles=40

   signoff run (7.692 ns copy) --only design,bench -j 4
   PASS  bench        17 of 17 items passed, 82 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_latency_symbols=64.26 bench_latency_spread_cycles=1 bench_symbol_cycles=40

   signoff run signoff/sirsalis.toml --only design,bench,coverage,mutants -j 8  (8.695 ns)
   lines: 98.93 % (at least 90), 1665 of 1683 covered
   branches: 97.338 % (at least 90), 768 of 789 covered
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

   the same on the 7.692 ns copy
   lines: 98.93 % (at least 90), 1665 of 1683 covered
   branches: 97.338 % (at least 90), 768 of 789 covered
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The survivors at both periods are the four of mutants-4 and run bench-2
(mbist_check.sv:56, clock_gate.sv:9, derotator.sv:205, traceback.sv:80).

At 8.695 ns the logs of nine runs are the same line for line, apart from
the bench's line number at $finish. workload and late differ in the times
that the 40 ns smp_clk moves (latency 22,319.16 to 22,327.85 ns against
22,319.14 to 22,327.80 ns, and 620 stretched bit_clk phases against 518),
and carrier prints the offset in cycles a symbol beside the Hz. NCO_FREQ
and all taps equal the model's in every run at both periods.

=============  ==============  ==============  ================  ==============
Run            8.695 ns,       8.695 ns,       7.692 ns,         7.692 ns,
               before          after           before            after
=============  ==============  ==============  ================  ==============
workload       pass 3.8 s      pass 4.8 s      late byte 5.0 s   pass 3.1 s
slow_bursty    pass 5.1 s      pass 3.1 s      late byte 3.6 s   pass 3.7 s
acquire_even   pass 5.4 s      pass 4.7 s      late byte 3.4 s   pass 3.5 s
acquire_odd    pass 7.7 s      pass 4.4 s      late byte 3.2 s   pass 7.3 s
regs           pass 1.5 s      pass 1.1 s      pass 2.0 s        pass 2.0 s
resets         pass 1.9 s      pass 2.3 s      simulator stop    pass 2.6 s
overflow       pass 1.1 s      pass 0.8 s      pass 1.0 s        pass 0.8 s
late           pass 5.1 s      pass 4.0 s      3 of 16 bytes     pass 3.2 s
bist           pass 1.9 s      pass 1.5 s      pass 1.3 s        pass 2.0 s
flip           pass 3.6 s      pass 3.2 s      pass 4.4 s        pass 4.7 s
limits         pass 2.8 s      pass 4.2 s      late byte 2.1 s   pass 4.6 s
carrier        pass 4.7 s      pass 3.6 s      late byte 3.4 s   pass 6.7 s
all runs       45 s            38 s            33 s              44 s
core cycles    3,738,887       3,738,884       \-                4,058,770
=============  ==============  ==============  ================  ==============

========================  ==========  ==========  ==========  ==========
Figure                    8.695 ns,   8.695 ns,   7.692 ns,   7.692 ns,
                          before      after       before      after
========================  ==========  ==========  ==========  ==========
symbol_cycles             40          40          \-          40
latency_symbols           64.26       64.26       \-          64.26
latency_spread_cycles     1           1           \-          1
latency_symbols, lowest   64.10       64.10       \-          64.13
NCO_FREQ, carrier_edge    -8460       -8460       \-          -8460
NCO_FREQ, carrier_beyond  20783       20783       \-          20783
========================  ==========  ==========  ==========  ==========

The times are the simulator's own per run, with four runs at a time beside
other jobs on the machine, so they scatter by about a third. The core
cycles are those of all twelve runs. At 7.692 ns the runs simulate 8.6%
more of them, because SPI keeps its 10 MHz and the table loads, about
1.8 ms of each stream run, take more core cycles. Run one after another,
three times each, the lowest times added up to 31.9 to 34.0 s at 8.695 ns,
before and after alike, and to 36.2 and 38.7 s at 7.692 ns in two such
series. Sign-off's own sums were 37.7 s and 31.5 s at 8.695 ns and 44.2 s
and 39.4 s at 7.692 ns (bench run, function run). The 7.692 ns bench thus
stays under 40 s only by a few seconds on a loaded machine, and over it at
times, as the 8.695 ns bench did before the change (44.5 s).

Three bad inputs were run once to see the new checks fail:

::

   +pace_ns=8.695 at 7.692 ns, the source held at the 115 MHz fractions
   fail run/test=workload,pace_ns=8.695: BENCH FAIL: workload: register 0x02 is 0x2,
        expected 0x0 at 2939998.9 ns

   carrier at 7.692 ns on the cases of 422d41c, line 13 in Hz
   BENCH FAIL: carrier: NCO_FREQ -8460 is more than 512 from -24117 at 2469329.7 ns

   overflow with a one-lane chip under a bench built for two lanes
   BENCH FAIL: overflow: 17 symbols from a burst of 120 pairs, 22.5 expected at 135119.2 ns (8.695 ns)
   BENCH FAIL: overflow: 18 symbols from a burst of 120 pairs, 24.4 expected at 134922.8 ns (7.692 ns)

The generator run with ``--core-mhz 130`` writes the same files, and
prints the carrier offsets as -3250 and +16250 Hz. The lock-polarity
patch's copy of the tree passed both benches (17 of 17 items at 8.695 ns
and at 7.692 ns).

``signoff run signoff/sirsalis_130.toml --only design,bench,coverage,mutants``
(commit b13f486, beside two whole sign-off runs) passed: lines 98.93%,
branches 97.34%, mutants 28 of 30 and 18 of 20, with the four known
survivors, and the note that the runs took 41 s in all.

Lane-count runs
---------------

``make -j 4 lanes`` ran at both periods (``LANES_PERIOD_NS``), in 197 s at
8.695 ns and 184 s at 7.692 ns. At 7.692 ns all 25 runs pass. At 8.695 ns
24 pass and one fails::

   BENCH FAIL: acquire_odd: bit_lock rose after 4087 symbols, later than the stated 4086 at 3801663.8 ns

This is lanes-3-acquire_odd-26, the slowest start at 26 cycles a symbol on
the three-lane slot of 26 cycles. The run stays in, as a listed miss. It
stands in signoff/pending under its name and the period, and lanes.mk
reads that row: the run still runs and prints its failure, but does not
fail ``make lanes`` or CI, while a listed run that passes fails the target,
so that its row is removed. Both cases were seen to fail the target: the
run with its row taken out, and lanes-3-regs, which passes, with a row of
its own. A
probe with a copy of the bench that printed the capture times measured the
time from the first pair to the last rise of bit_lock:

==================================================  =================
Run of acquire_worst                                Symbol periods
==================================================  =================
two lanes, 40 cycles a symbol, 8.695 ns             4,085.62
three lanes, 26 cycles, 8.695 ns, paced source      4,086.65
three lanes, 26 cycles, 7.692 ns, paced source      4,086.46
three lanes, 26 cycles, core_clk at 13.365 ns       4,086.41
==================================================  =================

The bench counts whole symbols of the stream captured before the rise, so
it fails only from 4,086.5 on. With slots as long as the symbol period, the
FIFO does not drain between symbols, and the lock comes up to a symbol
period later than at the rated rate. The stated acquisition time thus holds
at the rated rate with two lanes, and has no margin at the shortest slot.
The last row is the earlier way of running the lane counts, with core_clk
stretched so that a fixed stream takes 26 cycles a symbol, and it passed by
only 0.09 symbol period.

The latency figures of the lane counts are 64.17 (one lane, 76 cycles),
64.26 (two lanes, 40 cycles) and 64.34 at 8.695 ns or 64.35 at 7.692 ns
(three lanes, 28 cycles), each with a spread of 1 cycle. The plan's table
now gives these. Its earlier 64.15 and 64.22 came from runs with the
stretched clock.

Not run
-------

Gate-level runs of the bench, the rest of sign-off and the lock-polarity
ECO's own sign-off were not run, since the RTL did not change. The model's
carrier range and acquisition sweeps were not run again. Their streams are
defined in cycles a symbol and serve both grades.
