Sirsalis-DEMOD interface
========================

Sirsalis-DEMOD takes complex baseband samples of an ARTM Tier II signal
(quaternary CPM, 3RC frequency pulse, modulation indices 4/16 and 5/16
alternating) on a double-data-rate sample port, and delivers the decided bits
a byte at a time on the bit port, at a fixed latency after their samples. A
host configures it over SPI. This document gives what is seen at the pins and
in the registers. The plan gives the internal structure.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Pin
     - Dir
     - Side
     - Function
   * - core_clk
     - in
     - north
     - Core clock, 115 MHz (8.695 ns) or 130 MHz (7.692 ns) by speed grade. 25 MHz in scan mode.
   * - rst_n
     - in
     - north
     - Chip reset, active low, asynchronous.
   * - smp_clk
     - in
     - west
     - Forwarded sample clock, up to 25 MHz, asynchronous to core_clk.
   * - smp_valid
     - in
     - west
     - The sample launched with this rising edge is valid.
   * - smp_data[11:0]
     - in
     - west
     - I on the rising edge, Q on the falling edge, two's complement.
   * - bit_clk
     - out
     - east
     - Bit port clock, core_clk divided by 4, phase-aligned per byte.
   * - bit_valid
     - out
     - east
     - bit_data holds a new byte for this bit_clk period.
   * - bit_data[7:0]
     - out
     - east
     - Decided bits, earliest symbol in bits 7:6.
   * - bit_lock
     - out
     - east
     - The demodulator is locked.
   * - spi_sclk
     - in
     - north
     - SPI clock, up to 10 MHz, mode 0.
   * - spi_cs_n
     - in
     - north
     - SPI chip select, active low.
   * - spi_mosi
     - in
     - north
     - SPI data in.
   * - spi_miso
     - out
     - north
     - SPI data out. Driven only while spi_cs_n is low, high impedance
       otherwise.
   * - bist_en
     - in
     - north
     - Starts the memory self-test while high.
   * - bist_done
     - out
     - north
     - Self-test finished. Static until bist_en falls.
   * - bist_fail
     - out
     - north
     - Self-test found a fault. Valid while bist_done is high.
   * - test_mode
     - in
     - north
     - Scan mode. Held low in operation.
   * - scan_en
     - in
     - south
     - Scan shift enable, used only while test_mode is high.
   * - scan_in[3:0]
     - in
     - south
     - Scan chain inputs.
   * - scan_out[3:0]
     - out
     - south
     - Scan chain outputs. Low while test_mode is low.

Every output drives a 10 pF load, except spi_miso, which drives 5 pF. The
chip has 6 VDD and 6 VSS core supply pads and 12 I/O supply pads. Their places are listed in the plan.

Sample port
-----------

The source launches I(n) and smp_valid with the rising edge of smp_clk and
Q(n) with the following falling edge. Data changes 0 to 9 ns after the edge
that launches it and is captured on the next edge, 20 ns later at 25 MHz. The
chip captures I(n) and smp_valid on the falling edge and Q(n) on the next
rising edge. A pair (I(n), Q(n)) enters the sample FIFO at the rising edge
that captures Q(n), when the captured smp_valid was 1, and has been
transferred once that edge has passed. smp_valid may be low in any pattern.
smp_clk may stop, high or low, while no pair is being transferred.

Two pairs make one symbol, at T/2 spacing. The rated input is a symbol in 40 core
cycles, 5.75 Mb/s at 115 MHz and 6.5 Mb/s at 130 MHz. The chip sustains the rated
rate with the sample clock up to 5% fast, because a symbol slot takes 38 core
cycles with two MAC lanes. A source that is faster still fills the 16-pair FIFO. A
pair that meets a full FIFO is dropped whole and STATUS.fifo_overflow is set. The
FIFO never underflows, because a symbol starts only when two pairs are present.

While CTRL.run is 0 the FIFO discards every pair it receives or holds, and
sets no status.

Bit port
--------

bit_clk is core_clk divided by 4: high for 2 core cycles and low for 2. The
pins bit_valid, bit_data and bit_lock change only on a falling edge of
bit_clk, and the recorder samples them on the rising edge. A byte is shown for
exactly one bit_clk period with bit_valid high. bit_data keeps its last value
while bit_valid is low.

