Bench checks after release 1.0
==============================

Four mutants in control logic survived every run up to release-1, and the
sign-off bench did not reach the branch in which a lock-detector flip waits
for its slot. Each survivor was worked through from the RTL to the pins.
Two get new bench checks, and two cannot be caught by a bench of the
stated length, for the reasons below. The waiting flip gets a section of
the flip run with a new case. The design did not change, and
eco/bit_lock.patch still applies to the bench (with an offset of 29
lines).

Remodulator queue (remod.sv:140)
--------------------------------

``tent_valid`` stuck at 0 in ``!tent_valid``, in the logic of
``queue_count``. The tentative decision arrives in cycle 49 of its branch
metric slot. With a slot of exactly 49 cycles, it arrives in the cycle in
which the remodulator takes the decision before it, and the mutant then
loses one entry of the queue, so that symbol's LMS error and phase error
never reach the update. The runs had slots of 38, 40 and 50 cycles or
more, never 49.

The ``limits`` run now repeats its saturation case with smp_clk at 43 ns
and one pair in five, so that slots alternate between 49 and 50 cycles,
and compares NCO_FREQ and all 24 taps at the end with the model's. With
the mutant written into the RTL, the run stops::

   BENCH FAIL: limits: tap 0 at the end of the stream is 0x6cff4a, expected 0x30ffc2 at 2724464.2 ns

Release at half the stamp range (out_stage.sv:169)
--------------------------------------------------

``to_go != 0`` stuck at 1, in the logic of ``overdue``. The interface
specification makes the late test wrap-safe: a byte is late only when
(now - due) mod 2^16 lies between 1 and 32,767. A byte that reaches the
head of the release queue exactly 2^15 cycles before its due cycle is
early and must be shown on time, and the mutant drops it as late.

The ``late`` run now ends with a section that sends one traceback block
(bytes 0 and 1), and while byte 0 waits writes a LATENCY that puts byte 1's
due cycle 2^15 cycles after its load. The bench derives the stamps' spacing
from the core_clk edges it counts between the FIFO's write-pointer steps,
and fails the section when a step falls within 10 ps of a core edge. Both
bytes must be the model's, STATUS must show neither overflow nor late, and
byte 1 must follow byte 0 by exactly 32,770 core cycles (measured
32,770.00). With the mutant::

   BENCH FAIL: late: 1 bytes shown for one traceback block with byte 1 due 2^15 cycles after its load at 3390158.3 ns

Derotator symbol number (derotator.sv:205)
------------------------------------------

``busy[1]`` inverted as the condition that loads ``z_symbol``. The mutant
loads the held symbol number one cycle earlier. z_symbol is read only
together with z_valid, by the branch metric unit's clock-gate enable and
its last-symbol test, and the two versions differ there only if y_valid is
high in the cycle after a derotation starts. The equalizer launches its
filter at a fixed cycle of each slot, so one output arrives per slot, at
least 38 cycles apart, and the derotator starts on it at the later of its
arrival and cycle 5 of the next slot. The next output can therefore never
arrive one cycle after a start. A probe outside the repository counted no
such cycle in the workload, slow_bursty, carrier, limits and flip runs.
The mutant changes no output and stays a survivor. The RTL's own assertion
in remod (line 394) fires on it in seven runs, but sign-off's mutant
simulation leaves assertions out.

Traceback flip memory (traceback.sv:80)
---------------------------------------

``dec_valid`` stuck at 1 in the logic of ``flip_seen``. After a datapath
reset with no index flip, the mutant sets flip_seen while flip_symbol still
holds 0. A traceback run starts only after 55 decisions, so the first
start sees a flip distance of 55 and the full span, as without a flip, and
every later start is at least 63 symbols on until the 16-bit symbol number
wraps. Only then do starts decide wrong bytes. Catching the mutant needs
65,544 symbols without a flip after a datapath reset, about 22 ms of chip
time and some 20 s of simulation, which the bench's 40 s for all runs
cannot hold beside the twelve runs. It stays a survivor.

Waiting flip (sequencer.sv:66)
------------------------------

At symbol periods above about 50 cycles the decision word reaches the
sequencer a slot before the flip may take effect, and the flip waits. The
flip run now ends with the case acquire_slow (``make cases``): the rated
channel's stream, 600 symbols from the wrong index parity, sent at 60
cycles a symbol with LOCK_WINDOW at 0x0280. The model locks it after
exactly one flip, of the index phase, and the generator fails otherwise.
The section measures the symbol period (60.01 cycles), checks STATUS, the
lock, PHASE (0x0001) and all 56 bytes from the lock, and compares
NCO_FREQ and the 24 taps with the model's final values. The branch
``rtl/sequencer.sv:66`` left coverage/uncovered.txt, and branch coverage
rose from 97.21% to 97.34%. With the waiting flip moved one slot late in
the RTL, only the flip run fails::

   fail run/test=flip: BENCH FAIL: flip: NCO_FREQ at the end of the stream is 0x135, expected 0x25

Lane-count runs
---------------

The half-range section sets its latency for two lanes at the rated
core_clk, and the 49-cycle section needs a 49-cycle slot, so the
lane-count runs (``make lanes``), which change the lane count or the clock,
leave both out. A first CI run without that guard failed lanes-1-late-76
(``0 bytes shown for one traceback block``) and lanes-1-limits-76 (STATUS
late set), because at 76 cycles a symbol the fixed latencies lie below the
decision time. The waiting-flip section runs at every lane count.

Results
-------

Sign-off's function checks ran on the changed bench (``signoff run
signoff/sirsalis.toml --only lock,design,bench,coverage,mutants``, four
jobs, beside other runs), the ECO's bench on the patched copy, and the
lane-count runs (``make -j 4 lanes``, all 25 passing in 3 minutes)::

   PASS  bench        17 of 17 items passed, 150 s
   lines: 98.93 % (at least 90), 1665 of 1683 covered
   branches: 97.338 % (at least 90), 768 of 789 covered
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  bench        17 of 17 items passed, 93 s       (ECO configuration)

================  ==========  ==========
Figure            release-1   bench-2
================  ==========  ==========
all modules       28 of 30    28 of 30
control logic     16 of 20    18 of 20
lines, branches   98.9/97.2%  98.9/97.3%
bench runs, s     29.9        23.9
================  ==========  ==========

The bench times are the simulator's own sum over the twelve runs (28.6 s
for the ECO's), each on a machine loaded by other runs. The survivors left
are the two over all modules that mutants-4 explains, and the two above.
The rest of the sign-off, and the gate-level runs of the bench, were not
run on this bench; the design did not change.
