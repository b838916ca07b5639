// Sample capture and FIFO between unrelated clocks, checked at their ports.
`timescale 1ns/1ps
module fifo_tb;
  parameter real SAMPLE_HALF = 19.98;   // ns, sample clock 0.1% above 25 MHz
  parameter int  STAMP_MIN   = 2;       // core cycles from the write edge to the stamp
  parameter int  STAMP_MAX   = 3;

  // CLOCKS AND RESETS
  logic clk;
  logic smp_clk;
  logic rst_n;
  logic smp_rst_n;

  initial begin
    clk = 1'b0;
    forever #4.3475 clk = ~clk;
  end

  initial begin
    smp_clk = 1'b0;
    #3.1;
    forever #(SAMPLE_HALF) smp_clk = ~smp_clk;
  end

  // UNITS
  logic        smp_valid;
  logic [11:0] smp_data;
  logic        wr_en;
  logic [23:0] wr_data;
  logic [15:0] cycle_count;
  logic        run;
  logic        pair_pop;
  logic        pair_valid;
  logic [23:0] pair_data;
  logic [15:0] pair_stamp;
  logic        overflow;

  smp_capture u_capture (
    .smp_clk_n (~smp_clk),
    .smp_rst_n (smp_rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .wr_en     (wr_en),
    .wr_data   (wr_data)
  );

  smp_fifo u_fifo (
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_n),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle_count (cycle_count),
    .run         (run),
    .pair_pop    (pair_pop),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data),
    .pair_stamp  (pair_stamp),
    .overflow    (overflow)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // SOURCE
  // I(n) is a count and Q(n) its complement, so a pair split by a drop or a
  // wrong capture edge shows in the data. Both change 2.5 ns after the edge
  // that launches them.
  int          source_mode;   // 0 idle, 1 every period, 2 random gaps
  int          sent;
  logic [11:0] sample;
  logic [31:0] random;

  always @(posedge smp_clk) begin
    #2.5;
    random    = random ^ (random << 13);
    random    = random ^ (random >> 17);
    random    = random ^ (random << 5);
    smp_valid = source_mode == 1 || (source_mode == 2 && random[1:0] != 2'd0);
    smp_data  = smp_valid ? sample : 12'hbad;
    if (smp_valid) begin
      sent++;
    end
  end

  always @(negedge smp_clk) begin
    #2.5;
    smp_data = smp_valid ? ~sample : 12'h5a5;
    if (smp_valid) begin
      sample = sample + 12'd1;
    end
  end

  // WRITE TIMES
  logic [15:0] write_cycle [4096];

  always @(posedge smp_clk) begin
    if (wr_en) begin
      write_cycle[wr_data[11:0]] = cycle_count;
    end
  end

  // CONSUMER
  int pop_gap;
  int since_pop;

  always @(negedge clk) begin
    since_pop++;
    pair_pop = pair_valid && since_pop >= pop_gap;
    if (pair_pop) begin
      since_pop = 0;
    end
  end

  // CHECK
  int          passed;
  int          failed;
  int          received;
  int          overflows;
  int          skipped;
  int          discarded;
  int          stamp_min;
  int          stamp_max;
  logic        restart;
  logic        run_seen;
  logic [11:0] last_sample;
  logic [15:0] last_stamp;

  task automatic fail(input string message);
    failed++;
    if (failed <= 5) begin
      $display("fifo: %s at %0t", message, $time);
    end
  endtask

  always @(posedge clk) begin
    run_seen <= run;
    if (overflow) begin
      overflows++;
    end
    if (!run && !run_seen && (pair_valid || overflow)) begin
      fail("pair or overflow while stopped");
    end
    if (rst_n && pair_valid && pair_pop) begin
      logic [11:0] gap;
      logic [15:0] delay;
      logic [15:0] step;
      logic        good;
      gap   = pair_data[11:0] - last_sample - 12'd1;
      delay = pair_stamp - write_cycle[pair_data[11:0]];
      step  = pair_stamp - last_stamp;
      good  = pair_data[23:12] == ~pair_data[11:0]
           && int'(delay) >= STAMP_MIN && int'(delay) <= STAMP_MAX
           && (received == 0 || !step[15]);
      received++;
      if (restart) begin
        discarded += int'(gap);
      end else begin
        skipped += int'(gap);
      end
      restart     = 1'b0;
      last_sample = pair_data[11:0];
      last_stamp  = pair_stamp;
      stamp_min   = int'(delay) < stamp_min ? int'(delay) : stamp_min;
      stamp_max   = int'(delay) > stamp_max ? int'(delay) : stamp_max;
      if (good) begin
        passed++;
      end else begin
        fail($sformatf("pair %h stamp %0d cycles after its write", pair_data, delay));
      end
    end
  end

  // RUN
  initial begin
    rst_n       = 1'b0;
    smp_rst_n   = 1'b0;
    smp_valid   = 1'b0;
    smp_data    = 12'd0;
    run         = 1'b1;
    source_mode = 0;
    sent        = 0;
    sample      = 12'd0;
    random      = 32'h6d2b79f5;
    pop_gap     = 3;
    since_pop   = 0;
    passed      = 0;
    failed      = 0;
    received    = 0;
    overflows   = 0;
    skipped     = 0;
    discarded   = 0;
    stamp_min   = 1 << 16;
    stamp_max   = -1;
    restart     = 1'b0;
    last_sample = 12'hfff;
    last_stamp  = 16'd0;
    #200;
    rst_n = 1'b1;
    @(posedge smp_clk);
    #1;
    smp_rst_n = 1'b1;

    // Steady stream, consumer faster than the source
    source_mode = 1;
    #20000;
    if (overflows != 0) begin
      fail("overflow with a fast consumer");
    end

    // Consumer stalls until the FIFO overflows, then drains it
    pop_gap = 1 << 30;
    #4000;
    pop_gap = 3;
    #3000;
    if (overflows == 0) begin
      fail("no overflow after a stall");
    end

    // Bursty source
    source_mode = 2;
    pop_gap     = 5;
    #20000;

    // Stopped read side discards what arrives
    run = 1'b0;
    #4000;
    restart = 1'b1;
    run     = 1'b1;
    #4000;

    // Drain
    source_mode = 0;
    #2000;

    $display("fifo: sent %0d, received %0d, dropped %0d with %0d overflow pulses, discarded %0d, stamp %0d to %0d cycles",
             sent, received, skipped, overflows, discarded, stamp_min, stamp_max);
    if (skipped != overflows) begin
      fail("pairs lost without an overflow pulse");
    end
    if (sent != received + skipped + discarded) begin
      fail("pairs unaccounted for");
    end
    if (discarded == 0) begin
      fail("nothing discarded while stopped");
    end
    $display("fifo: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fifo: FAIL");
    end
    $finish;
  end

endmodule