A byte holds four symbols. Symbol values map to bits as follows, with the
earliest symbol in bit_data[7:6]:

.. list-table::
   :header-rows: 1

   * - Symbol
     - -3
     - -1
     - +1
     - +3
   * - Bits
     - 00
     - 01
     - 11
     - 10

Release time
~~~~~~~~~~~~

Each pair is stamped with a 16-bit core cycle count, taken when the FIFO's
write pointer for that pair is seen in the core domain. A symbol carries the
stamp of its second pair. A byte is released at the stamp of its last symbol
plus LATENCY, in core cycles, modulo 2^16. Its bits appear at the pins at the
bit_clk falling edge of that core cycle. To make that edge fall exactly there,
the divider stretches one low phase of bit_clk by 0 to 3 core cycles before
the byte. It never shortens a phase, so every half period is at least two
core cycles. Between bytes bit_clk runs at exactly core_clk/4. Bytes are at
least 112 core cycles apart at the rated rate.

From the rising edge of smp_clk that captures the stamp pair's Q to the
bit_clk falling edge that presents the byte, the latency is LATENCY plus
2.0 to 3.0 core cycles, the pointer synchronizer's offset, so it is
constant to one core cycle. The bench's workload run measures this range
at both grades (run signoff-5). With smp_valid in bursts only the
stamp pair keeps this latency, since the other pairs of a byte may arrive
earlier. The start taps delay the stream by four symbols, so the bits released
at a byte's stamp are those of the four symbols before the stamp's. At a
steady rate the first pair of the byte's last symbol is captured 4.5 symbol
periods before the stamp pair, and that of its first symbol 7.5 symbol
periods before. Counted from a symbol's first pair, the latency is therefore
LATENCY plus the offset plus 4.5 to 7.5 symbol periods, by the symbol's
place in its byte.

The host sets LATENCY for the symbol rate so that every byte is decided
before its release time. The plan derives the value. The reset value of
2,880 cycles is 72 symbol periods at the rated rate, at which the last
symbol of a byte leaves 76.6 symbol periods after its first pair and the
first symbol 79.6.

A byte that is decided after its release time is late. The test is wrap-safe:
a byte is late when (now - due) modulo 2^16 lies in 1 to 32767. A byte that
is still 1 to 3 cycles from its time at a bit_clk falling edge cannot be
aligned and counts as late too, so a byte must be decided at least 4 cycles
before its time. A late byte is dropped, STATUS.late_byte is set, and the next byte that can meet its time is
shown. So a LATENCY that is too small loses bytes visibly and never shifts the
time tags.

A symbol is decided only once the traceback has passed it, so the bytes of
about the last 56 symbols of a stream leave only when later samples follow.

Lock
~~~~

The lock detector sums the growth of the best path metric over a window of
LOCK_WINDOW[7:0] symbols. The window is locked when the sum reaches
LOCK_WINDOW[7:0] times LOCK_THRESH, that is when the mean growth reaches the
threshold. A window length of 0 turns the detector off. bit_lock follows the last
window. When CTRL.acq_en is 1 and LOCK_WINDOW[15:8] windows in a row are
unlocked, the detector flips the index phase, and at the next such event the
sample phase, alternately. PHASE shows the bits.

Symbol 0 after a datapath reset has no earlier best metric, so the first
window holds the growth of symbols 1 to LOCK_WINDOW[7:0], and window w ends
at symbol w times LOCK_WINDOW[7:0]. A flip at the end of a window that ends
at symbol m takes effect from symbol m+4. A new length written while the
demodulator runs applies to the window under way, which ends when its count
reaches the new length, or after its 8-bit count wraps if it has passed it.

Each flip with CTRL.adapt_en at 1 also restarts the taps in the first slot
that starts after it, and overwrites what the host wrote. Flips are counted
from the datapath reset. After flip k the 24 taps are:

========================  ====================================================
k mod 8                   taps
========================  ====================================================
1, 2, 3, 0                1.0 on tap 8 (window word ``00004000``)
4, 5, 6, 7                -1/8, 5/8, 5/8, -1/8 on taps 7 to 10 (``0000F800``,
                          ``00002800``, ``00002800``, ``0000F800``)
========================  ====================================================

Every other tap is 0, and so are the extra fraction bits. A PHASE write
leaves the count. The restart slot and the seven slots after it do not
adapt. With the reset values, one pass over the eight restart patterns and
phase pairs takes 4,080 symbols.

