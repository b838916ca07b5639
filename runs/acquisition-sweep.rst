Acquisition over one symbol of timing offset
=============================================

``python3 model/sweep.py`` runs the model on one stream for each timing
offset from -1/2 to +7/16 symbol in steps of 1/16, at both first indices,
through the bench's channel (echo 0.35 at 1.25 symbols, 300 Hz carrier
offset, Eb/N0 = 20 dB) with the reset settings. Each stream is 4,600 symbols
long, with noise seed 3 and carrier phase 5.0 by default. "Before" is the
model at commit 1ad12db run by the same script, "after" the model with the
tap restart. A cell gives the symbol from which lock holds to the end and,
in parentheses, the flips before it. "no" means that lock never held to the
end, and "N wrong" counts wrong symbols after lock. The script exits with 1
when a start does not lock, as it did before the change.

========  ==================  ==================  ==================  ==================
Offset    Before, even        Before, odd         After, even         After, odd
========  ==================  ==================  ==================  ==================
-0.5000   1533 (2)            no                  1278 (2)            1788 (3)
-0.4375   3063 (5)            2553 (4)            1278 (2)            1788 (3)
-0.3750   3063 (5)            2553 (4)            1533 (2)            1788 (3), 6 wrong
-0.3125   3063 (5)            1023 (1)            2808 (5)            2298 (4), 1 wrong
-0.2500   no                  1023 (1)            2808 (5)            2298 (4)
-0.1875   513 (0)             1023 (1)            513 (0)             1023 (1)
-0.1250   258 (0)             1023 (1)            258 (0)             768 (1)
-0.0625   258 (0)             768 (1)             258 (0)             768 (1)
+0.0000   258 (0)             1023 (1)            258 (0)             768 (1)
+0.0625   258 (0)             768 (1)             258 (0)             768 (1)
+0.1250   258 (0)             4083 (7)            258 (0)             3828 (7)
+0.1875   513 (0)             1533 (2)            513 (0)             3828 (7)
+0.2500   2043 (3)            1533 (2)            3318 (6)            3828 (7)
+0.3125   2043 (3)            1533 (2)            2043 (3)            1533 (2)
+0.3750   2043 (3)            1278 (2)            2043 (3)            1278 (2)
+0.4375   no                  no                  1788 (3)            1278 (2)
========  ==================  ==================  ==================  ==================

=========================================  ======  ======
``model/sweep.py``                         Before  After
=========================================  ======  ======
default: starts locked                     28/32   32/32
default: locked without a wrong symbol     28/32   30/32
default: longest acquisition (symbols)     4,083   3,828
``--seed 7 --phase 2.0``: starts locked    25/32   31/32
``--seed 7 --phase 2.0``: without errors   25/32   30/32
``--seed 7 --phase 2.0``: longest          4,083   4,083
=========================================  ======  ======

Cause
-----

From the host's spike on tap 8, decision-directed adaptation pulls in only
about -3/16 to +3/16 symbol of timing error. The flips of the lock detector
changed the index and sample phases but left the taps as the wrong phases
had adapted them, so the next phase pair started from taps that fitted no
timing, and whether it locked depended on where the taps had drifted. The
sample flips also move the start only in half-symbol steps, so an offset
near a quarter symbol off the sample grid had no start that fitted it.

Fix
---

Each flip now restarts the taps in the next slot, from the spike after
flips 1 to 3 and 8, and from the interpolator -1/8, 5/8, 5/8, -1/8 on taps 7
to 10 after flips 4 to 7. The interpolator sits half a sample (a quarter
symbol) later than the spike. Two sample flips turn the index parity as
well, so each block of four flips meets all four phase pairs and eight
steps try every quarter-symbol position at both parities. The restart slot
and the seven after it do not adapt, so the errors of symbols filtered
before the restart never reach the new taps. One pass of the search takes
8 x 2 x 255 = 4,080 symbols at the reset settings, which the specification
states as the acquisition time.

An earlier trial with a ten-slot hold and a two-tap split (0.5 on taps 8
and 9) in place of the interpolator locked cleanly at 60 of 64 starts over
seeds 3 and 7, against 62 for the interpolator, which also locked one
window sooner at most offsets.

Bench
-----

acquire_even now starts at -1/4 symbol (4,200 symbols), where it locks only
after the fifth flip, on the interpolator. acquire_odd starts at -7/16
(2,800 symbols) and locks after the third flip. The bench now also reads
back NCO_FREQ and the 24 taps at the end and compares them with the
model's, which shows that each restart fell in the model's slot. On the RTL
without the restart both runs fail::

  BENCH FAIL: acquire_even: register 0x02 is 0x0, expected 0x4 at 3361811.4 ns
  BENCH FAIL: acquire_odd: register 0x02 is 0x0, expected 0x4 at 2874852.8 ns

With it, acquire_even and then acquire_odd pass::

  PHASE at the end 0x0001
  bytes 686 to 1035 checked (350), lock at byte 686, symbol offset -3
  PHASE at the end 0x0002
  bytes 431 to 685 checked (255), lock at byte 431, symbol offset -3

``signoff run signoff/sirsalis.toml --only design,bench`` passed all 11 runs
in 22.0 s of simulation, against 18.9 s before, because the two acquire
streams are longer.

Open points
-----------

- Noise can make the step that fits miss both its windows. With seed 7 one
  start (+3/8, even) did not lock within 4,600 symbols and one (+5/16, odd)
  had 16 wrong symbols in the 204 after its lock. With seed 3 two starts
  (-3/8 and -5/16, odd) had 6 and 1 wrong symbols in the first 118 after
  lock, while the equalizer was still settling. A third window per step
  was tried on five such starts with mixed results, and it would lengthen
  the pass to 6,120 symbols.
- At symbol periods of about 50 core cycles and more, a flip should reach
  the sequencer before the next slot starts, so flips and restarts would
  take effect one symbol earlier than in the model. This is read from the
  slot chart and was not simulated. The acquire runs are at the rated rate,
  where the two agree bit for bit.
