Sirsalis-DEMOD plan
===================

Sirsalis-DEMOD demodulates ARTM Tier II telemetry, which is quaternary CPM
with a 3RC frequency pulse and the modulation indices 4/16 and 5/16 used in
turn. Samples arrive at T/2 on a double-data-rate port, pass a fractionally
spaced LMS equalizer and feed a reduced trellis of 32 phase states.
Tentative decisions drive a remodulator, which closes both the adaptation
loop of the equalizer and the carrier loop. Decided bits leave a byte at a
time at a fixed latency after their samples.

The chip is one flat level, ``sirsalis``. The top module ``sirsalis_chip``
holds the 68-pad ring and the core ``demod_core``. It is built in IHP
SG13G2 with ten SRAM macros, in two speed grades of the same RTL: a core
clock of 115 MHz (8.695 ns) and one of 130 MHz (7.692 ns). Pins,
registers and the host flow are specified in the interface document.

Data flow
---------

The data flow runs west to east, from the sample pads to the bit pads, and
the floorplan follows it. The datapath units after the FIFO run on
core_clk, and each works on one symbol per slot.

============  ===================================================  ============================
Unit          Work                                                 Memories
============  ===================================================  ============================
smp_capture   DDR capture of I, Q and smp_valid into pairs
smp_fifo      16 pairs to core_clk, each stamped on arrival        flops
sequencer     slot start, index phase and sample phase
eq_lms        24 complex taps at T/2 on MAC_LANES lanes            ram_tap0/1, ram_dly0/1
derotator     NCO and derotation of the equalizer output           ram_cos, ram_sin
bm_unit       2T matched filters turned into 128 branch metrics    ram_ref0/1
acs_array     four radix-4 ACS units, 32 path metrics, best state
tentative     register exchange of depth 4                         flops
remod         reference, LMS error, carrier phase error            ram_ref0/1, ram_cos, ram_sin
carrier_loop  proportional-integral filter for the NCO
traceback     depth 48 in blocks of 8, from the best state         ram_surv0/1
out_stage     packing, timed release, bit_clk, lock detector       flops
spi_slave     SPI port, handshake to core_clk
reg_file      registers and memory window
mbist         March C- on the ten macros, signatures               all ten
============  ===================================================  ============================

MAC_LANES (1 to 3, planned 2) is the one sizing parameter. It sets the
number of lanes in ``eq_lms`` and with them the slot length. The other
units accept a new symbol every 26 cycles, the slot at three lanes, so
that the lanes alone set the throughput. CONFIG shows the value and the
slot length.

Symbol slot
-----------

Each symbol needs 72 complex products. The filter takes 48, two T/2
outputs of 24 taps. The update takes 24, because each symbol adapts the
taps with one of its two errors, err0 when bit 1 of the symbol number is
0 and err1 otherwise, so that both sample phases meet both indices. With
two lanes the update takes 12 cycles and the filter 24, and each chain first
loads two delay-line words, which gives 38 cycles. The three-cycle memory
read and the three-stage lane would add 6 more if a slot waited for its
last product. Instead the next update starts while the last filter
products drain, and a slot is 72/MAC_LANES + 2 cycles.

=========  =============  ===================  ================  =================
MAC_LANES  Slot (cycles)  Highest symbol rate  Highest bit rate  Against 5.75 Mb/s
=========  =============  ===================  ================  =================
1          74             1.554 Msymbol/s      3.11 Mb/s         54%
2          38             3.026 Msymbol/s      6.05 Mb/s         105.3%
3          26             4.423 Msymbol/s      8.85 Mb/s         153.8%
=========  =============  ===================  ================  =================

The rates in the table are those of the 115 MHz grade, and at 130 MHz each
is 13% higher. The rated rate is 40 core cycles a symbol at both grades,
which is 2.875 Msymbol/s (5.75 Mb/s) at 115 MHz and 3.25 Msymbol/s
(6.5 Mb/s) at 130 MHz. A slot of 38 cycles lets the sample source run up to
5.2% fast against core_clk indefinitely. The two clocks come from separate oscillators, and this
margin is what keeps the FIFO from filling. The 16-pair FIFO holds 8
symbols and absorbs bursts of smp_valid. A slot starts only when two pairs
are present, so a slow source stretches the slots and nothing underflows.

Slot chart
----------

Units hand a symbol over at slot boundaries, and three kinds of slot run
side by side. Slot E filters symbol k and updates the taps. Slot B
derotates symbol k-1 and computes the branch metrics of k-2. Slot R runs
the ACS of k-3, the tentative decision of k-6, and the remodulation and
carrier phase error of k-7. The chart follows one symbol m through them.

====  ================  =========  =======  ====================  =================
Slot  eq_lms            derotator  bm_unit  acs_array, tentative  remod
====  ================  =========  =======  ====================  =================
m     filter m
m+1   y(m) handed over  z(m)       BM(m-1)
m+2                     z(m+1)     BM(m)
m+3                                         ACS(m)
m+6                                         ACS(m+3), a(m)
m+7                                                               e(m), phase error
m+8   update with e(m)
====  ================  =========  =======  ====================  =================

Within a slot the work has fixed cycles, counted from slot_start as cycle
0. The slot is 38 cycles or longer.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Unit
     - Cycles
   * - eq_lms
     - Update reads of the delay line 0 to 12 and of the taps 2 to 13, tap
       writes 9 to 20, filter reads 14 to 37. The lanes finish 6 cycles
       into the next slot, where y(m) is handed over in cycle 44 counted
       from the start of slot m.
   * - derotator
     - Phasors read in cycles 0 and 1. y is derotated when it arrives, and
       z leaves by cycle 10.
   * - bm_unit
     - Pulse reads 6 to 21, products 9 to 24, the 8 rows of metrics from
       cycle 35 on, reaching into the next slot.
   * - acs_array
     - Takes the rows as they come. Decision word and best state follow 12
       cycles after the first row.
   * - tentative
     - Decision of the oldest symbol 2 cycles after the ACS.
   * - remod
     - Reference reads 1 and 2, phasor reads 6 to 9, error in cycle 15,
       phase error in cycle 18.

The remodulator reads its reference words in cycles 1 and 2, before the
tentative decision of the same slot exists, and so works on the decision
of the slot before. This costs one symbol period and keeps its reads out of
the branch metric window on the same macros.

