Acquisition time over 768 starts
================================

The plan stated one pass of the search, 4,080 symbols, as the acquisition
time, while the first sweep (runs/acquisition-sweep.rst) had one start that
did not lock within its 4,600 symbols. We ran the model on 768 starts to
find the time that the design gives:

.. code-block:: sh

   python3 model/sweep.py --symbols 12500 --jobs 4 --json build/sweep/sweep.json \
     --seed  3   7   11  13  17  19  23  29  31  37  41  43  47  53  59  61  67  71  73  79  83  89  97  101 \
     --phase 5.0 2.0 0.5 3.5 1.2 4.4 2.7 5.9 0.9 3.1 4.8 1.8 0.2 2.4 4.1 5.5 1.5 3.8 0.7 2.9 4.6 6.1 1.0 3.3

Each pair of noise seed and carrier phase gives 16 timing offsets from -1/2
to +7/16 symbol at both first indices, through the bench's channel with the
reset settings. ``--seed`` and ``--phase`` now take lists, and ``--json``
writes every start with the mean growth of each window and the search step
it ran in. A stream of 12,500 symbols holds three passes and the bytes after
a lock in the last of them, so a slow start is measured and not cut off. We
ran the command in two halves of 12 pairs, which took 14.7 and 16.0 minutes
with 4 processes on the shared machine.

Results
-------

Every start locked within the first pass. The slowest locked at symbol
4,083, in the second window of the eighth step, which is the last window of
the pass (7 flips). The first record read its 4,083 as the first window of
a second pass. Windows end at symbols 255 k + 3 whatever the flips, so 4,083
is window 16, the last of the first pass, and that start met the pass too.

=========================================  ============
``model/sweep.py``, 768 starts             Result
=========================================  ============
locked within the first pass               768
needed a second or third pass              0
locked without a wrong symbol after lock   756
slowest lock (symbols)                     4,083
next slowest                               3,828 (47)
lock held from its first rise to the end   767
=========================================  ============

The table gives the slowest lock over the 24 seeds at each offset and, in
parentheses, the search steps at which the starts locked with their counts.
Steps 0 to 3 restart from the spike and 4 to 7 from the interpolator.

========  ==================  ==================
Offset    Even                Odd
========  ==================  ==================
-0.5000   1,278 (2:24)        2,043 (3:24)
-0.4375   3,063 (2:23, 5:1)   2,043 (3:24)
-0.3750   2,808 (2:21, 5:3)   2,553 (3:21, 4:3)
-0.3125   3,063 (2:8, 5:16)   2,553 (3:9, 4:15)
-0.2500   2,808 (0:2, 5:22)   2,553 (1:3, 4:21)
-0.1875   3,063 (0:14, 5:10)  2,298 (1:19, 4:5)
-0.1250   513 (0:24)          1,023 (1:24)
-0.0625   513 (0:24)          1,023 (1:24)
+0.0000   513 (0:24)          1,023 (1:24)
+0.0625   513 (0:24)          1,023 (1:24)
+0.1250   3,573 (0:23, 6:1)   3,828 (1:20, 7:4)
+0.1875   3,573 (0:7, 6:17)   4,083 (1:8, 7:16)
+0.2500   3,573 (0:1, 6:23)   3,828 (2:1, 7:23)
+0.3125   3,318 (3:15, 6:9)   3,828 (2:19, 7:5)
+0.3750   2,043 (3:24)        1,533 (2:24)
+0.4375   2,043 (3:24)        1,533 (2:24)
========  ==================  ==================

=======  ======  =======  ======  =======  ======  =======  ======
Lock at  Starts  Lock at  Starts  Lock at  Starts  Lock at  Starts
=======  ======  =======  ======  =======  ======  =======  ======
258      81      1,278    86      2,298    39      3,318    47
513      62      1,533    58      2,553    5       3,573    3
768      88      1,788    87      2,808    49      3,828    47
1,023    58      2,043    54      3,063    3       4,083    1
=======  ======  =======  ======  =======  ======  =======  ======

Cause
-----

Offsets from +1/8 to +5/16 symbol fit the interpolator steps 6 (even) and 7
(odd), which come last in the flip order, so those starts lock after 3,318
to 4,083 symbols when the spike of steps 0 to 3 does not carry them. The
slowest start (+3/16, odd, seed 37, phase 3.1) missed the first window of
step 7 by 15 (mean growth 1,835 against LOCK_THRESH 1,850) and locked in
the second with 1,885.

The first window of a step holds most of the equalizer's pull-in from the
restart taps. Over 40 starts at five of the hardest offsets, the mean growth
per block of 51 symbols stayed near 1,830 for the first 200 symbols after
the restart and climbed to 1,956 by the end of the second window::

  1854 1827 1822 1830 1851 | 1886 1918 1936 1948 1956

