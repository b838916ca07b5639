// Shift of every scan chain of the stitched netlist, from the pins.
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int      CHAINS = 4;
  localparam realtime PERIOD = 40.0;   // ns, scan shift clock
  localparam int      MARGIN = 64;     // cycles beyond the longest chain per segment
  localparam int      SEARCH = 16;     // delays tried around a chain's length on a miss

  // PINS
  logic       core_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [3:0] scan_in = 4'b0000;
  wire        bit_clk;
  wire        bit_valid;
  wire        bit_lock;
  wire  [7:0] bit_data;
  wire        spi_miso;
  wire        bist_done;
  wire        bist_fail;
  wire  [3:0] scan_out;

  // The pads' pins are nets, so each driven input reaches the chip through a
  // continuous assignment.
  wire        core_clk_pin;
  wire        rst_n_pin;
  wire        test_mode_pin;
  wire        scan_en_pin;
  wire  [3:0] scan_in_pin;
  wire        low_pin;
  wire        high_pin;
  wire [11:0] smp_data_pin;

  assign core_clk_pin = core_clk;
  assign rst_n_pin = rst_n;
  assign test_mode_pin = test_mode;
  assign scan_en_pin = scan_en;
  assign scan_in_pin = scan_in;
  assign low_pin = 1'b0;
  assign high_pin = 1'b1;
  assign smp_data_pin = 12'd0;

  sirsalis_chip dut (
    .smp_clk   (low_pin),
    .smp_valid (low_pin),
    .smp_data  (smp_data_pin),
    .bit_clk   (bit_clk),
    .bit_valid (bit_valid),
    .bit_lock  (bit_lock),
    .bit_data  (bit_data),
    .core_clk  (core_clk_pin),
    .rst_n     (rst_n_pin),
    .spi_sclk  (low_pin),
    .spi_cs_n  (high_pin),
    .spi_mosi  (low_pin),
    .spi_miso  (spi_miso),
    .bist_en   (low_pin),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .test_mode (test_mode_pin),
    .scan_en   (scan_en_pin),
    .scan_in   (scan_in_pin),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // CHAIN LENGTHS
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int shortest;

  // STREAMS
  // Each chain takes zeros, then ones, each longer than the chain, and then
  // a pseudo-random sequence of its own, long enough to pass through the
  // whole chain and out. The zeros and ones flush every flop, and the random
  // part shows a chain that is one flop short or long.
  bit stream [CHAINS][$];
  int segment;

  function automatic bit [15:0] lfsr_step(bit [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // CHECKS
  int checked [CHAINS];
  int missed [CHAINS];
  int failed;

  function automatic int fitting_delay(int chain, int start, int stop, const ref logic observed [$]);
    for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
      bit fits = 1'b1;
      for (int cycle = start; cycle < stop && fits; cycle++) begin
        fits = cycle - delay >= 0 && observed[cycle] === (stream[chain][cycle - delay] ^ inverted[chain]);
      end
      if (fits) begin
        return delay;
      end
    end
    return -1;
  endfunction

  logic seen [CHAINS][$];
  logic [3:0] gated;

  initial begin
    bit [15:0] state;
    int        cycles;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), flag)) begin
        $fatal(1, "scan_shift: no length given for chain %0d", chain);
      end
      inverted[chain] = flag != 0;
    end
    longest = length.max()[0];
    shortest = length.min()[0];
    segment = longest + MARGIN;
    cycles = 4 * segment;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hACE1 + 16'(chain * 4099);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < segment) begin
          stream[chain].push_back(1'b0);
        end else if (cycle < 2 * segment) begin
          stream[chain].push_back(1'b1);
        end else begin
          stream[chain].push_back(state[0]);
          state = lfsr_step(state);
        end
      end
      stream[chain][cycles - 1 - length[chain]] = !inverted[chain];
    end

    // SHIFT
    // Inputs change and outputs are read at the falling edge, half a period
    // away from the capturing edge. The bit shifted in before rising edge n
    // leaves the chain ahead of rising edge n + length.
    failed = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (stream[chain][cycle - length[chain]] ^ inverted[chain])) begin
            missed[chain]++;
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
    end

    // GATING
    // Every chain now shows a one at scan_out, which must turn low as soon
    // as test_mode falls.
    test_mode = 1'b0;
    #1;
    gated = scan_out;

    // SUMMARY
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      delay = fitting_delay(chain, 2 * segment + longest, cycles, seen[chain]);
      $display("scan_shift: chain %0d, %0d flops, %0d bits checked, %0d missed, pattern delay %s, %b outside test mode",
               chain, length[chain], checked[chain], missed[chain],
               delay < 0 ? "not found" : $sformatf("%0d", delay), gated[chain]);
      if (missed[chain] != 0 || delay != length[chain] || gated[chain] !== 1'b0) begin
        failed++;
      end
    end
    if (longest - shortest > 1) begin
      $display("scan_shift: chains differ by %0d flops", longest - shortest);
      failed++;
    end
    $display("scan_shift: %0d chains passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("scan_shift: %0d chains failed", failed);
    end
    $finish;
  end
endmodule
