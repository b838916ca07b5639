Sirsalis-DEMOD integration notes
================================

Sirsalis-DEMOD is delivered as one flat chip, ``sirsalis_chip``, in IHP
SG13G2. The die is 3,828 x 2,213 um, and the GDS outline is the die itself,
with the seal ring drawn inside it. A ring of 68 I/O cells sits 140 um in
from the die edge, and each has its 70 um bond pad on the outside. The core
runs at 1.2 V and the pads at 3.3 V. The pins and registers are specified
in the interface document, and the plan gives the internal structure.

The chip comes in two speed grades of the same RTL, pins, pads and
outline: the 115 MHz grade (core_clk at 8.695 ns) and the 130 MHz grade
(core_clk at 7.692 ns). Each grade has a layout of its own,
since the 130 MHz grade's flow places the four 512-word memories' read
registers at their pin edge, clocks those memories earlier and repairs
with more margin (runs/grade-130-closure-2.rst). Make builds the 115 MHz
grade in build/ and the 130 MHz grade in build/grade_130/ (``GRADE=130``).

For each grade we hand over two builds. The signed-off build is the
design at that grade. The ECO build is the same layout with
bit_lock made active-low by a metal-only change, described at the end.
Both have the same pads, outline and views. The GDS that ships is the ECO
build's, for both grades, because the board expects the active-low lock.
The ECO is wired again on the 130 MHz grade's own routed database, not
copied from the 115 MHz grade: the two layouts differ from the first
layer up, so a metal change drawn for one would not fit the other. The
signed-off build of each grade stays as the reference that its ECO is
held to.

=============  ===========================  ===========================================
Grade          Sign-off configurations      GDS that ships
=============  ===========================  ===========================================
115 MHz        sirsalis, sirsalis_eco       build/eco/gds/sirsalis_chip.gds
130 MHz        sirsalis_130,                build/grade_130/eco/gds/sirsalis_chip.gds
               sirsalis_130_eco
=============  ===========================  ===========================================

Telling the grades apart
------------------------

Nothing on the pins tells the grades apart: they have the same function,
registers and ID (0x5D31 at address 0x00), and the 130 MHz grade runs at
115 MHz too. The grade is fixed by the mask set, and neither layout
carries a drawn grade mark, so the package marking and the ordering code
must carry it. A tester can screen a part for the 130 MHz grade by
running the self-test and the workload at 7.692 ns, but a 115 MHz part
that passes such a test is still a 115 MHz part, since it was not timed
at that clock. The host must be told the grade by the board's
configuration, not read it from the chip.

Supplies
--------

============  ====  ===================  =========  ==================================
Supply        Pads  Cell                 Nominal    Sides
============  ====  ===================  =========  ==================================
VDD (core)    6     sg13g2_IOPadVdd      1.2 V      west 1, east 1, north 2, south 2
VSS (core)    6     sg13g2_IOPadVss      0 V        west 1, east 1, north 2, south 2
IOVDD (pads)  6     sg13g2_IOPadIOVdd    3.3 V      east 1, north 3, south 2
IOVSS (pads)  6     sg13g2_IOPadIOVss    0 V        east 1, north 2, south 3
============  ====  ===================  =========  ==================================

The timing views cover the core at 1.08, 1.2 and 1.32 V and the pads at
3.0, 3.3 and 3.6 V.

- The core grid is fed only by the six VDD and six VSS pads, through a core
  ring on TopMetal1 and TopMetal2. Every one of them must be bonded, since
  the static drop was judged with all twelve feeding the ring.
- The static drop limit is 2% of a rail at 1.25 times the power of the
  heaviest workload, which is 1.6% at the workload's own power. Sign-off
  measured that workload, at the typical corner, as follows.

  =======  =========  =============  =============  =====================
  Grade    Power      Drop on VDD    Drop on VSS    Run
  =======  =========  =============  =============  =====================
  115 MHz  57.6 mW    1.16%          0.43%          release-2
  130 MHz  65.2 mW    1.29%          0.49%          grade-130-signoff
  =======  =========  =============  =============  =====================