So the first window of the step that fit failed at 32% of all starts, and
at 21 of the 24 starts at -1/8 even. The second window then decides alone.
It cleared LOCK_THRESH by 0.3 to 149 (median 109), and by less than 50 at
74 starts. At the offsets between two start positions its standard
deviation over the seeds is 30 to 44. A pass is lost when noise pulls that
window below the threshold too. In the first sweep this happened at +3/8
even with seed 7, where step 3 gave 1,721 and 1,823, while the 24 seeds
here average 1,823 and 1,937 there. Continued past 4,600 symbols (the first
9,200 samples of that stream followed by those of a longer one), the start
locked in step 3 of the second pass at symbol 6,123, without a wrong
symbol.

A lower threshold is no way out. Windows of steps that did not fit reached
1,849, and one at -3/8 odd (seed 11) reached 1,866, locked for a single
window and lost the lock again, the only start whose lock did not hold. The
noise also depends on the length of the stream drawn, so the seed 7 start
locks at 2,043 in a stream of 9,000 symbols, and a miss is a property of
one noise draw and not of an offset.

Stated time
-----------

The plan now states the acquisition time as the slowest start of this sweep
at the pins: 4,086 symbol periods from the first sample pair to the last
rise of bit_lock. This is the model's 4,083 slots, the three pairs that the
sample flips drop and the slot under way when the lock rises. It also states
that none of the 768 starts needed a second pass, that one of the 64 in the
first sweep did and then locked one pass later, and that bytes are correct
from one window after lock (12 starts had 2 to 14 wrong symbols in that
window, the last 224 symbols after lock). Over both sweeps 1 of 832 starts
needed a second pass, and its lock at symbol 6,123 is the worst case seen.
The bench does not run that start, whose stream the generator cannot draw
in one piece.

We found no change of the search that makes every start lock within one
pass, since a miss is a noise event on the one settled window of the fitting
step. A third window per step would give that step a second settled window,
but it lengthens the pass to 6,120 symbols and was not swept again.

Bench
-----

The new case acquire_worst is the slowest start, cut to 4,600 symbols from
the sweep's stream so that its noise is the sweep's. The generator fails
unless it locks at symbol 4,083. The run acquire_odd now continues with it
after a datapath reset. It fails when the last rise of bit_lock comes later
than 4,086 symbol periods into the stream, and it compares the bytes from one
window after the lock and the final taps. With the stated time given one
window shorter, and one symbol shorter, the check fails::

  bit_lock rose for the last time after 4086 symbols of the stream, stated 3831
  BENCH FAIL: acquire_odd: bit_lock rose after 4086 symbols, later than the stated 3831 at 4718091.8 ns
  bit_lock rose for the last time after 4086 symbols of the stream, stated 4085
  BENCH FAIL: acquire_odd: bit_lock rose after 4086 symbols, later than the stated 4085 at 4718091.8 ns

As committed it passes::

  2972702.8 ns: acquisition time
  bit_lock rose for the last time after 4086 symbols of the stream, stated 4086
  bytes 1086 to 1135 checked (50), lock at byte 1005, symbol offset -3
  BENCH PASS

``make lanes`` runs acquire_odd at one lane (76 cycles a symbol), two
lanes (76) and three (40 and 26), and so now runs the new case too. All four
passed, with bit_lock up after 4,085 symbols at 76 cycles and 4,086 at the
others.

``signoff run signoff/sirsalis.toml --only design,bench`` passed all 12 runs
before and after. The simulated core cycles of all runs grew by 6.0%, from
3,506,363 to 3,717,942, all in acquire_odd. The wall-clock figure
rtl_simulation_s follows the load of the shared machine, whose load average
was about 4 for both runs before and 13 to 21 for the runs after. At the
load of the 29.3 s run the new case adds about 1.8 s.

==============================  ===========  ===========
Bench                           Before       After
==============================  ===========  ===========
acquire_odd core cycles         341,866      553,445
all runs, core cycles           3,506,363    3,717,942
rtl_simulation_s, 1 job         29.3 s       42.5 s, 32.8 s
rtl_simulation_s, 3 jobs        37.9 s       38.2 s
==============================  ===========  ===========

Open points
-----------

- A pass can still be lost to noise. The rate is below 1 in 768 in this
  sweep and was 1 in 64 in the first, so it is known only roughly.
- One after run with one job printed that the runs took 42 s in all, above
  the bench's 40 s. The bench figure needs a quieter machine to be compared
  with the earlier records.
- The stated 4,086 is the measured rise of the slowest start, without
  margin. Every start that locks in the last window of the first pass locks
  in slot 4,083 after the same three dropped pairs, so only the pairs
  waiting in the FIFO at the rise can move the figure at the pins. The runs
  at 76 cycles a symbol gave 4,085.
