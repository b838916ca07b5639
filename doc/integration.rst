Sirsalis-DEMOD integration notes
================================

Sirsalis-DEMOD is delivered as one flat chip, ``sirsalis_chip``, in IHP
SG13G2. The die is 3,828 x 2,213 um, and the GDS outline is the die itself,
with the seal ring drawn inside it. A ring of 68 I/O cells sits 140 um in
from the die edge, and each has its 70 um bond pad on the outside. The core
runs at 1.2 V and the pads at 3.3 V. The pins and registers are specified
in the interface document, and the plan gives the internal structure.

We hand over two builds. The signed-off build is the frozen design. The ECO
build is the same layout with bit_lock made active-low by a metal-only
change, described at the end. Both have the same pads, outline and views.
The GDS that ships is the ECO build's, because the board expects the
active-low lock. The signed-off build stays as the reference that the ECO
is held to.

These builds are of the 115 MHz grade, release 1.1. A 130 MHz grade of the
same RTL, pins and outline is being prepared in build/grade_130/
(``GRADE=130``). It is not signed off, and its views are not for
integration yet.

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
  measured 57.6 mW for that workload, with a drop of 1.16% on VDD and 0.43%
  on VSS (run release-1).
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
     - output 0 to 14 ns of the 34.8 ns period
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
     - input and output 0 to 4.35 ns, half the period. bist_done and
       bist_fail are static and may take four core cycles.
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

==========  ========  ==================  =========  ===========  ================================
Clock       Pad       func                bist       scan         Source
==========  ========  ==================  =========  ===========  ================================
core_clk    north     8.695 ns (115 MHz)  8.695 ns   40 ns        board
smp_clk     west      40 ns, both edges   40 ns      core_clk     forwarded with the samples
spi_sclk    north     100 ns (10 MHz)     100 ns     core_clk     SPI host, only inside frames
bit_clk     east      34.78 ns            34.78 ns   160 ns       output, core_clk divided by 4
==========  ========  ==================  =========  ===========  ================================

The three input clocks are asynchronous to each other. smp_clk may stop
while no sample pair is in transfer. bit_clk is high for two core cycles
and low for two, and before each byte one low phase is stretched by 0 to 3
core cycles so that the byte leaves at its exact time. No half period is
ever shorter than 17.39 ns, and the recorder samples the bit pins on the
rising edge of bit_clk.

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
- After about 10,240 core cycles (89 us at 115 MHz) bist_done rises, with
  bist_fail high if any read was wrong. Both stay until bist_en falls, so a
  tester can read them long after.
- BIST_SIG0 to BIST_SIG9 give each macro's signature over SPI, as the
  interface document describes under "Self-test" and "Registers".
- The test overwrites every macro, so the host loads the tables again
  before it sets CTRL.run.

Views
-----

``make views`` writes the signed-off build's views to build/views and the
ECO build's to build/views_eco. Each timing model is written in a run of
its own, with one corner's libraries loaded, since a model written with
several corners loaded takes the slow delays for all of them. In the views
of release-1, core_clk to bit_lock is 4.94 ns in the slow model and
2.06 ns in the fast one.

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

The signed-off build comes from the frozen RTL through ``make gds``. It
passed the whole sign-off and its release run in release-1, the run
record of release 1.0.

Design rules
------------

Both GDS files pass the kit's main and density DRC rules in sign-off. The
kit's bond pad on its I/O cell breaks the recommended rule Pad.fR, which
sign-off notes. The kit's extra rules were run on the ECO's GDS in
overlapping tiles (runs/extra-drc-3.rst), and they find two recommended
pad rules broken, both inside the kit's cells:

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
database. Its RTL is the frozen RTL with eco/bit_lock.patch applied. In
the timing models the bit_lock arc grows by 33 ps at the slow corner and
10 ps at the fast one, far inside the 14 ns budget of the bit port. The pad
list is the same for both builds. The ECO build passed its whole sign-off
and its release run in release-1.