The adaptation loop runs from the filter of symbol m in slot m to the
update with its error in slot m+8. That is 8 symbol periods against the
bound of 10. It is made up of one period each for the filter, the
derotation and the matched filter's span beyond the symbol, three for the
tentative depth of 4 after the ACS, one because the remodulator takes the
decision of the slot before, and one for the remodulator itself.
``remod`` asserts in simulation that each error reaches the update in
this slot.

The principal pulse of 3RC spans 4T. We use 2T, the symbol and the one
after it, because each further symbol of span adds a symbol period to the
loop and to the latency. A 4T filter would put the loop at 10, on the
bound itself. The least-squares fit of the 2T pulses to the exact signal
over every symbol history (``fit_pulses`` in ``model/cpm.py``) leaves a
residual 16.6 dB below the signal, which the trellis and the equalizer see
as added noise.

One and three lanes
~~~~~~~~~~~~~~~~~~~

The chart of symbols above holds at every lane count, and with it the loop
of 8 symbol periods and the model, so the test cases serve all three. Only
the cycles inside a slot change. With one lane the update and the filter
take turns on the lane. With three, lane 0 does the update alone while lanes
1 and 2 compute y0 and y1 side by side. The filter then trails the update by
four cycles and takes each new tap as the update writes it back, so it
never reads the tap macros.

One lane, a slot of 74 cycles:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Unit
     - Cycles
   * - eq_lms
     - Update reads of the delay line 0 to 24 and of the taps 2 to 25, tap
       writes 9 to 32. The filter writes the delay line in 23, reads it 24
       to 69, and reads each tap twice in 26 to 73, once for y0 and once for
       y1. y(m) is handed over in cycle 80 counted from the start of slot m,
       which is cycle 6 of the next slot.
   * - other units
     - As with two lanes.

Three lanes, a slot of 26 cycles:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Unit
     - Cycles
   * - eq_lms
     - Update reads of the delay line 0 to 24 and of the taps 2 to 25, tap
       writes 9 to 32. The filter writes the delay line in 3 and reads it 4
       to 27. y(m) is handed over in cycle 36 counted from the start of slot
       m, which is cycle 10 of the next slot.
   * - derotator
     - Phasors read in cycles 0 and 1, z in cycle 13.
   * - bm_unit
     - Pulse reads 6 to 21 and products 9 to 24 in the order of k, the four
       values of a at k = 0, then at k = 1 and so on. The samples of the
       newer symbol are used from cycle 17. The rows of metrics start in
       cycle 35, which is cycle 9 of the next slot.
   * - acs_array, tentative
     - Decision word in cycle 47 and tentative decision in cycle 49 counted
       from the start of the branch metric slot, which is cycle 23 of the
       next slot, 3 cycles before the remodulator takes it.
   * - remod
     - As with two lanes. y(m+6) arrives in cycle 10, the cycle before the
       error first uses y(m).

In the product order of one and two lanes, the four products of one value
of a follow each other, so at three lanes the newer samples would be needed
from cycle 11, two cycles before z arrives. The order of k needs the partial sums of
all four values of a at once, so at three lanes they pass through a line of
four registers instead of one. Tap port A then carries the update alone,
and port B writes tap c - 9 in cycle c as before, so the ports never meet on
one word, also where the writes of taps 17 to 23 run into the first reads of
the next slot. The last filter read of ram_dly0 falls in cycle 1 of the next
slot, before the next write in cycle 3.

``make lanes`` runs the chip bench on the RTL at one and three lanes, and
``tests/lanes/lanes.mk`` lists the runs, with the reason for each run left
out. core_clk runs at the grade's period (``LANES_PERIOD_NS``, 8.695 ns
unless set). A rated run paces the source at core_clk divided by the stated
cycles a symbol, with LATENCY at 64 symbol periods of those cycles. The
two-lane figures are those of the sign-off bench's workload run, at the
rated 40 cycles and the reset value of LATENCY. Every bit and the final
taps equal the model's, no byte is late, and the remodulator's check of
the loop holds in every run.

=========  =============  ==========  ======  ===============  ======================
MAC_LANES  Slot (cycles)  Rated run   Cells   latency_symbols  latency_spread_cycles
=========  =============  ==========  ======  ===============  ======================
1          74             76 cycles   59,091  71.62, 71.63     1
2          38             40 cycles   65,230  79.75, 79.69     1
3          26             28 cycles   68,453  71.74, 71.79     1
=========  =============  ==========  ======  ===============  ======================

The latency figures come from run signoff-5, at 115 MHz and 130 MHz, and
so does the two-lane cell count. The one- and three-lane counts come from
synthesis of the full chip at commit d33763e and were not repeated.
The two-lane netlist is the same with and without the three-lane product
order.

Latency
-------

The release rule is given in the interface document under "Release time".
Only the capture and the pointer synchronizer lie before the stamp. The FIFO
takes a pair at the edge that captures its Q, so they add the fixed offset
that the interface gives. A stop of smp_clk after a pair has been
transferred therefore moves no stamp. The core edge on which the pointer is first seen makes this offset
vary by less than one core cycle, and the rest of the path is counted in
whole core cycles from the stamp. FIFO queueing, the slot's position and
the traceback block therefore never show at the pins.

The bit pins change only when bit_clk falls. To land a falling edge on the
release cycle, the divider stretches the low phase before a byte by 0 to 3
core cycles, so a byte must be at the head of the release queue at least
four cycles before it is due. A byte that arrives later counts as late.

The budget below runs from the stamp of a byte's last symbol to its release
at the rated 40 cycles a symbol, and then adds what lies ahead of the
stamp. The worst byte is the first of a traceback block, whose last symbol
needs four more symbols to close the block. The start taps delay the stream
by four symbols (the centre tap 8 of 24 at T/2), so the bits released at a
stamp belong to the four symbols before the stamp's symbol. At a steady
rate the first pair of the byte's last symbol comes 9 pairs, 4.5 symbol
periods, before the stamp pair, and that of its first symbol 7.5 symbol
periods before. With smp_valid in bursts the pairs ahead of the stamp pair
may come earlier, and only the stamp pair keeps a constant latency.

