Carrier loop range
==================

NCO_FREQ read 0xFFFF at the end of the workload case and a few LSBs on the
others, though every case has a carrier 300 Hz off. The loop itself was
right. In the model its integral settled at 874 against 872 LSBs for the
offset. The register, however, showed the top 16 bits of the whole
frequency word. The proportional part of that word follows the phase noise
(1849 LSBs standard deviation in workload) and the cut of 8 bits left
300 Hz at 3.4 LSBs, so the register read noise around zero.

NCO_FREQ now reads the integral alone, in the word's own unit of 2^-24
cycles per T/2 sample, saturated to 16 bits. The change was made in the
model first (``Receiver.nco_freq``), then in ``carrier_loop`` and its
connection to ``reg_file``. After lock the integral scatters by about
88 LSBs (standard deviation over 8 seeds), so a tolerance of 512 is stated.

The sweep below runs the workload stream at other carrier offsets, four
seeds each, at the reset gains::

   python3 model/carrier_range.py

   cycles/symbol      Hz  locked  last lock  wrong symbols  NCO_FREQ expected  read
       -5.00e-03  -14375    0/4       2999              0             -41943  -
       -4.00e-03  -11500    1/4       2999             65             -33554  -32768 to -32768
       -3.00e-03   -8625    2/4       2999             51             -25166  -25118 to -25079
       -2.00e-03   -5750    4/4        513              9             -16777  -16736 to -16682
       -1.50e-03   -4312    4/4        513              0             -12583  -12672 to -12437
       -1.00e-03   -2875    4/4        513              0              -8389  -8439 to -8272
       -7.50e-04   -2156    4/4        513              0              -6291  -6425 to -6269
       -5.00e-04   -1438    4/4        513              0              -4194  -4269 to -3909
       -2.50e-04    -719    4/4        513              0              -2097  -2121 to -1948
       +2.50e-04    +719    4/4        513              0              +2097  1949 to 2222
       +5.00e-04   +1438    4/4        258              0              +4194  4132 to 4428
       +7.50e-04   +2156    4/4        513              0              +6291  6175 to 6464
       +1.00e-03   +2875    4/4        513              0              +8389  8391 to 8464
       +1.50e-03   +4312    4/4        513              0             +12583  12559 to 12727
       +2.00e-03   +5750    3/4       2999              0             +16777  16777 to 16940
       +3.00e-03   +8625    3/4       2999             94             +25166  25121 to 25264
       +4.00e-03  +11500    0/4       2999              0             +33554  -
       +5.00e-03  +14375    0/4       2999              0             +41943  -

Every stream within 1.0e-3 cycles a symbol, the stated pull-in range,
locks cleanly and reads NCO_FREQ within 512 LSBs. The sweep passes there up
to 1.5e-3, then fails more often with the offset, and none locks at 5e-3.
The script fails on a wrong setting (``--ki 15`` locks with errors and
reads about a quarter of the offset).

====================  ====================  ========================
carrier_edge          NCO_FREQ at the end   bench run carrier
====================  ====================  ========================
before (freq[23:8])   -38                   fails, more than 512 off
after (integral)      -8460 (-8389 wanted)  passes
====================  ====================  ========================

Tracking beyond the pull-in range and the ramp limit were derived, not
simulated.

carrier_beyond against the model
--------------------------------

The RTL ended carrier_beyond with NCO_FREQ 16822 and the model with 20783,
so the bench had compared only the stated outcome of that case (no lock,
NCO_FREQ away from the offset). Neither the RTL nor the model was wrong.
The bench runs carrier_beyond right after carrier_edge with only a datapath
reset between them, and that reset keeps the memories (interface
specification, Resets: "Registers, memories, SPI and the bit_clk divider
keep running").
The chip therefore started carrier_beyond from the taps that carrier_edge
had adapted, while the model starts every case from the start taps of the
tables (1.0 on tap 8).

We dumped both sides per symbol: the equalizer output, the derotated
samples with their NCO phases, the tentative decisions, the LMS and phase
errors, and the frequency word, integral and NCO phase at every slot start.
carrier_edge matches on every symbol. In carrier_beyond the first
difference is the equalizer output of symbol 0, given as {Q, I} of both
samples::

   Y 0   RTL fffcffdd ffc5ffec   model 00000000 00000000

The start taps delay the stream by four symbols, so the model's first
outputs are zero, and the adapted taps of the chip are not. The phase
errors differ from the first one (symbol 2), and the loop then drifts on
another path. The model started from the final taps of carrier_edge ends
with NCO_FREQ 16822, the chip's value. The chip with the start taps loaded
again ends with 20783 and matches the model on every dumped value of all
1,200 symbols.

The bench now loads the start taps before carrier_beyond, as the half-range
and slow-flip sections already did, and compares NCO_FREQ and the 24 taps
with the model's final state after the outcome checks. The RTL, the model
and the cases are unchanged, and a fresh run of the generator wrote
identical files.

=======================================  ==============  ====================
bench run carrier, carrier_beyond        NCO_FREQ        final state
=======================================  ==============  ====================
taps left from carrier_edge, compared    16822 (20783)   fails
start taps loaded again                  20783 (20783)   passes, taps equal
=======================================  ==============  ====================

The first row was run once on purpose, with the comparison in place and the
reload left out::

   BENCH FAIL: carrier: NCO_FREQ at the end of the stream is 0x41b6, expected 0x512f at 3121275.4 ns

Sign-off's design and bench checks then passed with the change::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 76 s

The lock-polarity ECO's patch still applies to the bench, and its patched
copy passes the carrier run in the simulator. The ECO's own sign-off was not
run again.