- The I/O cells join their four supply rails by abutment round the ring, so
  the I/O supply pads feed every pad driver.

Pads
----

The pad list below is read from the routed layout by
``scripts/pad_list.tcl`` (``make pads``). The script fails, and writes
nothing, unless every pad drives or receives the port of its bond pad, each
side holds the floorplan's order, and the counts match the pin-out: 14
sample port pads on the west, 11 bit port pads on the east, 19 control,
test and status pads on the north and south, and 24 supply pads. The
closest bond pads are 90 um apart, centre to centre, in the signal groups
of the north and south sides.

Signal pins of the LEF are drawn on Metal5 of the bond pads, and supply
pins on TopMetal2.

.. include:: pads.rst

Board loads and port budgets
----------------------------

Every input is timed as driven by an sg13g2_IOPadOut16mA, a board driver of
the same pad family. Delays are counted from the clock at its pin, and the
bit port is timed against bit_clk as it leaves its own pad.

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 34 10

   * - Ports
     - Modes
     - Reference
     - Budget
     - Load
   * - smp_data[11:0]
     - func, bist
     - both edges of smp_clk
     - input 0 to 9 ns of each 20 ns half cycle
     -
   * - smp_valid
     - func, bist
     - rising edge of smp_clk
     - input 0 to 9 ns
     -
   * - bit_data[7:0], bit_valid, bit_lock
     - func, bist
     - bit_clk at its pin
     - output 0 to 14 ns of the bit_clk period (34.78 ns at 115 MHz,
       30.768 ns at 130 MHz)
     - 10 pF
   * - spi_mosi
     - func, bist
     - spi_sclk
     - input 0 to 50 ns of 100 ns
     -
   * - spi_miso
     - func, bist
     - falling edge of spi_sclk
     - output 0 to 50 ns of 100 ns
     - 5 pF
   * - spi_cs_n
     - func, bist
     - asynchronous
     - falls at least 50 ns before the first spi_sclk edge. MISO drives
       within 10 ns of its fall and releases within 10 ns of its rise.
     -
   * - scan_en, scan_in[3:0], scan_out[3:0], bist_done, bist_fail
     - func, bist
     - core_clk
     - input and output 0 to half the period, 4.35 ns at 115 MHz and
       3.85 ns at 130 MHz. bist_done and bist_fail are static and may take
       four core cycles.
     - 10 pF
   * - rst_n
     - func, bist
     - asynchronous
     - asserts at once, released through a synchronizer in each domain
     -
   * - test_mode, bist_en
     - func, bist
     - static
     - held for the whole of a mode
     -
   * - every port
     - scan
     - core_clk at 40 ns
     - input and output 0 to 10 ns (tester strobes)
     - 10 pF, spi_miso 5 pF

Outputs drive the loads of the last column in every mode. spi_miso drives
5 pF, one SPI host input and its trace, and is high impedance while
spi_cs_n is high, so the SPI bus can be shared.

Clocks
------

==========  ========  =========================  =========  ===========  ============================================
Clock       Pad       func (115 MHz, 130 MHz)    bist       scan         Source
==========  ========  =========================  =========  ===========  ============================================
core_clk    north     8.695 ns, 7.692 ns         as func    40 ns        board
smp_clk     west      40 ns, both edges          40 ns      core_clk     forwarded with the samples
spi_sclk    north     100 ns (10 MHz)            100 ns     core_clk     SPI host, may run outside this chip's frames
bit_clk     east      34.78 ns, 30.768 ns        as func    160 ns       output, core_clk divided by 4
==========  ========  =========================  =========  ===========  ============================================