====================================================================  ==============
Term                                                                  Symbol periods
====================================================================  ==============
Stamp to the start of the slot, at most 5 cycles at the rated rate    0.1
Slots m to m+3, from the filter to the ACS                            3.2
Rest of the traceback block after the last symbol of the byte         4
Traceback depth                                                       48
Traceback run, 56 reads with pauses for writes, read latency, output  2.0
Packing and the release queue                                         0.1
Decision time                                                         57.4
FIFO backlog after a burst, 8 symbols of 38 cycles                    7.6
Margin                                                                7.0
LATENCY, 2,880 cycles                                                 72.0
Pointer synchronizer, outside LATENCY                                 0.1
Latency from the stamp pair                                           72.1
Equalizer delay, first pair of the byte's last symbol to the stamp    4.5
Latency from the first pair of the byte's last symbol                 76.6
Three more symbols to the first pair of the byte's first symbol       3
Latency from the first pair of the byte's first symbol                79.6
====================================================================  ==============

The reset value of LATENCY, 72 symbol periods (2,880 cycles), keeps every
symbol of a byte at least 0.4 below the limit of 80 and leaves 7.0 of
margin in the decision budget. The budget
is the same at both grades, because every term is counted in symbol periods
of 40 core cycles or in core cycles. For another symbol rate we set LATENCY
to 72 symbol periods in core cycles, which is 72 times the core clock
divided by the symbol rate. The decision time grows with the symbol
period, while the traceback run and the backlog are counted in core cycles,
so the margin grows at lower rates. The 16-bit register limits the setting
to 65,535 cycles, a symbol period of at most 910 core cycles, which is a
symbol rate of at least 0.126 Msymbol/s at 115 MHz and 0.143 Msymbol/s at
130 MHz. The wrap-safe late test holds
while LATENCY exceeds the decision time by less than 2^15 cycles. The
workload run at the rated rate leaves LATENCY at its reset value. The other
bench cases use 64 symbol periods, which covers their bursts of up to 6
pairs but not a full FIFO.

``out_stage`` keeps 32 bytes with their stamps. At most 80 symbol periods,
which is 20 bytes, lie between a stamp and its release, and a full FIFO
adds 2 bytes more.

Word widths
-----------

=================================  ======  ====================================================
Quantity                           Bits    Format
=================================  ======  ====================================================
Sample I, Q                        12      Q1.11
Tap component in RAM               16      Q2.14, I in bits 15:0 and Q in 31:16
Tap component with its extra bits  24      Q2.22, the low 8 bits in flops beside the lanes
Lane product, accumulator          29, 34  2^-25 units
Equalizer output y, derotated z    16      Q2.14, rounded and saturated
NCO phase                          24      cycles in 2^-24 units, top 8 bits index the tables
NCO frequency word                 24      2^-24 cycles per T/2 sample
cos, sin table                     16      Q1.15, entry p is round(32767 cos(2 pi p/256))
Pulse and reference entries        16      Q1.15, fitted pulse and exact reference times 0.5
Correlation, turned correlation    18      2^-12 units
Branch metric                      18      2^-12 units, within 2^15 because abs(c) is at most 8
Path metric                        20      2^-12 units, modulo 2^20
LMS error, phase error             16      Q2.14
=================================  ======  ====================================================

The reference table puts the target level of y at 0.5, so that the taps
settle near unit gain and y keeps a factor of 4 of headroom below
saturation. The pulse table is scaled by 0.5 because the fitted pulses
reach 1.03.

A tap moves by mu e conj(x), rounded to the 2^-22 step of the 24-bit tap,
so an update is lost when mu abs(x) abs(e) is below 2^-23. At the reset
step, mu = 2^-6 (MU = 2), with a sample of amplitude 0.5, only errors below
2^-16 are lost. At mu = 2^-10 (MU = 6) the bound is 2^-12. With 16-bit taps
it would be 2^-4 there, and the equalizer would stop adapting at an error of
about 6%. Each step of MU halves mu and doubles the smallest error that
still adapts. From MU = 10 on, errors below 0.4% no longer move the taps.

The path metrics of the two parity sets never exchange paths and drift
apart without bound. ``acs_array`` compares only within the tracked set,
whose parity toggles after each 5/16 symbol. Within one set two candidates
differ by at most 2^18 units, also across an index flip of the lock
detector, so a 20-bit modular difference always has the right sign.

Carrier loop
------------

``remod`` forms the phase error perr = Im(y conj(d)) over the two samples of
a symbol, in Q2.14, so that y and d at their level of 0.5 give
perr = 4096 sin(e) for a phase error e. ``carrier_loop`` adds
64 perr / 2^LOOP_KP to its integral to give the NCO frequency word, and the
integral grows by 64 perr / 2^LOOP_KI a symbol. One LSB of the word turns
the NCO by 2^-23 cycles a symbol. In radians a symbol per radian of error
the gains are then

* Kp = 2 pi 2^-(5 + LOOP_KP), 0.0245 at the reset value 3
* Ki = 2 pi 2^-(5 + LOOP_KI), 1.92e-4 at the reset value 10

which gives a damping of 0.89 and a natural frequency of 0.0138 rad a
symbol. The error reaches the NCO about 8 symbols after the samples that
caused it.

The detector is decision directed. A rotation by pi/8 maps one parity set
of phase states onto itself, so the error is only known modulo pi/8 and
stays linear within pi/16. A frequency step of w radians a symbol raises a
peak phase error of 31.7 w in this loop, delay included. It stays inside
pi/16 for w up to 6.2e-3, so we state the pull-in range at the reset gains as

* 1.0e-3 cycles a symbol either way, at the rated rate 2.9 kHz at 115 MHz
  and 3.3 kHz at 130 MHz, and half of that at half the rate

Once pulled in, the integral carries the offset with no static phase error.
The integral and the word hold 0.5 cycles per T/2 sample, so the word widths
put no bound on tracking. A frequency ramp leaves a phase error of ramp/Ki,
which stays within pi/16 up to 3.8e-5 rad a symbol squared. At the rated
rate that is about 49 MHz/s at 115 MHz and 63 MHz/s at 130 MHz. NCO_FREQ
reads the integral and saturates at 3.9e-3 cycles a symbol.