The acquisition time at the bench's Eb/N0 of 20 dB is 4,086 symbol periods
from the first sample pair to the rise of bit_lock, for a stream at any
timing offset and either index parity whose search locks in its first pass.
Over the model's sweeps 831 of 832 starts did. Noise can spoil a pass, and
the search then locks one pass, 4,080 symbols, later. The one such start of
the sweeps locked at symbol 6,123, the worst case seen.

SPI port
--------

The port uses SPI mode 0: MOSI is sampled on the rising edge of spi_sclk and
MISO changes on the falling edge, most significant bit first. spi_cs_n must
fall at least 50 ns before the first rising edge of spi_sclk and stay high for
at least 100 ns between frames.

MISO drives at most 10 ns after spi_cs_n falls and is high impedance at most
10 ns after it rises, into the 5 pF of one host input and its trace. The host
can therefore share MISO with other devices as long as it leaves 10 ns between
one device's chip select rising and the next one's falling.

A frame starts with a command byte. Bit 7 is 1 for a read and 0 for a write,
and bits 6:0 give the register address. A write frame carries 16-bit words
after the command. Each word writes the register at the current address, and
the address then increments by one. At WIN_DATA the address does not
increment, and the memory window advances instead, so a burst of words at
WIN_DATA fills consecutive memory words. A read frame has 8 turnaround bits
after the command, during which MISO is 0, and then 16-bit words with the same
address rule. A word that is cut short by spi_cs_n rising is dropped, and has
no effect.

Registers
---------

Registers are 16 bits wide. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 10 60

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x5D31
     - Chip identifier.
   * - 0x01
     - CTRL
     - RW
     - 0x0000
     - [0] run, [1] dp_reset, [2] adapt_en, [3] carrier_en, [4] acq_en.
   * - 0x02
     - STATUS
     - RO, W1C
     - 0x0000
     - [0] fifo_overflow, [1] late_byte, [2] lock, [3] running, [4] win_err,
       [8] bist_done, [9] bist_fail. Bits 0, 1 and 4 are sticky and cleared
       by writing 1. Bit 3 is high while CTRL.run is 1 and CTRL.dp_reset
       is 0.
   * - 0x03
     - PHASE
     - RW
     - 0x0000
     - [0] index_phase: symbol n uses h = 4/16 when n + index_phase is even.
       [1] sample_phase: symbols start on pairs whose parity, counted from
       the start of the run, equals this bit, so a change drops one pair
       and symbols start one T/2 later. A run starts when CTRL.run is set or
       a datapath reset ends, whether CTRL.run was 0 or 1 during it. The
       lock detector toggles both bits. A datapath reset keeps them, and
       they take writes while it is set.
   * - 0x04
     - MU
     - RW
     - 0x0002
     - [3:0] step exponent k. The LMS step is 2^-(k+4).
   * - 0x05
     - LOOP_KP
     - RW
     - 0x0003
     - [3:0] proportional gain of the carrier loop, as a right shift.
   * - 0x06
     - LOOP_KI
     - RW
     - 0x000A
     - [4:0] integral gain of the carrier loop, as a right shift.
   * - 0x07
     - LATENCY
     - RW
     - 0x0B40
     - Release latency in core cycles (2,880).
   * - 0x08
     - LOCK_THRESH
     - RW
     - 0x073A
     - Mean best-metric growth per symbol that counts as locked, in units
       of 2^-12 (1,850).
   * - 0x09
     - LOCK_WINDOW
     - RW
     - 0x02FF
     - [7:0] symbols in a lock window, [15:8] unlocked windows before a
       flip.
   * - 0x0A
     - CONFIG
     - RO
     - 0x2602
     - [1:0] MAC_LANES, [15:8] cycles per symbol slot (72/MAC_LANES + 2).
   * - 0x0B
     - NCO_FREQ
     - RO
     - 0x0000
     - Carrier offset as the loop's integral, signed, in 2^-24 cycles per
       T/2 sample and saturated to 16 bits. An offset of f Hz at a symbol
       rate of R reads round(2^23 f / R), 0.343 Hz per LSB at 2.875 Msym/s.
       For an offset within the pull-in range it wanders while the search
       is unlocked, and settles within 512 of that value about 600 symbols
       after lock. It reads 0 while carrier_en is 0.
   * - 0x0C
     - SYMBOLS
     - RO
     - 0x0000
     - Symbols started since the datapath left reset, modulo 2^16.
   * - 0x10
     - WIN_SEL
     - RW
     - 0x0000
     - [3:0] memory of the window (table below).
   * - 0x11
     - WIN_ADDR
     - RW
     - 0x0000
     - [8:0] word address. A write also restarts the chunk count. The
       address wraps to 0 after the last word of the selected memory.
   * - 0x12
     - WIN_DATA
     - RW
     - 0x0000
     - 16-bit chunks of the selected word, least significant first. After
       the last chunk of a word the word is written (or the next one read)
       and WIN_ADDR increments.
   * - 0x14 to 0x1D
     - BIST_SIG0 to BIST_SIG9
     - RO
     - 0x0000
     - Signature of each memory after the self-test, in the window's order.