The three input clocks are asynchronous to each other. smp_clk may stop,
high or low, once the rising edge that captures the last pair's Q has
passed, and a stop does not move the release of any byte. A byte leaves
at a fixed latency after the edge that captures its stamp pair's Q, which
the interface gives under "Release time". bit_clk is high for two core
cycles and low for two, and before each byte one low phase is stretched by 0 to 3
core cycles so that the byte leaves at its exact time. No half period is
ever shorter than two core cycles, 17.39 ns at 115 MHz and 15.38 ns at
130 MHz, and the recorder samples the bit pins on the rising edge of
bit_clk. At 40 core cycles a symbol the 115 MHz grade carries 5.75 Mb/s
and the 130 MHz grade 6.5 Mb/s; the sample port, SPI and scan shift are
the same for both.

Resets
------

All resets assert asynchronously. Their minimum lengths are those of the
interface document:

=====================  =======================================================
Reset                  Minimum
=====================  =======================================================
rst_n low              200 ns with core_clk running, 23 core cycles and 5
                       smp_clk periods
CTRL.dp_reset set      200 ns (write 1, wait, write 0)
spi_cs_n high          100 ns between frames
spi_cs_n to spi_sclk   falls at least 50 ns before the first spi_sclk edge
=====================  =======================================================

While rst_n is low, bit_clk, bit_valid, bit_data and bit_lock are low (bit_lock
is high in the ECO build), and spi_miso is high impedance unless spi_cs_n
is low. The sample FIFO accepts
pairs from 3 smp_clk edges after rst_n rises. A frame that is under way
when rst_n rises is ignored to its end. After reset the host loads the
tables over SPI before it sets CTRL.run.

Scan
----

Four balanced chains of 2,456 flops each run from scan_in[3:0] to
scan_out[3:0] on the south side. Every flop of the design is in a chain,
the wrapper registers round the SRAMs included. The SRAM macros and the
spare flops are not.

- Raise test_mode while core_clk, smp_clk and spi_sclk are low. The clock
  multiplexers then put the sample and SPI domains on core_clk, and every
  flop takes its rising edge.
- Run core_clk at up to 25 MHz. With scan_en high the chains shift, and
  with scan_en low they capture. A load takes 2,449 cycles, 98 us.
- rst_n resets every flop directly in test mode. Change it only while
  core_clk is stopped, and hold it high through shift and capture.
- scan_en acts only while test_mode is high, and scan_out is low while
  test_mode is low.
- Lower test_mode while core_clk is high, smp_clk and spi_sclk are low,
  spi_cs_n is high and scan_en is low, so the multiplexers make no extra
  edge.

The chains were stitched by location and appear only in the netlist view.
No test patterns come with the views. The chains were shifted in
simulation, but capture was not simulated.

Memory self-test
----------------

The self-test runs March C- on all ten SRAMs at the core clock, twice, with
a solid and a column-striped data background. It is used as follows.

- The host clears CTRL.run, and bist_en is raised. bist_en is synchronized
  to core_clk, so it can come from a tester or a board pin.
- After about 10,240 core cycles (89 us at 115 MHz, 79 us at 130 MHz)
  bist_done rises, with bist_fail high if any read was wrong. Both stay
  until bist_en falls, so a tester can read them long after.
- BIST_SIG0 to BIST_SIG9 give each macro's signature over SPI, as the
  interface document describes under "Self-test" and "Registers".
- The test overwrites every macro, so the host loads the tables again
  before it sets CTRL.run.

Views
-----

``make views`` writes the 115 MHz grade's views to build/views and its
ECO build's to build/views_eco; ``make views GRADE=130`` writes the
130 MHz grade's to build/grade_130/views and build/grade_130/views_eco.
Each timing model is written in a run of its own, with one corner's
libraries loaded, since a model written with several corners loaded takes
the slow delays for all of them. core_clk to bit_lock, at the smallest
load and slew of the tables:

=========================  ===========  ===========
Views                      Slow model   Fast model
=========================  ===========  ===========
115 MHz (release-1)        4.94 ns      2.06 ns
130 MHz                    4.79 ns      2.11 ns
130 MHz, ECO               5.11 ns      2.24 ns
=========================  ===========  ===========

