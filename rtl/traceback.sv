// Survivor memory and block traceback from the best state.
module traceback (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dec_valid,
  input  logic [15:0] dec_symbol,
  input  logic [63:0] dec_word,
  input  logic        dec_index,
  input  logic [4:0]  best_state,

  output logic        surv0_req,
  output logic        surv0_we,
  output logic [8:0]  surv0_addr,
  output logic [63:0] surv0_wdata,
  input  logic [63:0] surv0_rdata,
  output logic        surv1_req,
  output logic        surv1_we,
  output logic [8:0]  surv1_addr,
  output logic [63:0] surv1_wdata,
  input  logic [63:0] surv1_rdata,

  output logic        sym_valid,
  output logic [15:0] sym_number,
  output logic [1:0]  sym_value     // aidx
);

  // A block of 8 symbols is decided at depth 48, so each run takes 56 steps.
  localparam logic [5:0] LAST_STEP   = 6'd55;
  localparam logic [5:0] FIRST_OUT   = 6'd48;
  localparam logic [5:0] SPAN        = 6'd56;

  function automatic logic [4:0] step(input logic index, input logic [1:0] aidx);
    case ({index, aidx})
      3'b000:  step = 5'd20;
      3'b001:  step = 5'd28;
      3'b010:  step = 5'd4;
      3'b011:  step = 5'd12;
      3'b100:  step = 5'd17;
      3'b101:  step = 5'd27;
      3'b110:  step = 5'd5;
      default: step = 5'd15;
    endcase
  endfunction

  // BLOCK START
  // A run starts after the survivor word of the last symbol of a block is
  // written, once all 56 symbols of the span have been decided since reset.
  logic        start;
  logic [5:0]  decided;
  logic [15:0] run_symbol;      // newest symbol of the span
  logic        run_index;
  logic        last_index;
  logic        flip_seen;
  logic [15:0] flip_symbol;     // first symbol after the last index flip
  logic        flip_now;
  logic [15:0] flip_distance;
  logic        flip_in_span;
  logic [5:0]  flip_step;

  assign start = dec_valid && dec_symbol[2:0] == 3'd7 && decided >= SPAN - 6'd1;

  // An index flip of the lock detector makes two neighbouring symbols share
  // an index. The traceback derives each symbol's index from the newest one
  // by alternation and corrects the symbols before the last flip, so a span
  // may hold at most one flip.
  assign flip_now      = decided != 6'd0 && dec_index == last_index;
  assign flip_distance = flip_now ? 16'd0 : dec_symbol - flip_symbol;
  assign flip_in_span  = (flip_seen || flip_now) && flip_distance < 16'(SPAN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided     <= 6'd0;
      run_symbol  <= 16'd0;
      run_index   <= 1'b0;
      last_index  <= 1'b0;
      flip_seen   <= 1'b0;
      flip_symbol <= 16'd0;
      flip_step   <= 6'd0;
    end else if (dec_valid) begin
      last_index <= dec_index;
      if (decided != SPAN) begin
        decided <= decided + 6'd1;
      end
      if (flip_now) begin
        flip_seen   <= 1'b1;
        flip_symbol <= dec_symbol;
      end
      if (start) begin
        run_symbol <= dec_symbol;
        run_index  <= dec_index;
        flip_step  <= flip_in_span ? 6'(flip_distance) + 6'd1 : SPAN;
      end
    end
  end

  // READ REQUESTS
  // Symbol n's word is at address n[9:1] of ram_surv0 (n even) or ram_surv1.
  // Reads pause in every cycle with a write, so a read and a write never meet
  // on a macro, and a read of the word just written sees the new word.
  logic        reading;
  logic [5:0]  read_step;
  logic [9:0]  read_symbol;
  logic        read_issue;
  logic [2:0]  read_pipe;

  assign read_symbol = run_symbol[9:0] - {4'd0, read_step};
  assign read_issue  = reading && !dec_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      read_step <= 6'd0;
      read_pipe <= 3'd0;
    end else begin
      if (start) begin
        reading   <= 1'b1;
        read_step <= 6'd0;
      end else if (read_issue) begin
        reading   <= read_step != LAST_STEP;
        read_step <= read_step + 6'd1;
      end
      read_pipe <= {read_pipe[1:0], read_issue};
    end
  end

  always_comb begin
    surv0_req   = 1'b0;
    surv0_we    = 1'b0;
    surv0_addr  = read_symbol[9:1];
    surv0_wdata = dec_word;
    surv1_req   = 1'b0;
    surv1_we    = 1'b0;
    surv1_addr  = read_symbol[9:1];
    surv1_wdata = dec_word;
    if (dec_valid) begin
      surv0_req  = !dec_symbol[0];
      surv0_we   = 1'b1;
      surv0_addr = dec_symbol[9:1];
      surv1_req  = dec_symbol[0];
      surv1_we   = 1'b1;
      surv1_addr = dec_symbol[9:1];
    end else if (read_issue) begin
      surv0_req = !read_symbol[0];
      surv1_req = read_symbol[0];
    end
  end

  // STATE SELECT
  // Words return in request order three cycles after their request.
  logic        word_valid;
  logic [5:0]  trace_step;
  logic        trace_odd;
  logic [63:0] word;
  logic [4:0]  state;
  logic        trace_index;
  logic [1:0]  aidx;
  logic [13:0] decided_aidx;    // steps 48 to 54, step 48 in bits 1:0

  assign word_valid   = read_pipe[2];
  assign trace_odd    = run_symbol[0] ^ trace_step[0];
  assign word         = trace_odd ? surv1_rdata : surv0_rdata;
  assign aidx         = word[{state, 1'b0} +: 2];
  assign trace_index  = run_index ^ trace_step[0] ^ (trace_step >= flip_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_step <= 6'd0;
      state      <= 5'd0;
    end else if (start) begin
      trace_step <= 6'd0;
      state      <= best_state;
    end else if (word_valid) begin
      trace_step <= trace_step + 6'd1;
      state      <= state - step(trace_index, aidx);
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && trace_step >= FIRST_OUT) begin
      decided_aidx <= {aidx, decided_aidx[13:2]};
    end
  end

  // OUTPUT
  // The eight decided symbols leave in symbol order, one a cycle.
  logic       sending;
  logic [2:0] send_count;
  logic [15:0] send_aidx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      send_count <= 3'd0;
      sym_valid  <= 1'b0;
      sym_number <= 16'd0;
      sym_value  <= 2'd0;
    end else begin
      sym_valid <= sending;
      if (word_valid && trace_step == LAST_STEP) begin
        sending    <= 1'b1;
        send_count <= 3'd0;
        sym_number <= run_symbol - 16'(LAST_STEP) - 16'd1;
      end else if (sending) begin
        sending    <= send_count != 3'd7;
        send_count <= send_count + 3'd1;
        sym_number <= sym_number + 16'd1;
        sym_value  <= send_aidx[15:14];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && trace_step == LAST_STEP) begin
      send_aidx <= {aidx, decided_aidx};
    end else if (sending) begin
      send_aidx <= {send_aidx[13:0], 2'b00};
    end
  end

endmodule
