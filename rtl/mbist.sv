// March C- memory BIST on the ten macros in parallel, with two data backgrounds.
module mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_en,        // pad, asynchronous
  output logic         bist_done,
  output logic         bist_fail,
  output logic [159:0] bist_sig,       // macro k at [16k+15:16k], window order

  output logic         ram_bist_en,
  output logic [9:0]   ram_bist_men,   // window order
  output logic         ram_bist_wen,
  output logic         ram_bist_ren,
  output logic [8:0]   ram_bist_addr,
  output logic [63:0]  ram_bist_din,

  input  logic [31:0]  rdata_tap0,
  input  logic [31:0]  rdata_tap1,
  input  logic [47:0]  rdata_dly0,
  input  logic [47:0]  rdata_dly1,
  input  logic [63:0]  rdata_surv0,
  input  logic [63:0]  rdata_surv1,
  input  logic [31:0]  rdata_ref0,
  input  logic [31:0]  rdata_ref1,
  input  logic [15:0]  rdata_cos,
  input  logic [15:0]  rdata_sin
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    DONE
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       start_q;
  logic       enable_sync;
  state_t     state_q;
  logic [2:0] element_q;
  logic       phase_q;
  logic [8:0] addr_q;
  logic       background_q;
  logic [1:0] drain_q;
  logic       done_q;
  logic       fail_q;

  logic       two_ops;
  logic       descending;
  logic       write_op;
  logic       data_bit;
  logic       last_op;
  logic       last_addr;
  logic       last_element;

  logic       mem_en_q;
  logic       men_large_q;
  logic       men_small_q;
  logic       wen_q;
  logic       ren_q;
  logic [8:0] out_addr_q;
  logic       out_even_q;
  logic       out_odd_q;

  logic [2:0] check_large_q;
  logic [2:0] check_small_q;
  logic [2:0] expect_even_q;
  logic [2:0] expect_odd_q;

  logic [9:0] fail_flags;
  logic       check_large;
  logic       check_small;

  // ENABLE
  sync_2ff u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_en),
    .q     (enable_sync)
  );

  // MARCH ELEMENTS
  // 0: any w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0,
  // 5: any r0. Data 1 is the inverse of the background pattern.
  assign two_ops      = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
  assign descending   = (element_q == 3'd3) || (element_q == 3'd4);
  assign write_op     = (element_q == 3'd0) || phase_q;
  assign data_bit     = write_op ? ((element_q == 3'd1) || (element_q == 3'd3))
                                 : ((element_q == 3'd2) || (element_q == 3'd4));
  assign last_op      = ~two_ops | phase_q;
  assign last_addr    = descending ? (addr_q == 9'd0) : (addr_q == 9'd511);
  assign last_element = (element_q == LAST_ELEMENT);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      start_q      <= 1'b0;
      element_q    <= 3'd0;
      phase_q      <= 1'b0;
      addr_q       <= 9'd0;
      background_q <= 1'b0;
      drain_q      <= 2'd0;
    end else if (!enable_sync) begin
      state_q <= IDLE;
      start_q <= 1'b0;
    end else begin
      start_q <= 1'b0;
      case (state_q)
        IDLE: begin
          state_q      <= RUN;
          start_q      <= 1'b1;
          element_q    <= 3'd0;
          phase_q      <= 1'b0;
          addr_q       <= 9'd0;
          background_q <= 1'b0;
        end
        RUN: begin
          if (!last_op) begin
            phase_q <= 1'b1;
          end else begin
            phase_q <= 1'b0;
            if (!last_addr) begin
              addr_q <= descending ? addr_q - 9'd1 : addr_q + 9'd1;
            end else if (!last_element) begin
              element_q <= element_q + 3'd1;
              addr_q    <= ((element_q == 3'd2) || (element_q == 3'd3)) ? 9'd511 : 9'd0;
            end else if (!background_q) begin
              element_q    <= 3'd0;
              addr_q       <= 9'd0;
              background_q <= 1'b1;
            end else begin
              state_q <= DRAIN;
              drain_q <= 2'd0;
            end
          end
        end
        DRAIN: begin
          drain_q <= drain_q + 2'd1;
          if (drain_q == 2'd3) begin
            state_q <= DONE;
          end
        end
        default: begin
          state_q <= DONE;
        end
      endcase
    end
  end

  // MACRO REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en_q    <= 1'b0;
      men_large_q <= 1'b0;
      men_small_q <= 1'b0;
      wen_q       <= 1'b0;
      ren_q       <= 1'b0;
    end else begin
      mem_en_q    <= enable_sync & ((state_q == RUN) | (state_q == DRAIN));
      men_large_q <= enable_sync & (state_q == RUN);
      men_small_q <= enable_sync & (state_q == RUN) & ~addr_q[8];
      wen_q       <= enable_sync & (state_q == RUN) & write_op;
      ren_q       <= enable_sync & (state_q == RUN) & ~write_op;
    end
  end

  always_ff @(posedge clk) begin
    out_addr_q <= addr_q;
    out_even_q <= data_bit;
    out_odd_q  <= data_bit ^ background_q;
  end

  assign ram_bist_en   = mem_en_q;
  assign ram_bist_men  = {men_small_q, men_small_q, {4{men_large_q}}, {4{men_small_q}}};
  assign ram_bist_wen  = wen_q;
  assign ram_bist_ren  = ren_q;
  assign ram_bist_addr = out_addr_q;
  assign ram_bist_din  = {32{out_odd_q, out_even_q}};

  // READ PIPELINE
  // Three stages match the wrapper latency from request to registered data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_large_q <= 3'd0;
      check_small_q <= 3'd0;
    end else begin
      check_large_q <= {check_large_q[1:0], ren_q & men_large_q};
      check_small_q <= {check_small_q[1:0], ren_q & men_small_q};
    end
  end

  always_ff @(posedge clk) begin
    expect_even_q <= {expect_even_q[1:0], out_even_q};
    expect_odd_q  <= {expect_odd_q[1:0], out_odd_q};
  end

  assign check_large = check_large_q[2];
  assign check_small = check_small_q[2];

  // CHECKERS
  mbist_check #(.WIDTH(32)) u_check_tap0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (start_q),
    .check       (check_small),
    .expect_even (expect_even_q[2]),
    .expect_odd  (expect_odd_q[2]),
    .rdata       (rdata_tap0),
    .fail        (fail_flags[0]),
    .signature   (bist_sig[15:0])
  );

  mbist_check #(.WIDTH(32)) u_check_tap1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (start_q),
    .check       (check_small),
    .expect_even (expect_even_q[2]),
    .expect_odd  (expect_odd_q[2]),
    .rdata       (rdata_tap1),
    .fail        (fail_flags[1]),
    .signature   (bist_sig[31:16])
  );

  mbist_check #(.WIDTH(48)) u_check_dly0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (start_q),
    .check       (check_small),
    .expect_even (expect_even_q[2]),
    .expect_odd  (expect_odd_q[2]),
    .rdata       (rdata_dly0),
    .fail        (fail_flags[2]),
    .signature   (bist_sig[47:32])
  );

  mbist_check #(.WIDTH(48)) u_check_dly1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (start_q),
    .check       (check_small),
    .expect_even (expect_even_q[2]),
    .expect_odd  (expect_odd_q[2]),
    .rdata       (rdata_dly1),
    .fail        (fail_flags[3]),
    .signature   (bist_sig[63:48])
  );

  mbist_check #(.WIDTH(64)) u_check_surv0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (start_q),
    .check       (check_large),
    .expect_even (expect_even_q[2]),
    .expect_odd  (expect_odd_q[2]),
    .rdata       (rdata_surv0),
    .fail        (fail_flags[4]),
    .signature   (bist_sig[79:64])
  );

  mbist_check #(.WIDTH(64)) u_check_surv1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (start_q),
    .check       (check_large),
    .expect_even (expect_even_q[2]),
    .expect_odd  (expect_odd_q[2]),
    .rdata       (rdata_surv1),
    .fail        (fail_flags[5]),
    .signature   (bist_sig[95:80])
  );

  mbist_check #(.WIDTH(32)) u_check_ref0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (start_q),
    .check       (check_large),
    .expect_even (expect_even_q[2]),
    .expect_odd  (expect_odd_q[2]),
    .rdata       (rdata_ref0),
    .fail        (fail_flags[6]),
    .signature   (bist_sig[111:96])
  );

  mbist_check #(.WIDTH(32)) u_check_ref1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (start_q),
    .check       (check_large),
    .expect_even (expect_even_q[2]),
    .expect_odd  (expect_odd_q[2]),
    .rdata       (rdata_ref1),
    .fail        (fail_flags[7]),
    .signature   (bist_sig[127:112])
  );

  mbist_check #(.WIDTH(16)) u_check_cos (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (start_q),
    .check       (check_small),
    .expect_even (expect_even_q[2]),
    .expect_odd  (expect_odd_q[2]),
    .rdata       (rdata_cos),
    .fail        (fail_flags[8]),
    .signature   (bist_sig[143:128])
  );

  mbist_check #(.WIDTH(16)) u_check_sin (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (start_q),
    .check       (check_small),
    .expect_even (expect_even_q[2]),
    .expect_odd  (expect_odd_q[2]),
    .rdata       (rdata_sin),
    .fail        (fail_flags[9]),
    .signature   (bist_sig[159:144])
  );

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      done_q <= enable_sync & (state_q == DONE);
      fail_q <= enable_sync & (state_q == DONE) & (|fail_flags);
    end
  end

  assign bist_done = done_q;
  assign bist_fail = fail_q;

endmodule