Larger offsets can still be pulled in through phase slips, but not
reliably. The model sweep in runs/carrier-range.rst locks every stream
cleanly up to 1.5e-3 cycles a symbol, some from 2e-3 to 4e-3 and none at
5e-3. The carrier_edge case checks the edge and carrier_beyond checks 5e-3.

Lock and acquisition
--------------------

The lock detector sums, over a window of LOCK_WINDOW[7:0] symbols, the
growth of the best path metric less LOCK_THRESH. A window is locked when
the sum is not negative, that is when the mean growth reaches LOCK_THRESH.
LOCK_THRESH must lie between the mean growth on a wrongly phased stream and
on a locked one. Both scale with the signal level, which the equalizer
holds at the reference level of 0.5.

=====================  ======  ========================================
Setting                Reset   Meaning
=====================  ======  ========================================
LOCK_THRESH            1,850   growth per symbol in 2^-12 units
LOCK_WINDOW[7:0]       255     symbols in a window
LOCK_WINDOW[15:8]      2       unlocked windows before a flip
=====================  ======  ========================================

The reset values are the settings that ``model/generate.py`` writes for
the bench at Eb/N0 = 20 dB through the two-ray channel.

A receiver starts at any sampling phase, and decision-directed adaptation
only pulls in a timing error of about 3/16 symbol either side of its start
taps. We therefore search over start positions a quarter symbol apart
together with the two phases. With CTRL.acq_en set, the detector flips the
index phase and the sample phase in turn after each run of unlocked windows.
A sample flip drops one pair, so it moves the start by half a symbol, and
two of them move the symbol numbers by one, which turns the index parity
too. Each flip is one step of the search, and with CTRL.adapt_en set it
restarts the taps from a fixed state in the first slot that starts after
it:

- steps 0 to 3: 1.0 on tap 8, the spike that the host writes at start-up,
- steps 4 to 7: -1/8, 5/8, 5/8 and -1/8 on taps 7 to 10, an interpolator
  half a sample (a quarter symbol) later than the spike,
- every other tap and every imaginary part 0, and the extra fraction bits
  cleared.

Steps 0 to 3 meet the four pairs of index parity and half-symbol position
once each, and so do steps 4 to 7, so eight steps try every quarter-symbol
position at both parities. The step count is three bits in ``sequencer``,
cleared by the datapath reset, and step 8 is step 0 again. The restart slot
and the seven after it do not adapt, because the errors that reach their
updates belong to symbols filtered before the restart (the adaptation loop
is 8 slots).

Symbol 0 after a datapath reset has no earlier best metric, so the first
window holds the growth of symbols 1 to LOCK_WINDOW[7:0], and window w ends
with the ACS of symbol w times LOCK_WINDOW[7:0]. A flip that ends a window
at the ACS of symbol m takes effect in slot m+3, the ACS slot of the chart.
Symbol m+4 is then the first with the new phase, and slot m+4 restarts the
taps. The decision word comes in cycle 47 of the branch metric slot m+2, so
it falls in slot m+3 only while slots are shorter than about 48 cycles. Like
the remodulator's tentative decision, the flip carries the low bits of m,
and ``sequencer`` holds one that comes early until slot m+3 starts. The
timing is therefore the same at every symbol rate.

Each step lasts LOCK_WINDOW[15:8] windows, so one pass of the search takes
8 x 2 x 255 = 4,080 symbols at the reset values, which at the rated rate is
1.42 ms at 115 MHz and 1.26 ms at 130 MHz.
The verdict on a window comes with the ACS of its last symbol, three slots
after that symbol is filtered, so a start that fits only the eighth step and
locks in its second window holds lock from symbol 4,083.

We state the acquisition time from a model sweep through the bench's
channel (runs/acquisition-sweep-2.rst). It ran 768 starts: 16 timing offsets
a sixteenth of a symbol apart over one whole symbol, both index parities, and
24 pairs of noise seed and carrier phase, each stream 12,500 symbols long so
that a third pass would still show.

=============================================  ========================
Acquisition at the reset values                Sweep of 768 starts
=============================================  ========================
Locked within the first pass                   768 (100%)
Needed a second or third pass                  0
Slowest lock, model                            symbol 4,083 (one start)
Next slowest                                   symbol 3,828 (47 starts)
=============================================  ========================

On the RTL the slowest start raises bit_lock 4,086 symbol periods after its
first sample pair, and this is the stated acquisition time for a search
that locks in its first pass. Beyond the 4,083 slots of the model it counts
the three pairs that the sample flips drop and the slot under way when the
lock rises. The bench runs the slowest start against this figure
(acquire_worst).

A pass is lost when noise keeps both windows of the step that fits below
LOCK_THRESH, and the start then locks one pass (4,080 symbols) later. The
first window of a step spans most of the equalizer's pull-in from the
restart taps, and in the sweep it failed at 32% of the starts. The second
window then decides. Over the sweep the second window of the step that fit
cleared LOCK_THRESH by 0.3 to 149 (median 109, and less than 50 at 74
starts), and no start lost a pass. The earlier sweep of 64 starts at 4,600
symbols lost one (+3/8 symbol, even), which locked at symbol 6,123 once its
stream was continued. Over both sweeps 1 of 832 starts (0.12%) therefore
needed a second pass, and 6,123 symbols is the worst case seen. That start
is not run on the bench. A lower LOCK_THRESH does not help, since windows of
steps that did not fit reached 1,849, and one reached 1,866 and locked for a
single window.

In 12 of the 768 starts the decisions were still wrong at times in the
window after lock, while the equalizer settled (2 to 14 symbols, the last
224 symbols after lock). Every byte was correct from one window after lock.

Memories
--------

Every macro sits behind a wrapper that registers all inputs next to the
macro and registers its output. A read presented in cycle c returns data in
cycle c+3. At the slow corner the clock-to-output of the macros is 6.4 ns
(512x64), 5.3 ns (two-port 256x32) and 5.0 ns (256x16), which leaves about
1.5 ns of the period for the wire to the output register. Macros with two
users are used in fixed cycles of the slot.