Writing CTRL.run from 0 to 1 starts the demodulator at the next symbol. A run
of 0 stops new symbols at once and leaves the datapath's state as it is.

Memory window
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - WIN_SEL
     - Memory
     - Words
     - Chunks
     - Contents
   * - 0, 1
     - ram_tap0, ram_tap1
     - 256
     - 2
     - Even and odd equalizer taps. Word j holds tap 2j (2j+1): I in bits
       15:0, Q in 31:16, Q2.14.
   * - 2, 3
     - ram_dly0, ram_dly1
     - 256
     - 3
     - Delay line. Word n mod 256 holds symbol n's two samples.
   * - 4, 5
     - ram_surv0, ram_surv1
     - 512
     - 4
     - Survivor words of even and odd symbols.
   * - 6, 7
     - ram_ref0, ram_ref1
     - 512
     - 2
     - Pulse and reference tables for h = 4/16 and h = 5/16.
   * - 8, 9
     - ram_cos, ram_sin
     - 256
     - 1
     - Cosine and sine of 2 pi p / 256, Q1.15.

The window is served only while CTRL.run is 0. While the demodulator runs, a
window write is dropped, a window read returns 0, and STATUS.win_err is set.
So the host and the datapath never meet on a memory. A dropped window access
leaves WIN_ADDR and the chunk count as they were. A tap written through
the window also clears that tap's extra fraction bits, so the filter uses
exactly the written value. The host loads ram_ref0, ram_ref1, ram_cos,
ram_sin and the taps after every power-up and after every self-test.

The words of ram_ref0 and ram_ref1 hold I in bits 15:0 and Q in 31:16,
Q1.15. The index aidx = 0 to 3 stands for the symbol values -3, -1, +1
and +3. Sample k of symbol n lies at t = n + 1/4 + k/2 symbol periods,
phi(t) is the phase of the exact signal, and theta(n) is the phase before
symbol n. The tables are laid out as follows:

* Pulse table: word 4 aidx + k holds 0.5 p(k), k = 0 to 3, for a symbol of
  that value. p is the least-squares solution of smallest norm that fits,
  over every history of three symbols at both index phases, exp(j phi(t))
  at sample k (0 and 1) of symbol n as
  exp(j theta(n)) p_n(k) + exp(j theta(n-1)) p_(n-1)(k+2), where p_n is the
  pulse of symbol n's value and index. The system is rank-deficient, and
  another solution of it reaches 3.6 and clips in Q1.15, after which the
  trellis decodes wrongly.
