// T/2 LMS equalizer with 24 complex taps on MAC_LANES multiply-accumulate lanes.
module eq_lms #(
  parameter int MAC_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // slot
  input  logic        slot_start,
  input  logic [6:0]  slot_cycle,
  input  logic [15:0] slot_symbol,
  input  logic        slot_restart,
  input  logic        slot_split,
  input  logic        slot_hold,
  input  logic [23:0] sym_x0,
  input  logic [23:0] sym_x1,

  // adaptation
  input  logic        adapt_en,
  input  logic [3:0]  mu_exp,
  input  logic        err_valid,
  input  logic [15:0] err_symbol,
  input  logic [31:0] err0,
  input  logic [31:0] err1,
  input  logic        tap_frac_clr,
  input  logic [4:0]  tap_frac_idx,

  // equalizer output
  output logic        y_valid,
  output logic [15:0] y_symbol,
  output logic [31:0] y0,
  output logic [31:0] y1,

  // ram_tap0, ram_tap1
  output logic        tap0_a_req,
  output logic [7:0]  tap0_a_addr,
  input  logic [31:0] tap0_a_rdata,
  output logic        tap0_b_req,
  output logic [7:0]  tap0_b_addr,
  output logic [31:0] tap0_b_wdata,
  output logic        tap1_a_req,
  output logic [7:0]  tap1_a_addr,
  input  logic [31:0] tap1_a_rdata,
  output logic        tap1_b_req,
  output logic [7:0]  tap1_b_addr,
  output logic [31:0] tap1_b_wdata,

  // ram_dly0, ram_dly1
  output logic        dly0_req,
  output logic        dly0_we,
  output logic [7:0]  dly0_addr,
  output logic [47:0] dly0_wdata,
  input  logic [47:0] dly0_rdata,
  output logic        dly1_req,
  output logic        dly1_we,
  output logic [7:0]  dly1_addr,
  output logic [47:0] dly1_wdata,
  input  logic [47:0] dly1_rdata
);

  // SCHEDULE
  // Steps count from slot_start. Each chain preloads two delay words and then issues its
  // products. The filter starts after the update, so it sees every update up to the error
  // handed over at its own slot start. With three lanes it trails the update by four cycles
  // and takes each new tap straight from the adder.
  localparam int UPDATE_UNITS  = (MAC_LANES == 2) ? 2 : 1;
  localparam int UPDATE_OPS    = 24 / UPDATE_UNITS;
  localparam int UPDATE_STEPS  = UPDATE_OPS + 2;
  localparam int FILTER_OPS    = (MAC_LANES == 1) ? 48 : 24;
  localparam int FILTER_STEPS  = FILTER_OPS + 2;
  localparam int FILTER_START  = (MAC_LANES == 3) ? 4 : UPDATE_OPS;

  // The output of a slot, and with three lanes its last updates, run past the next slot_start,
  // so the symbol number and the error are copied once more at these steps.
  localparam int ERROR_STEP    = 4;
  localparam int SYMBOL_STEP   = 12;

  // ERROR HAND-OVER
  // Symbol m updates with err0 against x(2m-j) when bit 1 of m is 0 and with err1 against
  // x(2m+1-j) otherwise, so both sample phases meet both modulation indices.
  logic        error_pending;
  logic [31:0] error_held;
  logic [7:0]  error_symbol_held;
  logic [31:0] error_now;
  logic [7:0]  error_symbol_now;
  logic        error_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending     <= 1'b0;
      error_held        <= '0;
      error_symbol_held <= '0;
    end else begin
      if (err_valid) begin
        error_held        <= err_symbol[1] ? err1 : err0;
        error_symbol_held <= err_symbol[7:0];
      end
      error_pending <= (err_valid | error_pending) & !slot_start;
    end
  end

  assign error_ready      = err_valid | error_pending;
  assign error_symbol_now = err_valid ? err_symbol[7:0] : error_symbol_held;
  assign error_now        = err_valid ? (err_symbol[1] ? err1 : err0) : error_held;

  // SLOT CAPTURE
  // Delay words older than the first symbol after reset read as zero, counted by history.
  logic [7:0]  history;                 // symbols written since reset, saturating
  logic [7:0]  history_next;
  logic [7:0]  error_age;
  logic [7:0]  update_words_first;
  logic [15:0] symbol_slot;
  logic [47:0] words_slot;
  logic [31:0] error_slot;
  logic        adapt_slot;
  logic [3:0]  mu_slot;
  logic [15:0] symbol_output;
  logic [31:0] error_issue;
  logic [3:0]  mu_issue;
  logic        restart_slot;
  logic        split_slot;
  logic        restart_issue;
  logic        split_issue;

  assign history_next       = (history == 8'hff) ? history : history + 8'd1;
  assign error_age          = slot_symbol[7:0] - error_symbol_now;
  assign update_words_first = (error_age < history_next) ? history_next - error_age : 8'd0;

  logic       update_active;
  logic       update_run;
  logic [6:0] step;

  assign update_run = slot_start | update_active;
  assign step       = slot_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history       <= '0;
      symbol_slot   <= '0;
      words_slot    <= '0;
      error_slot    <= '0;
      adapt_slot    <= 1'b0;
      restart_slot  <= 1'b0;
      split_slot    <= 1'b0;
      mu_slot       <= '0;
      symbol_output <= '0;
      update_active <= 1'b0;
    end else begin
      if (slot_start) begin
        history       <= history_next;
        symbol_slot   <= slot_symbol;
        words_slot    <= {sym_x1, sym_x0};
        error_slot    <= error_now;
        adapt_slot    <= adapt_en & error_ready & !slot_hold;
        restart_slot  <= adapt_en & slot_restart;
        split_slot    <= slot_split;
        mu_slot       <= mu_exp;
        update_active <= 1'b1;
      end else if (step == 7'(UPDATE_STEPS - 1)) begin
        update_active <= 1'b0;
      end
      if (update_active && step == 7'(SYMBOL_STEP)) begin
        symbol_output <= symbol_slot;
      end
    end
  end

  if (MAC_LANES == 3) begin : error_copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        error_issue   <= '0;
        mu_issue      <= '0;
        restart_issue <= 1'b0;
        split_issue   <= 1'b0;
      end else if (update_active && step == 7'(ERROR_STEP)) begin
        error_issue   <= error_slot;
        mu_issue      <= mu_slot;
        restart_issue <= restart_slot;
        split_issue   <= split_slot;
      end
    end
  end else begin : error_direct
    assign error_issue = error_slot;
    assign mu_issue    = mu_slot;
    assign restart_issue = restart_slot;
    assign split_issue   = split_slot;
  end

  // UPDATE CHAIN REQUESTS
  logic       update_preload;
  logic       update_op;
  logic [4:0] update_index;
  logic       update_last;
  logic       update_straddle;
  logic       update_shift;
  logic       update_read;
  logic       update_word_valid;
  logic [7:0] update_address;
  logic [7:0] update_words;
  logic       update_write;

  assign update_preload = update_run && step < 7'd2;
  assign update_op      = update_active && step >= 7'd2;
  assign update_index   = 5'(step - 7'd2);
  assign update_last    = update_index == 5'(UPDATE_OPS - 1);
  assign update_shift   = update_op && !update_last && (UPDATE_UNITS == 2 || update_straddle);
  assign update_read    = update_preload | update_shift;
  assign update_write   = update_active && step == 7'(UPDATE_STEPS - 1);

  assign update_word_valid = slot_start ? (update_words_first != 8'd0) : (update_words != 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_straddle <= 1'b0;
      update_address  <= '0;
      update_words    <= '0;
    end else begin
      if (slot_start) begin
        update_straddle <= !error_symbol_now[1];
        update_address  <= error_symbol_now - 8'd1;
        update_words    <= update_words_first - 8'(update_words_first != 8'd0);
      end else begin
        if (update_op && UPDATE_UNITS == 1) begin
          update_straddle <= !update_straddle;
        end
        if (update_read) begin
          update_address <= update_address - 8'd1;
          update_words   <= update_words - 8'(update_words != 8'd0);
        end
      end
    end
  end

  assign dly1_req   = update_read | update_write;
  assign dly1_we    = update_write;
  assign dly1_addr  = update_write ? symbol_slot[7:0] : (slot_start ? error_symbol_now : update_address);
  assign dly1_wdata = words_slot;

  // FILTER CHAIN REQUESTS
  logic       filter_launch;
  logic       filter_active;
  logic [5:0] filter_step;
  logic       filter_preload;
  logic       filter_op;
  logic [5:0] filter_index;
  logic [4:0] filter_tap;
  logic       filter_phase;             // y1 product on a single lane
  logic       filter_advance;
  logic       filter_straddle;
  logic       filter_shift;
  logic       filter_read;
  logic [7:0] filter_address;
  logic [7:0] filter_words;
  logic       filter_word_valid;

  assign filter_launch  = update_run && step == 7'(FILTER_START - 1);
  assign filter_preload = filter_active && filter_step < 6'd2;
  assign filter_op      = filter_active && filter_step >= 6'd2;
  assign filter_index   = filter_step - 6'd2;
  assign filter_tap     = (MAC_LANES == 1) ? filter_index[5:1] : filter_index[4:0];
  assign filter_phase   = (MAC_LANES == 1) && filter_index[0];
  assign filter_advance = (MAC_LANES != 1 || filter_phase) && filter_tap != 5'd23;
  assign filter_shift   = filter_op && filter_advance && filter_straddle;
  assign filter_read    = filter_preload | filter_shift;

  assign filter_word_valid = filter_words != 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_active   <= 1'b0;
      filter_step     <= '0;
      filter_straddle <= 1'b0;
      filter_address  <= '0;
      filter_words    <= '0;
    end else begin
      if (filter_launch) begin
        filter_active   <= 1'b1;
        filter_step     <= '0;
        filter_straddle <= 1'b0;
        filter_address  <= symbol_slot[7:0];
        filter_words    <= history;
      end else begin
        if (filter_active) begin
          filter_step <= filter_step + 6'd1;
          if (filter_step == 6'(FILTER_STEPS - 1)) begin
            filter_active <= 1'b0;
          end
        end
        if (filter_op && filter_advance) begin
          filter_straddle <= !filter_straddle;
        end
        if (filter_read) begin
          filter_address <= filter_address - 8'd1;
          filter_words   <= filter_words - 8'(filter_words != 8'd0);
        end
      end
    end
  end

  assign dly0_req   = filter_launch | filter_read;
  assign dly0_we    = filter_launch;
  assign dly0_addr  = filter_launch ? symbol_slot[7:0] : filter_address;
  assign dly0_wdata = words_slot;

  // TAP READS
  logic filter_tap_read;

  assign filter_tap_read = filter_op && MAC_LANES != 3;

  always_comb begin
    tap0_a_req  = 1'b0;
    tap1_a_req  = 1'b0;
    tap0_a_addr = '0;
    tap1_a_addr = '0;
    if (update_op) begin
      if (UPDATE_UNITS == 2) begin
        tap0_a_req  = 1'b1;
        tap1_a_req  = 1'b1;
        tap0_a_addr = {4'd0, update_index[3:0]};
        tap1_a_addr = {4'd0, update_index[3:0]};
      end else begin
        tap0_a_req  = !update_index[0];
        tap1_a_req  = update_index[0];
        tap0_a_addr = {4'd0, update_index[4:1]};
        tap1_a_addr = {4'd0, update_index[4:1]};
      end
    end else if (filter_tap_read) begin
      tap0_a_req  = !filter_tap[0];
      tap1_a_req  = filter_tap[0];
      tap0_a_addr = {4'd0, filter_tap[4:1]};
      tap1_a_addr = {4'd0, filter_tap[4:1]};
    end
  end

  // REQUEST TO ISSUE PIPELINE
  // Memory reads take three cycles, so every request is delayed by three before its products issue.
  logic [9:0] update_request;
  logic [9:0] filter_request;
  logic [9:0] update_pipe [3];
  logic [9:0] filter_pipe [3];

  assign update_request = {update_op, adapt_slot, update_straddle, update_read, update_word_valid, update_index};
  assign filter_request = {filter_op, filter_phase, filter_straddle, filter_read, filter_word_valid, filter_tap};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        update_pipe[stage] <= '0;
        filter_pipe[stage] <= '0;
      end
    end else begin
      update_pipe[0] <= update_request;
      filter_pipe[0] <= filter_request;
      for (int stage = 1; stage < 3; stage++) begin
        update_pipe[stage] <= update_pipe[stage - 1];
        filter_pipe[stage] <= filter_pipe[stage - 1];
      end
    end
  end

  logic       update_issue;
  logic       update_issue_adapt;
  logic       update_issue_straddle;
  logic       update_issue_shift;
  logic       update_issue_valid;
  logic [4:0] update_issue_index;
  logic       filter_issue;
  logic       filter_issue_phase;
  logic       filter_issue_straddle;
  logic       filter_issue_shift;
  logic       filter_issue_valid;
  logic [4:0] filter_issue_tap;

  assign {update_issue, update_issue_adapt, update_issue_straddle, update_issue_shift,
          update_issue_valid, update_issue_index} = update_pipe[2];
  assign {filter_issue, filter_issue_phase, filter_issue_straddle, filter_issue_shift,
          filter_issue_valid, filter_issue_tap} = filter_pipe[2];

  // SAMPLE WINDOWS
  logic [23:0] update_newer;
  logic [23:0] update_older;
  logic [23:0] filter_newer;
  logic [23:0] filter_older;

  eq_window u_update_window (
    .clk        (clk),
    .shift      (update_issue_shift),
    .word_valid (update_issue_valid),
    .word       (dly1_rdata),
    .straddle   (update_issue_straddle),
    .newer      (update_newer),
    .older      (update_older)
  );

  eq_window u_filter_window (
    .clk        (clk),
    .shift      (filter_issue_shift),
    .word_valid (filter_issue_valid),
    .word       (dly0_rdata),
    .straddle   (filter_issue_straddle),
    .newer      (filter_newer),
    .older      (filter_older)
  );

  // UPDATE UNIT SIGNALS
  logic [15:0] fraction [2][12];        // extra fraction bits {Q, I} of taps 2w and 2w+1
  logic        unit_add_write    [UPDATE_UNITS];
  logic [4:0]  unit_tap_add      [UPDATE_UNITS];
  logic [15:0] unit_fraction     [UPDATE_UNITS];
  logic [15:0] unit_fraction_next[UPDATE_UNITS];
  logic        unit_write_enable [UPDATE_UNITS];
  logic [4:0]  unit_tap_write    [UPDATE_UNITS];
  logic [31:0] unit_stored_next  [UPDATE_UNITS];

  // LANES
  logic [31:0]           filter_tap_data;
  logic [MAC_LANES-1:0]  lane_issue;
  logic [MAC_LANES-1:0]  lane_conjugate;
  logic [MAC_LANES-1:0]  lane_accumulate;
  logic [MAC_LANES-1:0]  lane_first;
  logic [MAC_LANES-1:0]  lane_select;
  logic [31:0]           lane_operand [MAC_LANES];
  logic [23:0]           lane_sample  [MAC_LANES];
  logic [57:0]           lane_product [MAC_LANES];
  logic [67:0]           sum_y0;
  logic [67:0]           sum_y1;

  assign filter_tap_data = filter_issue_tap[0] ? tap1_a_rdata : tap0_a_rdata;

  if (MAC_LANES == 1) begin : one_lane
    logic [135:0] sums;

    assign lane_issue[0]      = update_issue | filter_issue;
    assign lane_conjugate[0]  = update_issue;
    assign lane_accumulate[0] = filter_issue;
    assign lane_first[0]      = filter_issue_tap == 5'd0;
    assign lane_select[0]     = filter_issue_phase;
    assign lane_operand[0]    = update_issue ? error_issue : filter_tap_data;
    assign lane_sample[0]     = update_issue ? update_newer : (filter_issue_phase ? filter_newer : filter_older);

    eq_lane #(.ACCUMULATORS(2)) u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .issue      (lane_issue[0]),
      .conjugate  (lane_conjugate[0]),
      .accumulate (lane_accumulate[0]),
      .first      (lane_first[0]),
      .select     (lane_select[0]),
      .operand    (lane_operand[0]),
      .sample     (lane_sample[0]),
      .product    (lane_product[0]),
      .sums       (sums)
    );

    assign sum_y0 = sums[67:0];
    assign sum_y1 = sums[135:68];
  end else begin : several_lanes
    logic [67:0] sums [MAC_LANES];

    if (MAC_LANES == 2) begin : two_lanes
      for (genvar lane = 0; lane < 2; lane++) begin : lane_operands
        assign lane_issue[lane]      = update_issue | filter_issue;
        assign lane_conjugate[lane]  = update_issue;
        assign lane_accumulate[lane] = filter_issue;
        assign lane_first[lane]      = filter_issue_tap == 5'd0;
        assign lane_select[lane]     = 1'b0;
        assign lane_operand[lane]    = update_issue ? error_issue : filter_tap_data;
      end

      assign lane_sample[0] = update_issue ? update_newer : filter_older;
      assign lane_sample[1] = update_issue ? update_older : filter_newer;
      assign sum_y0         = sums[0];
      assign sum_y1         = sums[1];
    end else begin : three_lanes
      assign lane_issue[0]      = update_issue;
      assign lane_conjugate[0]  = 1'b1;
      assign lane_accumulate[0] = 1'b0;
      assign lane_first[0]      = 1'b0;
      assign lane_select[0]     = 1'b0;
      assign lane_operand[0]    = error_issue;
      assign lane_sample[0]     = update_newer;

      for (genvar lane = 1; lane < 3; lane++) begin : lane_operands
        assign lane_issue[lane]      = filter_issue;
        assign lane_conjugate[lane]  = 1'b0;
        assign lane_accumulate[lane] = 1'b1;
        assign lane_first[lane]      = filter_issue_tap == 5'd0;
        assign lane_select[lane]     = 1'b0;
        assign lane_operand[lane]    = unit_stored_next[0];
      end

      assign lane_sample[1] = filter_older;
      assign lane_sample[2] = filter_newer;
      assign sum_y0         = sums[1];
      assign sum_y1         = sums[2];
    end

    for (genvar lane = 0; lane < MAC_LANES; lane++) begin : lanes
      eq_lane #(.ACCUMULATORS((MAC_LANES == 3 && lane == 0) ? 0 : 1)) u_lane (
        .clk        (clk),
        .rst_n      (rst_n),
        .issue      (lane_issue[lane]),
        .conjugate  (lane_conjugate[lane]),
        .accumulate (lane_accumulate[lane]),
        .first      (lane_first[lane]),
        .select     (lane_select[lane]),
        .operand    (lane_operand[lane]),
        .sample     (lane_sample[lane]),
        .product    (lane_product[lane]),
        .sums       (sums[lane])
      );
    end
  end

  // TAP UPDATE UNITS
  for (genvar unit = 0; unit < UPDATE_UNITS; unit++) begin : update_unit
    logic [4:0]  tap;
    logic [31:0] stored;

    if (UPDATE_UNITS == 2) begin : paired
      assign tap    = {update_issue_index[3:0], 1'(unit)};
      assign stored = (unit == 0) ? tap0_a_rdata : tap1_a_rdata;
    end else begin : single
      assign tap    = update_issue_index;
      assign stored = update_issue_index[0] ? tap1_a_rdata : tap0_a_rdata;
    end

    always_comb begin
      unit_fraction[unit] = '0;
      for (int word = 0; word < 12; word++) begin
        if (unit_tap_add[unit][4:1] == 4'(word)) begin
          unit_fraction[unit] = fraction[unit_tap_add[unit][0]][word];
        end
      end
    end

    eq_update u_update (
      .clk           (clk),
      .rst_n         (rst_n),
      .issue         (update_issue),
      .adapt         (update_issue_adapt),
      .restart       (restart_issue),
      .split         (split_issue),
      .tap           (tap),
      .stored        (stored),
      .product       (lane_product[unit]),
      .mu_exp        (mu_issue),
      .fraction      (unit_fraction[unit]),
      .add_write     (unit_add_write[unit]),
      .tap_add       (unit_tap_add[unit]),
      .fraction_next (unit_fraction_next[unit]),
      .write_enable  (unit_write_enable[unit]),
      .tap_write     (unit_tap_write[unit]),
      .stored_next   (unit_stored_next[unit])
    );
  end

  // EXTRA FRACTION BITS
  // A tap written through the host window starts again from its stored value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int word = 0; word < 12; word++) begin
          fraction[bank][word] <= '0;
        end
      end
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int word = 0; word < 12; word++) begin
          for (int unit = 0; unit < UPDATE_UNITS; unit++) begin
            if (unit_add_write[unit] && unit_tap_add[unit] == 5'(2 * word + bank)) begin
              fraction[bank][word] <= unit_fraction_next[unit];
            end
          end
          if (tap_frac_clr && tap_frac_idx == 5'(2 * word + bank)) begin
            fraction[bank][word] <= '0;
          end
        end
      end
    end
  end

  // TAP WRITES
  if (UPDATE_UNITS == 2) begin : paired_writes
    assign tap0_b_req   = unit_write_enable[0];
    assign tap1_b_req   = unit_write_enable[1];
    assign tap0_b_addr  = {4'd0, unit_tap_write[0][4:1]};
    assign tap1_b_addr  = {4'd0, unit_tap_write[1][4:1]};
    assign tap0_b_wdata = unit_stored_next[0];
    assign tap1_b_wdata = unit_stored_next[1];
  end else begin : single_writes
    assign tap0_b_req   = unit_write_enable[0] && !unit_tap_write[0][0];
    assign tap1_b_req   = unit_write_enable[0] && unit_tap_write[0][0];
    assign tap0_b_addr  = {4'd0, unit_tap_write[0][4:1]};
    assign tap1_b_addr  = {4'd0, unit_tap_write[0][4:1]};
    assign tap0_b_wdata = unit_stored_next[0];
    assign tap1_b_wdata = unit_stored_next[0];
  end

  // OUTPUT
  // Sums carry 25 fraction bits and are rounded half up to Q2.14, then saturated.
  function automatic logic [15:0] output_component(input logic [33:0] sum);
    logic [34:0] rounded;
    logic [23:0] scaled;
    rounded = {sum[33], sum} + 35'd1024;
    scaled  = rounded[34:11];
    if (scaled[23:15] == {9{scaled[23]}}) begin
      output_component = scaled[15:0];
    end else begin
      output_component = scaled[23] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  logic       filter_done;
  logic [2:0] done_pipe;

  assign filter_done = filter_issue && filter_issue_tap == 5'd23 && (MAC_LANES != 1 || filter_issue_phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pipe <= '0;
      y_valid   <= 1'b0;
      y_symbol  <= '0;
      y0        <= '0;
      y1        <= '0;
    end else begin
      done_pipe <= {done_pipe[1:0], filter_done};
      y_valid   <= done_pipe[2];
      if (done_pipe[2]) begin
        y_symbol <= symbol_output;
        y0       <= {output_component(sum_y0[67:34]), output_component(sum_y0[33:0])};
        y1       <= {output_component(sum_y1[67:34]), output_component(sum_y1[33:0])};
      end
    end
  end

  // CHECKS
  // Immediate assertions on the clock edge see the values before the edge in every simulator.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      tap0_collision: assert (!(tap0_a_req && tap0_b_req && tap0_a_addr == tap0_b_addr));
      tap1_collision: assert (!(tap1_a_req && tap1_b_req && tap1_a_addr == tap1_b_addr));
      slot_spacing: assert (!slot_start || (!update_active && slot_cycle == 7'd0));
      delay_access: assert (!(update_read && update_write) && !(filter_read && filter_launch));
      tap_read_access: assert (!(update_op && filter_tap_read));
    end
  end

endmodule