.. list-table::
   :header-rows: 1
   :widths: 18 18 24 40

   * - Macro
     - User
     - Slot cycles
     - Per symbol
   * - ram_tap0/1 port A
     - eq_lms
     - 2 to 13 update, 14 to 37 filter
     - 12 update reads each, 12 filter reads each, alternating
   * - ram_tap0/1 port B
     - eq_lms
     - 9 to 20
     - 12 writes each
   * - ram_dly1
     - eq_lms update
     - 0 to 12, write in 13
     - 13 reads, 1 write
   * - ram_dly0
     - eq_lms filter
     - write in 11, reads 12 to 35
     - 1 write, 13 reads
   * - ram_ref0/1
     - remod, bm_unit
     - 1 and 2, 6 to 21
     - 2 reference reads and 16 pulse reads, on the macro of each
       symbol's index
   * - ram_cos, ram_sin
     - derotator, remod
     - 0 and 1, 6 to 9
     - 2 and 4 reads
   * - ram_surv0/1
     - traceback
     - ACS write when the decision comes, reads in other cycles
     - 1 write, and 56 reads every 8 symbols

The filter reads tap word j in cycle 14 + 2j or 15 + 2j, and the update
writes that word in cycle 9 + j, so the filter sees the update of the same
slot. In cycle c port A addresses word c - 2 (update) or about
(c - 14)/2 (filter) while port B addresses word c - 9, so the two ports do
not address one word together. The tap wrappers assert this in simulation.

The two delay-line macros are written alike, ram_dly0 in cycle 11 for the
filter and ram_dly1 in cycle 13 for the update. Symbol n goes to word
n mod 256 as {Q1, I1, Q0, I0}.

The survivor word of symbol n goes to word n[9:1] of ram_surv0 (n even) or
ram_surv1, so the two macros hold the last 1,024 symbols against a span of
56. The traceback pauses its reads in any cycle with a write. A read and a
write thus never meet on a macro, and a read of the word just written sees
the new word.

The host reaches the macros through the memory window only while CTRL.run
is 0, and self-test must run with CTRL.run at 0 too. The outcome of each
meeting of requests is listed in the interface document under "Where
requests meet".

Clocks and resets
-----------------

========  ===============  ====================  ====================  ========================
Clock     Pad              func                  bist                  scan
========  ===============  ====================  ====================  ========================
core_clk  north            8.695 ns or 7.692 ns  8.695 ns or 7.692 ns  40 ns, shift and capture
smp_clk   west             40 ns, both edges     40 ns                 replaced by core_clk
spi_sclk  north            100 ns                100 ns                replaced by core_clk
bit_clk   east, generated  34.78 ns or 30.77 ns  34.78 ns or 30.77 ns  160 ns
========  ===============  ====================  ====================  ========================

The two periods of core_clk, and with it bit_clk, are those of the 115 MHz
and the 130 MHz grade. smp_clk and spi_sclk keep their periods at both
grades.

The 115 MHz grade is the released one, and the 130 MHz grade is being
prepared from the same RTL. A grade's core period is set once, in
``constraints/grade_115.sdc`` or ``constraints/grade_130.sdc``, which every
mode reads before its own file. The constraints derive the rest from it:

============================================  ==========  ==========
Quantity                                      115 MHz     130 MHz
============================================  ==========  ==========
core_clk period                               8.695 ns    7.692 ns
bit_clk period, core_clk divided by 4         34.78 ns    30.77 ns
Bound on the crossings, rst_n and spi_cs_n    8.695 ns    7.692 ns
Test and status port budget in func           4.35 ns     3.85 ns
Rated rate, 40 cycles a symbol                5.75 Mb/s   6.5 Mb/s
============================================  ==========  ==========

The test and status port budget is half the period, rounded up to 10 ps.
Each grade has its own design file (``design.json``,
``design_130.json``), its sign-off configurations (``sirsalis`` and
``sirsalis_eco``, ``sirsalis_130`` and ``sirsalis_130_eco``) with their
locked limits, and its own build tree (``build/`` and
``build/grade_130/``). ``make`` takes the grade as ``GRADE=130``, and
synthesis and every layout stage run at the grade's period with the same
floorplan and settings.

Uncertainty is 0.26 ns for setup and 0.05 ns for hold on all clocks, and
timing uses 5% OCV. The three input clocks are asynchronous to each other.
The bist mode is func with bist_en held at 1. In scan (test_mode at 1) four
``clock_mux`` cells put the sample and SPI domains on core_clk. The
falling-edge flops of those domains take a clock that is inverted ahead of
the mux, so in scan all flops are rising-edge flops of core_clk. bit_clk is
a generated clock on its output port, and the bit port is timed against the
forwarded edge.

Signals cross between domains only by these schemes.

====================  =========================  ====================================
Crossing              Signals                    Scheme
====================  =========================  ====================================
sample to core        FIFO write pointer         5-bit Gray code through sync_2ff
core to sample        FIFO read pointer          5-bit Gray code through sync_2ff
sample to core        overflow                   toggle through sync_2ff
SPI and core          register and window words  toggle handshake, sync_2ff both ways
pins to core          spi_cs_n, bist_en          sync_2ff
rst_n to each domain  resets                     reset_sync
====================  =========================  ====================================

FIFO entries are read only after their pointer is seen, and the stamp is
taken then. A read word of the SPI port is fetched while the first bit of
the word before it shifts out.

The reset tree has four branches. Each asserts asynchronously, and the
first three release two edges of their clock after the source.

- ``core_rst_n`` is rst_n through ``reset_sync`` on core_clk. It clears the
  registers, ``mbist``, the bit_clk divider and the bit pin registers.
- ``dp_rst_n`` is rst_n AND NOT (CTRL.dp_reset AND NOT test_mode) through
  ``reset_sync`` on core_clk. It clears the datapath units, the FIFO read
  side and the cycle counter.
- ``smp_rst_n`` has the same source through ``reset_sync`` on the sample
  clock after its mux, and clears the capture and the FIFO write side.
- ``spi_rst_n`` is rst_n AND (NOT spi_cs_n OR test_mode) AND (spi_armed OR
  test_mode). It resets the SPI shifter directly, because its clock need
  not run between frames. spi_armed is set once spi_cs_n has been seen high
  after a core reset, so a frame already under way at release is ignored.