* Reference table: word 256 + 2 (16 aidx(n-2) + 4 aidx(n-1) + aidx(n)) + k
  holds 0.5 exp(j(phi(t) - theta(n-2))) at sample k of symbol n, given the
  values of symbols n-2, n-1 and n. The table of symbol n's own index is
  used.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Tap read for the filter and tap update write
     - The update of a slot completes before the filter of that slot reads
       the same tap, so a filter sees every update handed over up to the
       start of its slot. The two ports of a tap memory never address one
       word in the same cycle.
   * - Survivor write and traceback read
     - The write of a symbol's survivor word and a traceback read never use
       one memory in the same cycle. A traceback reads only words of symbols
       that were written in an earlier slot.
   * - Branch metrics and remodulator on one table memory
     - Each has fixed cycles in the symbol slot (the remodulator first, the
       branch metrics after), so they never meet.
   * - SPI and the datapath on a memory
     - The window is served only while stopped (above).
   * - SPI and the datapath on a register
     - A register write takes effect at the next symbol slot for every field
       the datapath reads. PHASE written in the same cycle as a flip by the
       lock detector takes the written value.
   * - FIFO full
     - The arriving pair is dropped whole, STATUS.fifo_overflow is set.
   * - FIFO empty
     - No symbol starts. There is no underflow.
   * - Late byte
     - Dropped, STATUS.late_byte set (above).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - Reset
     - Clears
     - Minimum length
     - Ports during and after
   * - rst_n low
     - Everything: registers to their reset values, FIFO, datapath, bit
       port, SPI shifter, self-test.
     - 200 ns, with core_clk running
     - bit_clk, bit_valid, bit_data and bit_lock are low. MISO is high
       impedance unless spi_cs_n is low, and then 0. A SPI frame that was
       under way when rst_n rose is ignored to its end, and the next frame
       after spi_cs_n has been high is served. The FIFO takes pairs from the
       first smp_clk rising edge after its reset synchronizer releases,
       3 smp_clk edges after rst_n rises.
   * - CTRL.dp_reset = 1
     - FIFO (both sides), sequencer, equalizer state, carrier loop, trellis,
       output packing and the cycle counter. Registers, memories, SPI and
       the bit_clk divider keep running.
     - 200 ns (set, wait, clear)
     - At the next bit_clk falling edge bit_valid, bit_data and bit_lock go
       low. bit_clk keeps its period. No pair enters the FIFO while the bit
       is set.
   * - spi_cs_n high
     - The SPI shifter and its bit count.
     - 100 ns
     - MISO is high impedance. The next falling edge of spi_cs_n starts a
       new frame at its command byte.

rst_n, the datapath reset and spi_cs_n are held off the internal logic in scan
mode, where rst_n alone resets every flop.

Scan mode
---------

With test_mode high the sample and SPI domains run on core_clk. With scan_en
low every flop then takes the rising edge of core_clk and the chip works as in
operation, with these differences at the pins:

* The sample port takes smp_data and smp_valid on every rising edge of
  core_clk. An edge writes a pair into the FIFO when smp_valid was high on the
  edge before, with the data of that edge as I and its own data as Q. A source
  therefore sends I with smp_valid high on one edge and Q on the next.
* The SPI port takes a MOSI bit on every rising edge of core_clk, and MISO
  changes on the same edge, so the host reads each bit after the edge that
  takes the MOSI bit of the same position. spi_cs_n only enables MISO. A frame
  starts on the first rising edge after test_mode rises, or after rst_n rises
  in scan mode, and lasts until test_mode falls. The first word of a read
  frame is not defined, because the turnaround is shorter than the transfer
  to core_clk, so the host starts reading one address early.
* scan_out carries the chains of the netlist and is not defined in the RTL.

test_mode may rise while core_clk, smp_clk and spi_sclk are low, and fall
while core_clk is high and smp_clk and spi_sclk are low, with spi_cs_n high
and scan_en low. The clock multiplexers then make no extra rising edge, and
the chip keeps its state across the change. With scan_en high the flops shift
along the chains.

Self-test
---------

Raising bist_en runs a march test on all ten memories at the core clock, with
every read checked and compacted into a 16-bit signature register for each
memory. bist_done rises when every memory has been tested, and bist_fail is
high with it if any read was wrong. Both stay until bist_en falls. The test
overwrites every memory, so the tables must be loaded again after it. The
demodulator must be stopped (CTRL.run = 0) while bist_en is high.

March
~~~~~

All ten memories are tested at once, with one operation on every memory in
each core cycle. A common address counter runs over 512 addresses. A memory
of 256 words takes part while the address is below 256 and is idle for the
rest of each element, so its operations keep the same order. The test is
March C- run twice, first on a solid background (b = 0) and then on a
striped one (b = 1).

.. list-table::
   :header-rows: 1

   * - Element
     - Addresses
     - Operations
   * - M0
     - ascending
     - write 0
   * - M1
     - ascending
     - read 0, write 1
   * - M2
     - ascending
     - read 1, write 0
   * - M3
     - descending
     - read 0, write 1
   * - M4
     - descending
     - read 1, write 0
   * - M5
     - ascending
     - read 0