Each grade's SDC files carry its own core period and the bounds derived
from it.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Built from
   * - GDS
     - sirsalis_chip.gds
     - the routed DEF merged with the kit's cell layouts, the kit's seal
       ring, the kit's top-metal fill and our own tiled fill of Activ,
       GatPoly and Metal1 to Metal5
   * - LEF
     - sirsalis_chip.lef
     - an abstract of the routed database
   * - Liberty
     - sirsalis_chip_slow.lib, sirsalis_chip_typ.lib,
       sirsalis_chip_fast.lib
     - timing models of the func mode at slow (1.08 V, 125 C), typical
       (1.2 V, 25 C) and fast (1.32 V, -40 C), from the routed database
       with extracted parasitics
   * - Netlist
     - sirsalis_chip.v
     - the routed database, without bond pads, corner cells, I/O fillers
       and filler cells
   * - SPEF
     - sirsalis_chip.spef
     - extraction with the kit's nominal rules, one file for every corner
   * - SDC
     - func.sdc, bist.sdc, scan.sdc
     - the constraints of each mode as read with the routed database, with
       propagated clocks

The timing models carry no path exceptions. The multicycle paths of the bit
port and of bist_done and bist_fail, and the bounds on spi_cs_n and rst_n,
are in the SDC of each mode and must be applied with the models. The bist
mode times like func with bist_en high, and the scan mode is given by its
SDC alone.

Each grade's signed-off build comes from the RTL through ``make gds``
(``make gds GRADE=130``). Both grades and their ECOs passed the whole
sign-off on the layouts of commit a55206f (runs/signoff-4.rst). The last
release run at the release bars is release 1.2's (runs/release-3.rst),
whose layouts predate the RTL changes of that commit.

Design rules
------------

The GDS files of both grades pass the kit's main and density DRC rules in
sign-off. The
kit's bond pad on its I/O cell breaks the recommended rule Pad.fR, which
sign-off notes. The kit's extra rules were run on the ECO's GDS in
overlapping tiles (runs/extra-drc-3.rst), and on the 130 MHz grade's
ECO GDS too (runs/grade-130-signoff.rst). On both they find the same two
recommended pad rules broken, both inside the kit's cells:

* Pad.kR. Each bond pad holds 144 TopVia2 cuts under its opening.
* Pad.d1R. The bond pad's opening lies 8.14 um from the Activ of the I/O
  cell that it abuts, where 11.2 um is recommended.

Both concern the stress of wire bonding on what lies under and beside
the pad, so the assembly house should be told of them.

Lock-polarity ECO
-----------------

In the ECO build bit_lock is active-low. It is low while the demodulator
is locked, and high in reset, after a datapath reset and while unlocked.
Every other pin behaves as in the signed-off build.

The change is a metal-only ECO on the signed-off routed database. The
inverter of the spare group beside the bit_lock register is wired between
the register and the bit_lock pad. No cell is added, removed, moved or
resized, and every layer up to and including Contact is identical to the
signed-off GDS, which an XOR of those layers shows. The ECO has its own
sign-off configuration, signoff/sirsalis_eco.toml, with the same limits
and a table of what must stay frozen.

The ECO build's views are written by the same steps from the ECO's routed
database. Its RTL is the RTL with eco/bit_lock.patch applied. The pad
list is the same for both builds. On the layouts of commit a55206f the
spare inverter used stands 15.8 um from the lock register, and the ECO
build passed its whole sign-off (runs/signoff-4.rst). In the 115 MHz
grade's timing models the bit_lock arc grows by up to 66 ps at the slow
corner and 29 ps at the fast one, far inside the 14 ns budget of the bit
port.

The 130 MHz grade carries the same change, made by the same scripted ECO
stage on the grade's own routed database, with its own sign-off
configuration, signoff/sirsalis_130_eco.toml. On the layouts of commit
a55206f the spare inverter used is 13.3 um from the lock register, and
the bit_lock arc grows by up to 0.21 ns at the slow corner and 83 ps at
the fast one. The bit port keeps +1.401 ns of setup on bit_lock at
sign-off. Its layers through Contact equal the grade's signed-off GDS,
and it passed its whole sign-off (runs/signoff-4.rst).