The divider and the bit pins sit on ``core_rst_n``. A datapath reset
clears the pins at the next falling edge of bit_clk and cannot cut a phase
short. In scan the synchronizers are bypassed and rst_n alone resets all
flops. Each reset asserts asynchronously, so a pulse clears its logic
whether or not the clock runs. The minimum lengths of the interface
document, 200 ns or five sample clock periods and 23 core cycles, leave
ample time for the reset nets to reach the flops across the core.

Scan
----

The flops are replaced by their scan twins before placement, and four
chains are stitched by location after a first placement and balanced to
one flop. The chains run from scan_in[3:0] to scan_out[3:0] on the south
side. They shift at 25 MHz on core_clk, which the clock muxes give to all
domains in scan. With the 9,867 flops of the first synthesis a chain is
about 2,470 flops long, 99 us of shift per pattern.

The internal scan enable is scan_en AND test_mode. It drives the shift
enable of the scan flops and the test enable of each ``clock_gate``
(``sg13g2_slgcp_1``), so gated flops shift with the rest, and a floating
scan_en cannot put a working chip into shift. The macros are not scanned,
and the wrapper registers around them are. scan_out is tied low in the RTL
and carries the chains only after stitching.

Memory BIST
-----------

``mbist`` runs March C- on the ten macros in parallel through their BIST
ports at core_clk. The elements are any w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0 and any r0, ten operations per word. They run twice, with a
solid and with a column-striped data background. The address runs over 512
words, and the 256-word macros take part in the first half only. A run
takes about 10,240 cycles, 89 us at 115 MHz and 79 us at 130 MHz.

