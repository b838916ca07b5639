// Pulse correlation of the 2T window and its rotation by the phase states.
module bm_unit #(
  parameter int MAC_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         slot_start,
  input  logic [6:0]   slot_cycle,

  input  logic         z_valid,
  input  logic [15:0]  z_symbol,
  input  logic [31:0]  z0,
  input  logic [31:0]  z1,
  input  logic         slot_index,

  output logic         ref0_req,
  output logic         ref1_req,
  output logic [8:0]   ref_addr,
  input  logic [31:0]  ref0_rdata,
  input  logic [31:0]  ref1_rdata,

  output logic         bm_valid,      // eight cycles, rows 0 to 7
  output logic [2:0]   bm_row,
  output logic [15:0]  bm_symbol,
  output logic         bm_index,
  output logic [143:0] bm_metric,     // {Q, I} of v per aidx, 18 bits each
  output logic [7:0]   bm_quadrant    // 2 bits per aidx
);

  // SCALING
  // z is rounded from Q2.14 to Q2.10 and the pulse entries are cut from
  // Q1.15 to Q1.11, so a product is in 2^-21. The correlation c(a) is
  // rounded to 2^-12, the unit of the branch metrics. With |z| <= 2 and
  // |P| <= 1 the sum of the four products stays within 8, which is 2^24
  // before and 2^15 after rounding.
  localparam int CORR_WIDTH   = 18;
  localparam int SUM_WIDTH    = 27;
  localparam int CORR_SHIFT   = 9;

  // Rotation by -pi/16 per step, cos and sin in 2^-12 (4017 and 799).
  localparam int ROTATE_SHIFT = 12;

  // Row 0 is streamed FIRST_ROW cycles after the correlation ends, so that the
  // symbol value with the largest fine start angle has its seven steps.
  localparam logic [3:0] FIRST_ROW = 4'd8;

  // With three lanes z of the newer symbol arrives in cycle 13. The products
  // then run through the four values of a at each k, so that the samples of
  // the newer symbol are needed from cycle 17 instead of 11.
  localparam logic [6:0] LATE_CYCLE = (MAC_LANES == 3) ? 7'd17 : 7'd11;

  // Z WINDOW
  // Round half up to Q2.10. Only the largest positive values can overflow.
  function automatic logic [11:0] rounded_sample(input logic [15:3] value);
    logic [12:0] sum;
    sum = {value[15], value[15:4]} + {12'd0, value[3]};
    if (sum[12] != sum[11]) begin
      rounded_sample = 12'h7ff;
    end else begin
      rounded_sample = sum[11:0];
    end
  endfunction

  logic signed [11:0] sample_re [2][2];   // [symbol parity][sample]
  logic signed [11:0] sample_im [2][2];
  logic               z_pending;
  logic [15:0]        z_last_symbol;

  for (genvar parity = 0; parity < 2; parity++) begin : g_bank
    logic bank_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (z_valid && z_symbol[0] == 1'(parity)),
      .scan_enable (scan_enable),
      .gated_clk   (bank_clk)
    );

    logic signed [11:0] held_re [2];
    logic signed [11:0] held_im [2];

    always_ff @(posedge bank_clk) begin
      held_re[0] <= rounded_sample(z0[15:3]);
      held_im[0] <= rounded_sample(z0[31:19]);
      held_re[1] <= rounded_sample(z1[15:3]);
      held_im[1] <= rounded_sample(z1[31:19]);
    end

    assign sample_re[parity] = held_re;
    assign sample_im[parity] = held_im;
  end

  // A z received during the last slot starts the window of its symbol. The
  // symbol is slot_symbol - 2, whose index was slot_index two slots ago.
  logic        run;
  logic [15:0] corr_symbol;
  logic        corr_index;
  logic [1:0]  index_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_pending     <= 1'b0;
      z_last_symbol <= 16'd0;
      run           <= 1'b0;
      corr_symbol   <= 16'd0;
      corr_index    <= 1'b0;
      index_delay   <= 2'd0;
    end else begin
      if (z_valid) begin
        z_last_symbol <= z_symbol;
      end
      if (slot_start) begin
        z_pending   <= z_valid;
        run         <= z_pending;
        corr_symbol <= z_last_symbol;
        corr_index  <= index_delay[1];
        index_delay <= {index_delay[0], slot_index};
      end else if (z_valid) begin
        z_pending <= 1'b1;
      end
    end
  end

  // PULSE TABLE READS
  // Product t is read in slot cycle 6 + t, data three cycles later. It is
  // t = 4*aidx + k, or t = 4*k + aidx with three lanes.
  logic       read_window;
  logic [3:0] read_word;
  logic [3:0] read_address;

  assign read_window = run && slot_cycle >= 7'd6 && slot_cycle <= 7'd21;
  assign read_word   = slot_cycle[3:0] - 4'd6;
  assign ref0_req    = read_window & ~corr_index;
  assign ref1_req    = read_window & corr_index;
  assign ref_addr    = {5'd0, read_address};

  // PRODUCTS
  logic               data_window;
  logic [3:0]         data_word;
  logic [1:0]         data_aidx;
  logic [1:0]         data_k;
  logic [31:0]        pulse;
  logic signed [11:0] pulse_re;
  logic signed [11:0] pulse_im;
  logic               bank;
  logic signed [11:0] window_re;
  logic signed [11:0] window_im;

  assign data_window = run && slot_cycle >= 7'd9 && slot_cycle <= 7'd24;
  assign data_word   = slot_cycle[3:0] - 4'd9;
  assign pulse       = corr_index ? ref1_rdata : ref0_rdata;
  assign pulse_re    = pulse[15:4];
  assign pulse_im    = pulse[31:20];

  if (MAC_LANES == 3) begin : g_k_order
    assign read_address = {read_word[1:0], read_word[3:2]};
    assign data_aidx    = data_word[1:0];
    assign data_k       = data_word[3:2];
  end else begin : g_aidx_order
    assign read_address = read_word;
    assign data_aidx    = data_word[3:2];
    assign data_k       = data_word[1:0];
  end

  // Samples 2 and 3 of the window are those of the next symbol.
  assign bank      = corr_symbol[0] ^ data_k[1];
  assign window_re = sample_re[bank][data_k[0]];
  assign window_im = sample_im[bank][data_k[0]];

  // Each 12x12 product is split at bit 6 of z over two stages.
  logic signed [5:0]  window_re_high;
  logic signed [5:0]  window_im_high;
  logic signed [6:0]  window_re_low;
  logic signed [6:0]  window_im_low;

  assign window_re_high = window_re[11:6];
  assign window_im_high = window_im[11:6];
  assign window_re_low  = {1'b0, window_re[5:0]};
  assign window_im_low  = {1'b0, window_im[5:0]};

  logic signed [18:0] real_high;
  logic signed [19:0] real_low;
  logic signed [18:0] imag_high;
  logic signed [19:0] imag_low;
  logic               product_valid;
  logic [1:0]         product_aidx;
  logic [1:0]         product_k;

  // z * conj(P): real zI*PI + zQ*PQ, imaginary zQ*PI - zI*PQ
  always_ff @(posedge clk) begin
    real_high <= 19'(window_re_high * pulse_re) + 19'(window_im_high * pulse_im);
    real_low  <= 20'(window_re_low * pulse_re) + 20'(window_im_low * pulse_im);
    imag_high <= 19'(window_im_high * pulse_re) - 19'(window_re_high * pulse_im);
    imag_low  <= 20'(window_im_low * pulse_re) - 20'(window_re_low * pulse_im);
    product_aidx <= data_aidx;
    product_k    <= data_k;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= data_window;
    end
  end

  // ACCUMULATION
  logic signed [SUM_WIDTH-1:0]  sum_re;
  logic signed [SUM_WIDTH-1:0]  sum_im;
  logic signed [SUM_WIDTH-1:0]  prior_re;    // partial sum of the product's aidx
  logic signed [SUM_WIDTH-1:0]  prior_im;
  logic signed [SUM_WIDTH-1:0]  total_re;
  logic signed [SUM_WIDTH-1:0]  total_im;
  logic signed [CORR_WIDTH-1:0] rounded_re;
  logic signed [CORR_WIDTH-1:0] rounded_im;
  logic signed [CORR_WIDTH-1:0] corr_re [4];
  logic signed [CORR_WIDTH-1:0] corr_im [4];
  logic                         corr_done;

  assign total_re   = (product_k == 2'd0 ? '0 : prior_re)
                    + (SUM_WIDTH'(real_high) <<< 6) + SUM_WIDTH'(real_low);
  assign total_im   = (product_k == 2'd0 ? '0 : prior_im)
                    + (SUM_WIDTH'(imag_high) <<< 6) + SUM_WIDTH'(imag_low);
  assign rounded_re = CORR_WIDTH'((total_re + (SUM_WIDTH'(1) <<< (CORR_SHIFT - 1))) >>> CORR_SHIFT);
  assign rounded_im = CORR_WIDTH'((total_im + (SUM_WIDTH'(1) <<< (CORR_SHIFT - 1))) >>> CORR_SHIFT);

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .scan_enable (scan_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re <= total_re;
    sum_im <= total_im;
  end

  // The products of one aidx are four cycles apart in the k order.
  if (MAC_LANES == 3) begin : g_sum_line
    logic signed [SUM_WIDTH-1:0] older_re [3];
    logic signed [SUM_WIDTH-1:0] older_im [3];

    always_ff @(posedge sum_clk) begin
      older_re[0] <= sum_re;
      older_im[0] <= sum_im;
      for (int stage = 1; stage < 3; stage++) begin
        older_re[stage] <= older_re[stage - 1];
        older_im[stage] <= older_im[stage - 1];
      end
    end

    assign prior_re = older_re[2];
    assign prior_im = older_im[2];
  end else begin : g_sum_direct
    assign prior_re = sum_re;
    assign prior_im = sum_im;
  end

  // In a 26-cycle slot the previous symbol's rotation reads corr of aidx for
  // the last time in cycle 8 + 2*aidx (h = 5/16) or 11 (h = 4/16), before
  // this symbol writes it in cycle 13 + 4*aidx, or 22 + aidx in the k order.
  // Longer slots only add margin.
  for (genvar aidx = 0; aidx < 4; aidx++) begin : g_corr
    logic corr_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (product_valid && product_k == 2'd3 && product_aidx == 2'(aidx)),
      .scan_enable (scan_enable),
      .gated_clk   (corr_clk)
    );

    logic signed [CORR_WIDTH-1:0] held_re;
    logic signed [CORR_WIDTH-1:0] held_im;

    always_ff @(posedge corr_clk) begin
      held_re <= rounded_re;
      held_im <= rounded_im;
    end

    assign corr_re[aidx] = held_re;
    assign corr_im[aidx] = held_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_done <= 1'b0;
      bm_symbol <= 16'd0;
      bm_index  <= 1'b0;
    end else begin
      corr_done <= product_valid && product_aidx == 2'd3 && product_k == 2'd3;
      if (product_valid && product_aidx == 2'd3 && product_k == 2'd3) begin
        bm_symbol <= corr_symbol;
        bm_index  <= corr_index;
      end
    end
  end

  // ROTATION
  // The predecessor of new state j + 8m for value a is j + 8m - k*a. Writing
  // -k*a = 8q + f (mod 32), row j needs c(a) turned by f + j steps of pi/16,
  // which run through each fine angle 0..7 once and cross a quadrant at most
  // once. Each aidx restarts from c exactly at every multiple of pi/2 and
  // turns by one step a cycle, so no value is more than seven steps from c.
  logic       rotate_active;
  logic [3:0] rotate_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_active <= 1'b0;
      rotate_time   <= 4'd0;
    end else if (corr_done) begin
      rotate_active <= 1'b1;
      rotate_time   <= 4'd0;
    end else if (rotate_active) begin
      rotate_active <= rotate_time != 4'd15;
      rotate_time   <= rotate_time + 4'd1;
    end
  end

  assign bm_valid = rotate_active && rotate_time >= FIRST_ROW;
  assign bm_row   = rotate_time[2:0];

  for (genvar aidx = 0; aidx < 4; aidx++) begin : g_rotate
    // Start 8 - f with f = 7, 5, 3, 1 for h = 5/16 and 4 for h = 4/16.
    localparam logic [3:0] START_FIVE = 4'(1 + 2 * aidx);
    localparam logic [1:0] QUADRANT   = 2'((5 - aidx) % 4);

    logic [3:0]                   start_time;
    logic                         started;
    logic [2:0]                   fine;
    logic [1:0]                   quadrant;
    logic signed [CORR_WIDTH-1:0] value_re;
    logic signed [CORR_WIDTH-1:0] value_im;
    logic signed [CORR_WIDTH-1:0] turned_re;
    logic signed [CORR_WIDTH-1:0] turned_im;
    logic                         load_start;
    logic                         load_wrap;

    assign start_time = bm_index ? START_FIVE : 4'd4;
    assign load_start = rotate_active && rotate_time + 4'd1 == start_time;
    assign load_wrap  = rotate_active && started && fine == 3'd7;

    // v * (cos - j sin), rounded to 2^-12: 4017 = 4096 - 64 - 16 + 1 and
    // 799 = 512 + 256 + 32 - 1
    logic signed [31:0] wide_re;
    logic signed [31:0] wide_im;

    assign wide_re = 32'(value_re);
    assign wide_im = 32'(value_im);

    assign turned_re = CORR_WIDTH'(((wide_re <<< 12) - (wide_re <<< 6) - (wide_re <<< 4) + wide_re
                                   + (wide_im <<< 9) + (wide_im <<< 8) + (wide_im <<< 5) - wide_im
                                   + (32'sd1 <<< (ROTATE_SHIFT - 1))) >>> ROTATE_SHIFT);
    assign turned_im = CORR_WIDTH'(((wide_im <<< 12) - (wide_im <<< 6) - (wide_im <<< 4) + wide_im
                                   - (wide_re <<< 9) - (wide_re <<< 8) - (wide_re <<< 5) + wide_re
                                   + (32'sd1 <<< (ROTATE_SHIFT - 1))) >>> ROTATE_SHIFT);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        started  <= 1'b0;
        fine     <= 3'd0;
        quadrant <= 2'd0;
      end else if (load_start) begin
        started  <= 1'b1;
        fine     <= 3'd0;
        quadrant <= QUADRANT;
      end else if (rotate_active) begin
        started  <= started && rotate_time != 4'd15;
        fine     <= fine + 3'd1;
        quadrant <= quadrant + {1'b0, load_wrap};
      end else begin
        started <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load_start || load_wrap) begin
        value_re <= corr_re[aidx];
        value_im <= corr_im[aidx];
      end else begin
        value_re <= turned_re;
        value_im <= turned_im;
      end
    end

    assign bm_metric[36*aidx +: 36] = {value_im, value_re};
    assign bm_quadrant[2*aidx +: 2] = quadrant;
  end

  // The late samples must be in the window before their first product.
  assert property (@(posedge clk) disable iff (!rst_n)
    run && z_valid |-> slot_cycle < LATE_CYCLE);

endmodule
