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

What is open: at 5e-3 cycles a symbol (carrier_beyond) the RTL ends with
NCO_FREQ 16822 where the model ends with 20783, on the committed RTL as
well, so the two part ways somewhere beyond the pull-in range. The bench
therefore checks only the stated outcome of that case (no lock, NCO_FREQ
away from the offset). Tracking beyond the pull-in range and the ramp limit
were derived, not simulated.
