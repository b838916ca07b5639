First placement
===============

The full chip from commit 8e93c5e went through synthesis, floorplan, macro
placement, scan flop swap, power grid, global placement, scan stitch, spare
cells and detailed placement in a clean checkout (``make place``, about two
minutes). The floorplan check and the early sign-off of the constraints
passed on the placed design, and the equivalence check proved the placed
netlist equal to the RTL.

======================  ====================================
Figure                  Value
======================  ====================================
Die                     3,778 x 2,288 um
Core                    2,937.6 x 1,447.7 um
Standard cells          1.149 mm2 after the scan swap
Macros                  0.850 mm2
Utilization             48.6% placed, 53.7% expected after tree and repair
Scan chains             2,448, 2,449, 2,449, 2,449 flops
======================  ====================================

Setup at the slow corner, func and bist alike (``make timing``)::

   group core_clk     worst setup slack    0.199 ns
   group smp_clk      worst setup slack    7.448 ns
   group spi_sclk     worst setup slack   44.070 ns
   group bit_clk      worst setup slack    2.557 ns
   group asynchronous worst setup slack    1.041 ns
   unit u_bm_unit     0.199 ns  g_rotate[2].value_im[9] -> g_rotate[2].value_im[17]
   unit u_ram_surv0   0.558 ns  u_macro/A_DOUT[23] -> u_ports.rdata[23]

Placed WNS is +0.199 ns, inside the 5% of the period that the placement
target allows (-0.43 ns), so no RTL change was needed for timing. The worst
path is the phase-state rotation in ``bm_unit``. Next come the SRAM read
registers, whose 6.4 ns clock-to-output leaves little for the wire.

Worst hold is -0.705 ns, at the BIST data inputs of the SRAMs, whose hold
time is about 0.96 ns. Hold repair follows the clock tree and is not run
yet.

Not run: clock tree, routing, and timing with propagated clocks and
extracted parasitics.
