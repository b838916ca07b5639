--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -54,7 +54,7 @@
    * - bit_lock
      - out
      - east
-     - The demodulator is locked.
+     - Low while the demodulator is locked.
    * - spi_sclk
      - in
      - north
@@ -185,8 +185,9 @@
 The lock detector sums the growth of the best path metric over a window of
 LOCK_WINDOW[7:0] symbols. The window is locked when the sum reaches
 LOCK_WINDOW[7:0] times LOCK_THRESH, that is when the mean growth reaches the
-threshold. A window length of 0 turns the detector off. bit_lock follows the last
-window. When CTRL.acq_en is 1 and LOCK_WINDOW[15:8] windows in a row are
+threshold. A window length of 0 turns the detector off. bit_lock is active
+low. It is low while the last window was locked, and high otherwise. When
+CTRL.acq_en is 1 and LOCK_WINDOW[15:8] windows in a row are
 unlocked, the detector flips the index phase, and at the next such event the
 sample phase, alternately. PHASE shows the bits.
 
@@ -455,7 +456,7 @@
      - Everything: registers to their reset values, FIFO, datapath, bit
        port, SPI shifter, self-test.
      - 200 ns, with core_clk running
-     - bit_clk, bit_valid, bit_data and bit_lock are low. MISO is high
+     - bit_lock is high, and bit_clk, bit_valid and bit_data are low. MISO is high
        impedance unless spi_cs_n is low, and then 0. A SPI frame that was
        under way when rst_n rose is ignored to its end, and the next frame
        after spi_cs_n has been high is served. The FIFO takes pairs from the
@@ -466,9 +467,9 @@
        output packing and the cycle counter. Registers, memories, SPI and
        the bit_clk divider keep running.
      - 200 ns (set, wait, clear)
-     - At the next bit_clk falling edge bit_valid, bit_data and bit_lock go
-       low. bit_clk keeps its period. No pair enters the FIFO while the bit
-       is set.
+     - At the next bit_clk falling edge bit_valid and bit_data go low and
+       bit_lock goes high. bit_clk keeps its period. No pair enters the
+       FIFO while the bit is set.
    * - spi_cs_n high
      - The SPI shifter and its bit count.
      - 100 ns
--- a/rtl/sirsalis_chip.sv
+++ b/rtl/sirsalis_chip.sv
@@ -30,6 +30,7 @@
   logic        bit_clk_out;
   logic        bit_valid_out;
   logic        bit_lock_out;
+  logic        bit_lock_pin;                   // low while locked
   logic [7:0]  bit_data_out;
   logic        core_clk_in;
   logic        rst_n_in;
@@ -134,9 +135,13 @@
     .c2p (bit_valid_out)
   );
 
+  // The board takes the lock pin active-low. The pad is driven by the
+  // inverted lock, which is high in reset and while unlocked.
+  assign bit_lock_pin = ~bit_lock_out;
+
   sg13g2_IOPadOut16mA u_pad_bit_lock (
     .pad (bit_lock),
-    .c2p (bit_lock_out)
+    .c2p (bit_lock_pin)
   );
 
   sg13g2_IOPadOut16mA u_pad_bit_data_0 (
--- a/tb/bit_port_monitor.sv
+++ b/tb/bit_port_monitor.sv
@@ -15,7 +15,7 @@
 
   logic       last_clk = 1'b0;
   logic       last_valid = 1'b0;
-  logic       last_lock = 1'b0;
+  logic       last_lock = 1'b1;
   logic [7:0] last_data = 8'h00;
   int         phase_length = 0;
   bit         phase_known = 1'b0;
@@ -35,8 +35,8 @@
   // edge of core_clk sees each core cycle's value exactly once.
   always @(negedge core_clk) begin
     if (!rst_n) begin
-      if (bit_clk || bit_valid || bit_lock || bit_data != 8'h00) begin
-        fail("pins not low during reset");
+      if (bit_clk || bit_valid || !bit_lock || bit_data != 8'h00) begin
+        fail("pins not at their reset levels during reset");
       end
       phase_known = 1'b0;
       phase_length = 0;
--- a/tb/sirsalis_tb.sv
+++ b/tb/sirsalis_tb.sv
@@ -620,13 +620,13 @@
     if (rst_n && bit_valid) begin
       byte_values.push_back(bit_data);
       byte_times.push_back(bit_fall_time);
-      byte_locked.push_back(bit_lock);
+      byte_locked.push_back(!bit_lock);
     end
   end
 
-  realtime lock_rise_time = 0.0;     // last rising edge of bit_lock
+  realtime lock_rise_time = 0.0;     // last assertion of bit_lock
 
-  always @(posedge bit_lock) begin
+  always @(negedge bit_lock) begin
     lock_rise_time = $realtime;
   end
 
@@ -1167,9 +1167,9 @@
     end
   endtask
 
-  task automatic expect_bit_pins_low(input string what);
-    if (bit_valid !== 1'b0 || bit_lock !== 1'b0 || bit_data !== 8'h00) begin
-      fail($sformatf("bit pins not low %s", what));
+  task automatic expect_bit_pins_idle(input string what);
+    if (bit_valid !== 1'b0 || bit_lock !== 1'b1 || bit_data !== 8'h00) begin
+      fail($sformatf("bit pins not idle %s", what));
     end
   endtask
 
@@ -1263,7 +1263,7 @@
           #(real'($urandom_range(90)));
           rst_n = 1'b0;
           #(1.0);
-          expect_bit_pins_low("at once after rst_n falls");
+          expect_bit_pins_idle("at once after rst_n falls");
           if (spi_miso !== 1'b0) begin
             fail("spi_miso not 0 while rst_n and spi_cs_n are low");
           end
@@ -1405,7 +1405,7 @@
         wait (spi_cs_n == 1'b0);
         wait (spi_frame_bits == 24);
         #(25.0 * core_period);
-        expect_bit_pins_low("after a datapath reset");
+        expect_bit_pins_idle("after a datapath reset");
       end
     join
     read_symbols(symbols);
@@ -1413,7 +1413,7 @@
     #(2000.0);
     read_symbols(symbols);
     expect_equal("SYMBOLS during a datapath reset with pairs arriving", symbols, 0);
-    expect_bit_pins_low("during a datapath reset");
+    expect_bit_pins_idle("during a datapath reset");
     spi_read(REG_PHASE, 7, words);
     foreach (words[k]) begin
       expect_equal($sformatf("register 0x%02h after a datapath reset", REG_PHASE + k), words[k], saved[k]);
@@ -1770,7 +1770,7 @@
       lock_byte = j;
     end
     if (lock_byte < 0) begin
-      fail("bit_lock low at the end of the stream");
+      fail("bit_lock high at the end of the stream");
     end
   endtask
 