Reads are compared on the fly. The read data of each macro is folded to 16
bits and compacted into a separate signature register on the primitive
polynomial x^16 + x^14 + x^13 + x^11 + 1 ("Implementacija generatorja
psevdo-naključnih števil", section 2.1.1, table 1). The register has the
Galois form with a zero seed ("Qualidade e Teste de Sistemas: Geradores
Pseudo-Aleatórios e Analisadores de Assinatura", section Analisadores de
Assinatura). The folding rotates each 16-bit chunk by a different odd
amount, so that a bit failing in several chunks, or the striped
background, cannot cancel. bist_done and bist_fail hold until bist_en
falls, and BIST_SIG0 to BIST_SIG9 show the signatures. A self-test
overwrites all macros.

Floorplan
---------

The pad ring sets the smallest die. The I/O rows start 140 um inside the die
edge, which leaves room for the seal ring and the 70 um bond pads outside
the I/O cells. I/O cells are 80 x 180 um and the corners 180 x 180 um.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Side
     - Pads
     - Order, west to east or south to north
   * - west
     - 16
     - smp_data[0] to [5], VSS, smp_clk, smp_valid, VDD, smp_data[6] to
       [11]
   * - east
     - 15
     - bit_data[0] to [3], IOVSS, VSS, bit_clk, bit_valid, bit_lock, VDD,
       IOVDD, bit_data[4] to [7]
   * - north
     - 19
     - rst_n and test_mode, spi_cs_n, spi_sclk and spi_mosi, core_clk and
       spi_miso, bist_en, bist_done and bist_fail, each group over one of
       the four macro gaps, with 2 VDD, 2 VSS, 3 IOVDD and 2 IOVSS between
       the groups and at the ends
   * - south
     - 18
     - scan_in[0] and scan_out[0], scan_in[1] and scan_out[1], scan_en,
       scan_in[2] and scan_out[2], scan_in[3] and scan_out[3], over the
       four gaps, with 2 VDD, 2 VSS, 2 IOVDD and 3 IOVSS between

The west side is the longest. Its 16 pads need 16 x 80 um plus 15 fillers
of 2 um, 1,310 um, and with two corners and two offsets of 140 um the die
is at least 1,950 um tall. smp_clk stands in the middle of its side so that
the data bits are spread evenly round it, and bit_clk likewise on the east
side.

The ten macros stand in two single-row strips along the north and south
core edges, pins facing the core, in the order of the data flow.

- North strip, west to east: ram_cos, ram_dly0, ram_tap0, ram_ref0,
  ram_surv0, upright (R0).
- South strip: ram_sin, ram_dly1, ram_tap1, ram_ref1, ram_surv1, mirrored
  (MX).

============================  ===============  =================================
Macros                        Size (um)        Left edge from the core edge (um)
============================  ===============  =================================
ram_cos, ram_sin (1P_256x16)  236.80 x 118.78  0
ram_dly0/1 (1P_256x48)        596.48 x 118.78  286.8
ram_tap0/1 (2P_256x32)        702.83 x 136.97  933.3
ram_ref0/1 (1P_512x32)        416.64 x 191.34  1,686.1
ram_surv0/1 (1P_512x64)       784.48 x 191.34  2,152.8
============================  ===============  =================================

Each strip is 2,737 um of macros. Four gaps of 50 um carry the north and
south pad nets through the strips on Metal2 to Metal5, since the macros
block Metal1 to Metal4 and their supply straps take Metal5 over them. A
fifth gap's width at the east end keeps rows beside ram_surv0 and
ram_surv1. Sign-off takes the core's extent from the rows, so without them
it would measure the core as the logic band alone while still counting the
macros. The core is thus 2,987.5 um wide. Outside the core we keep 100 um
for the core ring and the pad nets, so the die is 2,987.5 + 2 x (140 +
180 + 100) = 3,828 um wide. Rows are cut 12 um above and below each macro
and 25 um at its sides, so no cells stand in the gaps between macros.

Utilization is measured as sign-off measures it, as the area of the
standard cells without filler and decap plus the macros over the core area. The macros take
0.850 mm². The core height H follows from the cell area A of the scan
netlist, grown by 12% for the clock tree, repair and spares, and is rounded
up to whole rows of 3.78 um::

   H = (1.12 A + 0.850 mm²) / (0.52 x 2.9875 mm)

=======  ================  ===========================  ===============================
A (mm²)  Core height (um)  Die height (um)              Logic band at the east end (um)
=======  ================  ===========================  ===============================
0.70     1,054.6           1,950, set by the west pads  648
0.75     1,088.6           1,950, set by the west pads  682
1.00     1,270.1           2,111                        863
1.14     1,372.1           2,213                        965
=======  ================  ===========================  ===============================

The west pads set the die height while A stays below 0.78 mm². The full
RTL synthesizes to 65,135 cells with 9,795 flops, and its scan netlist has
1.144 mm² of standard cells. That makes the core 2,987.5 x 1,372.1 um and
the die 3,828 x 2,213 um. The growth of 12% was measured on the routed
layout (1.286 mm² of standard cells without filler and decap), where the
first floorplan had assumed 18%. RTL freeze fixes A and with it the die. If
the cells come out far smaller, the floorplan changes (ram_cos and ram_sin
leave the strips), and the core is not filled with logic.

The logic band between the strips keeps the order of the data flow. The
capture and FIFO stand at the west edge next to the sample pads, the
sequencer and the equalizer lanes under the delay-line and tap macros, the
derotator, branch metrics and remodulator under the tables, and the ACS,
tentative decisions and traceback under the survivor macros. The output
stage stands at the east edge next to the bit pads. The cos and sin tables
sit at the west end, away from their users. Their wrapper registers stand
next to the macros, so the path from a user to the wrapper has a full
cycle for its wire. SPI, registers and the BIST sequencer sit near their
north pads, and each BIST signature register stands beside its macro.

Power grid
----------

The core grid is drawn from these shapes.

- Metal1 rails, 0.44 um, under the rows.
- TopMetal1 straps running north to south and TopMetal2 straps running east
  to west, 2.2 um wide at a pitch of 75.6 um, with via stacks down to the
  rails at each crossing.
- A core ring on TopMetal1 and TopMetal2, 10 um per net with 5 um between
  the nets, which the kit's rule TM2.bR asks beside a TopMetal2 line wider
  than 5 um, fed only by the six VDD and six VSS core pads. The core supply pins of the other pads are
  left out while the grid is drawn.
- Over each SRAM, Metal5 straps 2 um wide at a pitch of 20 um, which join
  the Metal4 supply pins of the macro to the TopMetal1 straps.
- Links 16 um wide from the north and south supply pads to the ring, VDD
  on Metal3 and VSS on TopMetal1, the layer on which the rail of each pad
  lies nearest the core. The east and west pads join the ring directly.

The static drop limit is 2% of a rail at 1.25 times the power of the
workload, which is 1.6% at the power of the workload itself, the figure
that sign-off measures. At 1.2 V that is 19.2 mV per rail.

Our first estimate of the workload's power uses the typical libraries and
the first synthesis. The read and write energies of the macros give 4.5 nJ
a symbol, 13 mW at 2.875 Msymbol/s, of which the tap macros take almost
half. The 9,867 flops take about 36 fJ a cycle at their clock pins, 41 mW.
The clock tree's wire and buffers and the logic add about 30 mW, so we plan
for about 85 mW, 71 mA per rail. The macro figures are typical-only, so
the whole is an estimate. Sign-off replaces it with the power from the
activity of the workload run.

==================================================================  =========
Term at 85 mW, worst path                                           Drop (mV)
==================================================================  =========
VDD link of a north or south pad, Metal3, about 90 um, 12 mA        6.8
Core ring between two feeds                                         2.1
TopMetal1 straps to the middle of the core, twice the mean density  6.4
Metal1 rails and via stacks                                         below 0.1
Total                                                               15.3
==================================================================  =========

That is 1.3% at the workload's power and 1.6% at 1.25 times it, against
1.6% and 2%. The VDD links are the largest term. A link that carries a
quarter of the current instead of a sixth drops 10.3 mV, which would use
up the margin, so the links are the first thing to widen or to double on
Metal4 and Metal5 if sign-off shows less margin.

Clock trees
-----------

- core_clk enters at the north pad over the gap between ram_tap0 and
  ram_ref0, near the middle of the core. One tree drives the flops, the
  clock gates and the clock pins of the ten macros, balanced together. An
  output register of a macro must capture within the 1.5 ns left after the
  macro's clock-to-output, so the skew between a macro and its wrapper
  registers is held smallest. The gated trees behind the ``clock_gate``
  cells in ``acs_array`` and ``bm_unit`` are balanced with the rest.
- smp_clk has a small tree at the west edge, fed by two clock muxes, one
  for the rising-edge flops and one for the inverted clock of the I and
  valid capture flops. The capture flops stand next to their pads. Data
  arrives 9 ns into a 20 ns half cycle, so the tree needs only a short
  insertion delay.
- spi_sclk has a small tree near its north pad, again from two clock muxes,
  for the rising-edge shifter and the falling-edge MISO flop.
- bit_clk has no tree. The divider flop drives the bit_clk pad directly and
  stands with the bit pin registers beside the east pads, so that bit_clk
  and the data pins have the same clock latency and pad delay. The pins load
  only on the core edge at which bit_clk falls, two core cycles before its
  next rising edge.

In scan the muxes switch the sample and SPI trees onto core_clk at 25 MHz,
where their skew against the core tree has a 40 ns period to fit in.

Spare cells and decap
---------------------

A spare group holds one scan flop (``sg13g2_sdfrbpq_1``), one NAND2, one
NOR2, one inverter and one mux, 101.6 um² in all. Their inputs are tied in
metal, so any of them can be wired in later by changing metal only. Each
cell must be within 200 um of a group. On a square grid the farthest point
lies half a diagonal from the nearest group, so a pitch up to 280 um
reaches all cells.

The area rule asks for more. At 1.4 mm² of final cell area, 1.5% is
21,000 um², about 207 groups, which over the 3.5 mm² of the core outside
the macros gives a grid of about 130 um. The count of groups is therefore
set by the area, and the reach follows with margin. One more group stands
beside the bit_lock output register in ``out_stage`` for the lock-polarity
change.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) make up at least 5%
of the standard-cell area, 70,000 um² at 1.4 mm². They are placed after
the clock tree and before detailed routing, first next to the lanes, the
ACS units and the clock buffers, where the switching current is highest.
Decap cells are CORE SPACER and do not count towards utilization.

Lock-polarity ECO
-----------------

After sign-off the bit_lock output becomes active-low. The change is a
metal-only ECO on the signed-off database. The net from the bit_lock
register to its pad is cut, and the inverter of the spare group beside the
register is wired in between. Only metal and via layers above Contact
change, so all layers up to and including Contact stay identical to the
signed-off GDS, which an XOR of those layers shows. The register keeps its
reset value, so the pin is high (unlocked) during and after a reset.