Ascending runs from address 0 to 511 and descending from 511 to 0. For data
d, bit i of the written or expected word is d when i is even and d XOR b when
i is odd. Every 16-bit chunk of a word is then 0x0000 or 0xFFFF on the solid
background, and 0xAAAA or 0x5555 on the striped one. The tap memories are
written through port B and read through port A.

Each address takes ten operations per background, so the test takes
2 x 10 x 512 = 10,240 cycles. It leaves data 0 of the striped background in
every word, which is 0xAAAA in each chunk. While the test runs the memories
ignore the window, and what a window read returns is not defined.

Signatures
~~~~~~~~~~

Every read of M1 to M5 on both backgrounds is compared with its expected
word in all bits, and a mismatch sets the memory's fail flag. The read is
also folded to 16 bits and compacted into the memory's signature register S,
in the order of the operations. Writes are not compacted. A memory of 512
words compacts 5,120 reads and one of 256 words 2,560.

The fold F is the XOR of the word's 16-bit chunks C0 (bits 15:0) to C3 (bits
63:48), as far as the word has them. Chunk Ck for k > 0 is rotated left by
2k - 1 bits within its 16 bits::

   F = C0 ^ rotl(C1, 1) ^ rotl(C2, 3) ^ rotl(C3, 5)

S is a 16-bit register in Galois form on the primitive polynomial
x^16 + x^14 + x^13 + x^11 + 1 ("Implementacija generatorja psevdo-naključnih
števil", section 2.1.1, table 1), with seed 0. Each compacted read shifts it
left by one bit and adds F::

   S = ((S << 1) & 0xFFFF) ^ (S[15] ? 0x6801 : 0) ^ F

The host reads S of memory k as BIST_SIGk at address 0x14 + k, in the
window's order. It is one 16-bit word with S[15] first on MISO, as for every
register. The signature registers are cleared by rst_n and at the start of
every test. They change while a test runs, and hold their value from the
rise of bist_done until the next test starts, also after bist_en has fallen.
The reference model (model/bist.py) gives these fault-free values.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Memory
     - Word bits
     - Words
     - Signature
   * - BIST_SIG0
     - 0x14
     - ram_tap0
     - 32
     - 256
     - 0x4273
   * - BIST_SIG1
     - 0x15
     - ram_tap1
     - 32
     - 256
     - 0x4273
   * - BIST_SIG2
     - 0x16
     - ram_dly0
     - 48
     - 256
     - 0xC452
   * - BIST_SIG3
     - 0x17
     - ram_dly1
     - 48
     - 256
     - 0xC452
   * - BIST_SIG4
     - 0x18
     - ram_surv0
     - 64
     - 512
     - 0xADE2
   * - BIST_SIG5
     - 0x19
     - ram_surv1
     - 64
     - 512
     - 0xADE2
   * - BIST_SIG6
     - 0x1A
     - ram_ref0
     - 32
     - 512
     - 0xADE2
   * - BIST_SIG7
     - 0x1B
     - ram_ref1
     - 32
     - 512
     - 0xADE2
   * - BIST_SIG8
     - 0x1C
     - ram_cos
     - 16
     - 256
     - 0xC452
   * - BIST_SIG9
     - 0x1D
     - ram_sin
     - 16
     - 256
     - 0xC452

Note that on the solid background a 32- or 64-bit word folds to 0 for both
data values, and a read that is wrong in every bit of such a word folds to
the good value. The fail flags compare whole words, so bist_fail is the
verdict of the test. The signatures show which memory failed and let a tester
check the test itself.

Status timing
~~~~~~~~~~~~~

bist_en passes a two-flop synchronizer on core_clk. We count the first
rising edge of core_clk that samples bist_en high as edge 1.

* At edge 3 the test starts at M0, and at edge 4 the signature registers and
  fail flags are cleared.
* At edge 10,248 bist_done rises, and bist_fail rises with it when any fail
  flag is set. bist_fail is never high while bist_done is low.
* Counting the first edge that samples bist_en low as edge 1, bist_done and
  bist_fail fall at edge 3, and a test that has not finished stops. The next
  rise of bist_en starts a new test at M0.

A change of bist_en close to an edge can take one cycle more through the
synchronizer. STATUS bits 8 and 9 show bist_done and bist_fail. rst_n clears
both, the fail flags and the signature registers at once, and stops a test.
If bist_en is still high when rst_n is released, a new test starts.
