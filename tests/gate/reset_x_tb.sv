// Control outputs of the chip after a minimum-length reset from an unknown state.
`timescale 1ns/1ps
module reset_x_tb;
  localparam realtime CORE_HALF    = 4.3475;   // ns
  localparam realtime SAMPLE_HALF  = 20.0;     // ns
  localparam realtime RESET_LENGTH = 200.0;    // ns, shortest rst_n low
  localparam int      CYCLES       = 400;      // core cycles checked after release
  localparam int      CONTROLS     = 10;
  localparam int      MISO         = 5;        // index of spi_miso among the controls

  // PINS
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic rst_n = 1'b0;
  wire  bit_clk;
  wire  bit_valid;
  wire  bit_lock;
  wire  [7:0] bit_data;
  wire  spi_miso;
  wire  bist_done;
  wire  bist_fail;
  wire  [3:0] scan_out;

  // The pads' pins are nets, so each driven input reaches the chip through a
  // continuous assignment.
  wire        core_clk_pin;
  wire        smp_clk_pin;
  wire        rst_n_pin;
  wire        low_pin;
  wire        high_pin;
  wire [11:0] smp_data_pin;
  wire  [3:0] scan_in_pin;

  assign core_clk_pin = core_clk;
  assign smp_clk_pin = smp_clk;
  assign rst_n_pin = rst_n;
  assign low_pin = 1'b0;
  assign high_pin = 1'b1;
  assign smp_data_pin = 12'd0;
  assign scan_in_pin = 4'd0;

  sirsalis_chip dut (
    .smp_clk   (smp_clk_pin),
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
    .test_mode (low_pin),
    .scan_en   (low_pin),
    .scan_in   (scan_in_pin),
    .scan_out  (scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(SAMPLE_HALF) smp_clk = ~smp_clk;
  end

  // CONTROL OUTPUTS
  // spi_miso counts as known only while it is high impedance, since
  // spi_cs_n stays high.
  string names [CONTROLS] = '{"bit_clk", "bit_valid", "bit_lock", "bist_done", "bist_fail",
                              "spi_miso", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"};
  logic  values [CONTROLS];
  int    unknown [CONTROLS];
  int    first_unknown [CONTROLS];

  function automatic bit known(int index, logic value);
    return index == MISO ? value === 1'bz : !$isunknown(value);
  endfunction

  task automatic sample_controls();
    values = '{bit_clk, bit_valid, bit_lock, bist_done, bist_fail,
               spi_miso, scan_out[0], scan_out[1], scan_out[2], scan_out[3]};
  endtask

  string during;
  int    data_unknown;
  int    bit_clk_edges;
  logic  bit_clk_before;
  int    failed;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1;
    end

    #(RESET_LENGTH);
    sample_controls();
    during = "";
    for (int index = 0; index < CONTROLS; index++) begin
      during = {during, $sformatf(" %s=%b", names[index], values[index])};
    end
    $display("reset_x: at release%s bit_data=%b", during, bit_data);
    rst_n = 1'b1;

    // CHECK
    // Outputs are read at the falling edge of core_clk, away from the edges
    // on which the bit port changes.
    bit_clk_before = bit_clk;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      sample_controls();
      if (bit_clk === 1'b1 && bit_clk_before === 1'b0) begin
        bit_clk_edges++;
      end
      bit_clk_before = bit_clk;
      for (int index = 0; index < CONTROLS; index++) begin
        if (!known(index, values[index])) begin
          unknown[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
        end
      end
      if ($isunknown(bit_data)) begin
        data_unknown++;
      end
    end

    // SUMMARY
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        $display("reset_x: %s unknown in %0d of %0d cycles from cycle %0d, last %b",
                 names[index], unknown[index], CYCLES, first_unknown[index], values[index]);
        failed++;
      end
    end
    $display("reset_x: bit_data unknown in %0d of %0d cycles after release, last %b, %0d bit_clk periods",
             data_unknown, CYCLES, bit_data, bit_clk_edges);
    $display("reset_x: %0d control outputs passed, %0d failed", CONTROLS - failed, failed);
    if (failed != 0) begin
      $error("reset_x: %0d control outputs unknown after reset", failed);
    end
    $finish;
  end
endmodule