The inverter and its longer wire add about 35 ps to the output path of the
bit port at the slow corner (run eco-1), well within the 14 ns budget. The frozen RTL and scripts stay as they are, so
that the signed-off database can still be rebuilt. The ECO is a script on
that database, with an RTL patch in ``eco/`` that the build applies to a
copy, and it has a separate sign-off configuration with the same limits
and a table of the frozen figures.

Verification
------------

The reference model in ``model/`` comes before the RTL. ``cpm.py``
generates the 3RC multi-h waveform and the memory tables. ``channel.py``
applies the two-ray channel, carrier offsets, noise and the 12-bit
quantization. ``receiver.py`` runs the fixed-point datapath one slot at a
time in the slot order of the RTL. The model produces the tables and the
test cases of the bench.

The self-checking testbench drives only the pins of the chip. It loads the
tables over SPI, sends multi-h CPM through a two-ray channel, and checks
each output bit, its time at the pins and the clocking of the bit port.

============  ==================================================================
Run           Checks
============  ==================================================================
regs          reset values, access rules, memory window, MISO release
resets        each reset alone and together, mid-traffic, at the minimum length,
              with an access in the first cycle after each
overflow      whole pairs dropped on a full FIFO, sticky status, and from a
              burst of 120 pairs the FIFO's 8 symbols and one for each slot
              that starts during the burst, within 3
bist          self-test pass and signatures, tables loaded again after it
workload      rated rate with the source 0.1% fast, all lanes adapting in each
              symbol, prints FIGURE symbol_cycles
slow_bursty   half the rate (80 cycles a symbol) in bursts of smp_valid,
              latency constant
acquire_even  start mid-stream with an even first index, acquire
acquire_odd   start mid-stream with an odd first index, acquire, then the
              slowest start of the sweep within the acquisition time
late          LATENCY lowered until bytes are late, later bytes keep their
              time, then a byte due half the stamp range after it is queued
flip          two index flips by the host in the workload, then acquire_slow at
              60 cycles a symbol, where a flip of the lock detector waits
limits        rounding and saturation at the rated rate, then saturation at 49
              to 50 cycles a symbol, with a pair every 24.73 cycles from one
              smp_clk cycle in 5 at 43 ns (115 MHz) or in 4 at 47.55 ns
              (130 MHz)
carrier       carrier_edge and carrier_beyond, lock and NCO_FREQ against the
              offset
============  ==================================================================

The testbench serves both grades with the same runs and cases. It takes
core_clk's period from ``+period_ns`` and paces the sample source from it,
while smp_clk stays at 40 ns outside the limits run. A run gives its source's rate as a fraction of
a pair per smp_clk cycle on the 115 MHz grade (23/100 at the rated rate),
and the source scales that fraction by 8.695 ns over the core period with
integers, so that a stream takes the same core cycles a symbol at both
grades and the 115 MHz grade launches every pair in the same smp_clk cycle
as an unscaled source. Two plusargs change the pace for a trial or the
lane-count runs:

* ``+symbol_cycles=N`` sends the rated stream at N core cycles a symbol
  instead of 40.
* ``+pace_ns=P`` paces the source for a core period of P ns instead of the
  applied one. With P at 8.695 and core_clk at 7.692 ns the streams come
  13% slow, and the workload run fails with a late byte (run bench-3).

The checks are stated in units that do not change with the grade.

==================  ===========================================================
Unit                Quantities
==================  ===========================================================
core cycles         symbol periods of the streams (40 rated), LATENCY, slots,
                    latency spread, the pins 25 cycles after a datapath reset,
                    the restart bound of 10 cycles and 4 smp_clk periods after
                    a release, self-test length, the half-range byte spacing,
                    and the watchdogs (287,500 and 920,000 cycles, times the
                    cycles a symbol over 40)
symbol periods      latency figure (at most 80), acquisition time (4,086), lock
                    windows, stream lengths and flip positions
cycles a symbol     carrier offsets, in units of 1e-6 on line 13 of regs.hex,
                    and NCO_FREQ in units of 2^-23
ns                  SPI at 10 MHz, smp_clk at 25 MHz, reset lengths of 200 ns
==================  ===========================================================

SPI keeps its 10 MHz at both grades, so an SPI frame takes about 13% more
core cycles at 130 MHz. Two sections time a frame against the stream:

* In the flip run the source pauses for 120 cycles and a read and a write of
  PHASE, about 800 cycles at 115 MHz and 890 at 130 MHz. With the decision
  time of about 2,300 cycles, the bytes held back need about 3,100 and 3,200
  cycles of the 3,600 that the run sets in LATENCY.
* In the half-range section of the late run the LATENCY write starts 3,300
  cycles after the stamp of byte 0 and lands 290 cycles later at 115 MHz and
  330 at 130 MHz, well before the byte is due at 4,800 cycles.

The bench prints a carrier offset also in Hz, at the run's symbol rate, so
carrier_edge shows -2,875 Hz at 115 MHz and -3,250 Hz at 130 MHz for the same
stimulus.

Each run with traffic prints ``FIGURE latency_symbols``, the longest time
from the capture of a byte's first pair to the byte at the pins, and
``FIGURE latency_spread_cycles``, the spread counted from the stamp pair.
They must stay at most 80 and 1. The assertions
of the wrappers and units, among them the tap collision check and the loop
check in ``remod``, are active in all runs, and the runs together stay
under 40 seconds.

Sign-off runs the testbench on the RTL and the netlists with coverage and
mutants, equivalence, clock-domain crossings, timing in each mode at the
slow and fast corners with extracted parasitics and 5% OCV, port budgets,
slew, capacitance and fanout, placement, routing, antennas, the power grid
and static IR drop, and DRC and LVS. We cover the rest with short scripts:

- a scan shift simulation through all four chains,
- a short four-state simulation in which no control output is unknown
  after reset,
- the floorplan and scan check on the placed design (utilization,
  keep-outs, pad sides, macro orientation, chains, routing layers),
- the spare-cell reach and area and the decap area,
- the XOR of the layers through Contact between the signed-off and the ECO
  GDS.
