// Long locked run of acs_array against a reference trellis kept in the testbench.
`timescale 1ns/1ps
module acs_parity_tb;
  parameter int SYMBOLS = 20000;
  parameter int SLOT    = 26;      // shortest slot, MAC_LANES = 3
  parameter int FLIP    = 12000;   // symbol that repeats the index of the one before

  localparam int ROW_START = 8;
  localparam int QUARTER [0:8] = '{16384, 16069, 15137, 13623, 11585, 9102, 6270, 3196, 0};

  // CLOCK AND RESET
  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #4.3475 clk = ~clk;
  end

  // ARRAY
  logic         bm_valid;
  logic [2:0]   bm_row;
  logic [15:0]  bm_symbol;
  logic         bm_index;
  logic [143:0] bm_metric;
  logic [7:0]   bm_quadrant;
  logic         dec_valid;
  logic [15:0]  dec_symbol;
  logic [63:0]  dec_word;
  logic         dec_index;
  logic [4:0]   best_state;
  logic [19:0]  best_metric;
  logic         track_parity;

  acs_array u_acs (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (1'b0),
    .bm_valid     (bm_valid),
    .bm_row       (bm_row),
    .bm_symbol    (bm_symbol),
    .bm_index     (bm_index),
    .bm_metric    (bm_metric),
    .bm_quadrant  (bm_quadrant),
    .dec_valid    (dec_valid),
    .dec_symbol   (dec_symbol),
    .dec_word     (dec_word),
    .dec_index    (dec_index),
    .best_state   (best_state),
    .best_metric  (best_metric),
    .track_parity (track_parity)
  );

  // CORRELATION MODEL
  // c(a) of the sent value has magnitude 4.0 and the angle of the phase state
  // before the symbol. The other values correlate at half that magnitude and
  // at a turned angle, so the sent path wins every merge into its own state
  // while the other parity set falls behind by 1 - cos(pi/16) of a branch
  // metric each symbol. That set wraps against the tracked one after about
  // 1,600 symbols.
  function automatic int wave(input int angle, input int shift);
    int step;
    step = angle & 31;
    if (step <= 8) begin
      wave = QUARTER[step] >>> shift;
    end else if (step <= 16) begin
      wave = -(QUARTER[16 - step] >>> shift);
    end else if (step <= 24) begin
      wave = -(QUARTER[step - 16] >>> shift);
    end else begin
      wave = QUARTER[32 - step] >>> shift;
    end
  endfunction

  int theta;
  int sent;
  int phase [4];
  int shift [4];

  function automatic int value_of(input int aidx);
    value_of = 2 * aidx - 3;
  endfunction

  function automatic int step_of(input logic index);
    step_of = index ? 5 : 4;
  endfunction

  function automatic logic better(input logic [19:0] candidate, input logic [19:0] incumbent);
    logic [19:0] difference;
    difference = incumbent - candidate;
    better = difference[19];
  endfunction

  // REFERENCE TRELLIS
  logic [19:0] metric [32];
  logic [19:0] next_metric [32];
  logic        parity;
  logic [63:0] expect_word [SYMBOLS];
  logic [4:0]  expect_best [SYMBOLS];
  logic [19:0] expect_metric [SYMBOLS];
  logic        expect_index [SYMBOLS];
  logic [4:0]  expect_state [SYMBOLS];
  logic [1:0]  expect_value [SYMBOLS];
  int          crossings;
  int          passed;
  int          failed;

  task automatic advance(input int symbol, input logic index);
    logic [63:0] word;
    logic [4:0]  best;
    logic [4:0]  other;

    for (int s = 0; s < 32; s++) begin
      for (int aidx = 0; aidx < 4; aidx++) begin
        int          previous;
        logic [19:0] candidate;
        previous  = (s - step_of(index) * value_of(aidx)) & 31;
        candidate = metric[previous] + 20'(wave(phase[aidx] - previous, shift[aidx]));
        if (aidx == 0 || better(candidate, next_metric[s])) begin
          next_metric[s] = candidate;
          word[2*s +: 2] = 2'(aidx);
        end
      end
    end
    metric = next_metric;
    parity = parity ^ index;

    best  = 5'(parity);
    other = 5'(!parity);
    for (int s = 2; s < 32; s++) begin
      if (s % 2 == int'(parity) && better(metric[s], metric[best])) begin
        best = 5'(s);
      end
      if (s % 2 != int'(parity) && better(metric[s], metric[other])) begin
        other = 5'(s);
      end
    end
    if (better(metric[other], metric[best])) begin
      crossings++;
    end

    expect_word[symbol]   = word;
    expect_best[symbol]   = best;
    expect_metric[symbol] = metric[best];
    expect_index[symbol]  = index;
  endtask

  // STIMULUS
  // Inputs change on the falling edge, away from the sampling edge of the
  // array and its assertion.
  logic [31:0] random;

  initial begin
    rst_n       = 1'b0;
    bm_valid    = 1'b0;
    bm_row      = 3'd0;
    bm_symbol   = 16'd0;
    bm_index    = 1'b0;
    bm_metric   = '0;
    bm_quadrant = '0;
    metric      = '{default: '0};
    next_metric = '{default: '0};
    parity      = 1'b0;
    theta       = 0;
    crossings   = 0;
    passed      = 0;
    failed      = 0;
    random      = 32'h2545f491;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int n = 0; n < SYMBOLS; n++) begin
      logic index;
      index  = 1'((n + (n >= FLIP ? 1 : 0)) & 1);
      random = random ^ (random << 13);
      random = random ^ (random >> 17);
      random = random ^ (random << 5);
      sent   = int'(random[1:0]);
      for (int aidx = 0; aidx < 4; aidx++) begin
        phase[aidx] = theta + 5 * (aidx - sent);
        shift[aidx] = aidx == sent ? 0 : 1;
      end
      advance(n, index);
      theta = (theta + step_of(index) * value_of(sent)) & 31;
      expect_state[n] = 5'(theta);
      expect_value[n] = 2'(sent);

      for (int cycle = 0; cycle < SLOT; cycle++) begin
        if (cycle == 0) begin
          bm_symbol = 16'(n);
          bm_index  = index;
        end
        if (cycle >= ROW_START && cycle < ROW_START + 8) begin
          int row;
          row = cycle - ROW_START;
          bm_valid = 1'b1;
          bm_row   = 3'(row);
          for (int aidx = 0; aidx < 4; aidx++) begin
            int previous;
            int fine;
            previous = (row - step_of(index) * value_of(aidx)) & 31;
            fine     = previous % 8;
            bm_metric[36*aidx +: 18]      = 18'(wave(phase[aidx] - fine, shift[aidx]));
            bm_metric[36*aidx + 18 +: 18] = 18'(wave(phase[aidx] - fine - 8, shift[aidx]));
            bm_quadrant[2*aidx +: 2]      = 2'(previous / 8);
          end
        end else begin
          bm_valid = 1'b0;
        end
        @(negedge clk);
      end
    end

    repeat (2 * SLOT) @(negedge clk);
    $display("acs_parity: %0d symbols, other set ahead modulo 2^20 at %0d of them", SYMBOLS, crossings);
    $display("acs_parity: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != SYMBOLS || crossings == 0) begin
      $fatal(1, "acs_parity: FAIL");
    end
    $finish;
  end

  // CHECK
  always @(posedge clk) begin
    if (dec_valid) begin
      int         symbol;
      logic [4:0] state;
      logic       good;
      symbol = int'(dec_symbol);
      state  = expect_state[symbol];
      good   = dec_word == expect_word[symbol]
            && dec_index == expect_index[symbol]
            && best_state == expect_best[symbol]
            && best_metric == expect_metric[symbol]
            && best_state == state
            && track_parity == state[0]
            && dec_word[2*state +: 2] == expect_value[symbol];
      if (good) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 5) begin
          $display("acs_parity: symbol %0d best %0d (%0d expected) word %h (%h expected)",
                   symbol, best_state, expect_best[symbol], dec_word, expect_word[symbol]);
        end
      end
    end
  end

endmodule
