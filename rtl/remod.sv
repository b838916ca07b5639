// Reference from the tentative decisions, LMS error and carrier phase error.
module remod (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slot_start,
  input  logic [15:0] slot_symbol,

  input  logic        tent_valid,
  input  logic [15:0] tent_symbol,
  input  logic [1:0]  tent_a0,
  input  logic [1:0]  tent_a1,
  input  logic [1:0]  tent_a2,
  input  logic [4:0]  tent_theta,   // pi/16 units, sum over symbols before m-2
  input  logic        tent_index,

  input  logic        y_valid,
  input  logic [15:0] y_symbol,
  input  logic [31:0] y0,
  input  logic [31:0] y1,

  input  logic        z_valid,
  input  logic [15:0] z_symbol,
  input  logic [7:0]  phi0,
  input  logic [7:0]  phi1,

  output logic        ref0_req,
  output logic        ref1_req,
  output logic [8:0]  ref_addr,
  input  logic [31:0] ref0_rdata,
  input  logic [31:0] ref1_rdata,

  output logic        table_req,    // ram_cos and ram_sin
  output logic [7:0]  table_addr,
  input  logic [15:0] cos_rdata,
  input  logic [15:0] sin_rdata,

  output logic        err_valid,
  output logic [15:0] err_symbol,
  output logic [31:0] err0,
  output logic [31:0] err1,

  output logic        perr_valid,
  output logic [15:0] perr
);

  // ADAPTATION LOOP
  // Slot k (slot_symbol) holds these symbols, counted from the error's symbol m:
  //
  //   slot   eq_lms       derotator  bm_unit     acs_array  tentative  remod
  //   m      filter m
  //   m+1                 z(m)       BM(m-1)
  //   m+2                 z(m+1)     BM(m)
  //   m+3                                        ACS(m)
  //   m+6                                        ACS(m+3)   a(m)
  //   m+7                                                              e(m)
  //   m+8    update e(m)
  //
  // The reference reads are fixed to slot cycles 0 to 3, before the tentative
  // decision of the same slot is known, so remod works one slot after it and
  // the update uses an error LOOP_SLOTS symbol periods old (at most 10).
  localparam int LOOP_SLOTS = 8;

  // The reference d is turned by the NCO phase and compared with y, so that
  // e = d*exp(j*phi) - y = (d - z)*exp(j*phi) and Im{y*conj(d*exp(j*phi))} =
  // Im{z*conj(d)} take one rotation instead of two.

  // While remod works on m, phi(m) is the sixth newest derotator phase until
  // z of m+6 arrives, and y(m) the seventh newest equalizer output once y of
  // m+6 has arrived, at the latest in cycle 10.
  localparam int Y_DEPTH   = 7;
  localparam int PHI_DEPTH = 6;

  logic [1:0]  queue_count;
  logic [27:0] queue [2];       // {index, theta, a2, a1, a0, symbol}
  logic [27:0] tent_word;
  logic [27:0] head;
  logic        head_valid;
  logic        head_due;
  logic        go;
  logic [15:0] go_symbol;
  logic [5:0]  go_aidx;
  logic [4:0]  go_theta;
  logic        go_index;
  logic        active;
  logic [4:0]  step;
  logic [15:0] work_symbol;
  logic        work_index;
  logic [4:0]  work_theta;

  logic [63:0] y_line [Y_DEPTH];
  logic [15:0] phi_line [PHI_DEPTH];
  logic [63:0] y_m;
  logic [15:0] phi_m;

  logic [31:0]        reference;
  logic [31:0]        reference0;
  logic [31:0]        reference1;
  logic               mul_enable;
  logic signed [15:0] mul_a [2];
  logic signed [15:0] mul_b [2];
  logic signed [23:0] part_high [2];
  logic signed [24:0] part_low [2];
  logic signed [32:0] product [2];
  logic signed [33:0] sum;
  logic signed [33:0] sum_addend;
  logic [15:0]        d_next;
  logic signed [15:0] d_real;
  logic signed [15:0] d_imag;
  logic signed [15:0] y_part;
  logic signed [16:0] e_difference;
  logic [15:0]        e_next;

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
      saturate = value[15:0];
    end else if (value[19]) begin
      saturate = 16'h8000;
    end else begin
      saturate = 16'h7fff;
    end
  endfunction

  // TENTATIVE HAND-OVER
  // The decision of m arrives in slot m+6, or in slot m+5 when the slots are
  // long enough for the ACS to finish in its own slot. It waits in a queue of
  // two for slot m+7, so that the loop delay does not depend on the symbol
  // rate. The low three bits tell m+7 from m+5 and m+6.
  assign tent_word  = {tent_index, tent_theta, tent_a2, tent_a1, tent_a0, tent_symbol};
  assign head_valid = (queue_count != 2'd0) | tent_valid;
  assign head       = (queue_count != 2'd0) ? queue[0] : tent_word;
  assign head_due   = 3'(head[2:0] + 3'd7) == slot_symbol[2:0];
  assign go         = slot_start & head_valid & head_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else if (tent_valid && !go) begin
      queue_count <= queue_count + 2'd1;
    end else if (!tent_valid && go) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (go && queue_count == 2'd2) begin
      queue[0] <= queue[1];
    end
    if (tent_valid) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && go)) begin
        queue[0] <= tent_word;
      end else begin
        queue[1] <= tent_word;
      end
    end
  end

  assign go_symbol = head[15:0];
  assign go_aidx   = head[21:16];
  assign go_theta  = head[26:22];
  assign go_index  = head[27];

  always_ff @(posedge clk) begin
    if (go) begin
      work_symbol <= go_symbol;
      work_index  <= go_index;
      work_theta  <= go_theta;
    end
  end

  // STEP COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step   <= 5'd0;
    end else if (go) begin
      active <= 1'b1;
      step   <= 5'd1;
    end else if (active) begin
      active <= (step != 5'd17);
      step   <= step + 5'd1;
    end
  end

  // SYMBOL HISTORY
  always_ff @(posedge clk) begin
    if (y_valid) begin
      y_line[0] <= {y1, y0};
      for (int i = 1; i < Y_DEPTH; i++) begin
        y_line[i] <= y_line[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (z_valid) begin
      phi_line[0] <= {phi1, phi0};
      for (int i = 1; i < PHI_DEPTH; i++) begin
        phi_line[i] <= phi_line[i-1];
      end
    end
  end

  assign y_m   = y_line[Y_DEPTH-1];
  assign phi_m = phi_line[PHI_DEPTH-1];

  // REFERENCE READS
  // Word 256 + 2*(16*a2 + 4*a1 + a0) + k of the macro of m's own index,
  // presented in cycles 1 and 2. The words are held because bm_unit reads the
  // same macro from cycle 6.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref0_req <= 1'b0;
      ref1_req <= 1'b0;
      ref_addr <= 9'd0;
    end else if (go) begin
      ref0_req <= ~go_index;
      ref1_req <= go_index;
      ref_addr <= {2'b10, go_aidx, 1'b0};
    end else if (active && step == 5'd1) begin
      ref_addr[0] <= 1'b1;
    end else begin
      ref0_req <= 1'b0;
      ref1_req <= 1'b0;
      ref_addr <= 9'd0;
    end
  end

  assign reference = work_index ? ref1_rdata : ref0_rdata;

  always_ff @(posedge clk) begin
    if (active && step == 5'd4) begin
      reference0 <= reference;
    end
    if (active && step == 5'd5) begin
      reference1 <= reference;
    end
  end

  // PHASOR READS
  // The reference is rotated by pi*theta/16 + phi(m) in one step: pi/16 is
  // eight table entries. Each phasor is read twice, in cycles 6 and 7 for the
  // first sample and 8 and 9 for the second, to stay on the ports for both
  // multiplier cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_req  <= 1'b0;
      table_addr <= 8'd0;
    end else if (active && (step == 5'd5 || step == 5'd6)) begin
      table_req  <= 1'b1;
      table_addr <= {work_theta, 3'b000} + phi_m[7:0];
    end else if (active && (step == 5'd7 || step == 5'd8)) begin
      table_req  <= 1'b1;
      table_addr <= {work_theta, 3'b000} + phi_m[15:8];
    end else begin
      table_req  <= 1'b0;
      table_addr <= 8'd0;
    end
  end

  // MULTIPLIERS
  // cycles 9 to 12: d = R * exp(j*(pi*theta/16 + phi)), real and imaginary
  //                 part of the first sample, then of the second
  // cycles 13, 15:  yQ*dI - yI*dQ of each sample
  assign mul_enable = active && step >= 5'd9 && step <= 5'd15 && step != 5'd14;

  always_comb begin
    logic [31:0] word;
    word = (step >= 5'd11) ? reference1 : reference0;
    if (step >= 5'd13) begin
      mul_a[0] = (step == 5'd15) ? y_m[63:48] : y_m[31:16];
      mul_a[1] = (step == 5'd15) ? y_m[47:32] : y_m[15:0];
      mul_b[0] = d_real;
      mul_b[1] = d_imag;
    end else if (step[0]) begin
      mul_a[0] = word[15:0];
      mul_a[1] = word[31:16];
      mul_b[0] = cos_rdata;
      mul_b[1] = sin_rdata;
    end else begin
      mul_a[0] = word[31:16];
      mul_a[1] = word[15:0];
      mul_b[0] = cos_rdata;
      mul_b[1] = sin_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (mul_enable) begin
      for (int i = 0; i < 2; i++) begin
        part_high[i] <= mul_a[i] * signed'(mul_b[i][15:8]);
        part_low[i]  <= mul_a[i] * signed'({1'b0, mul_b[i][7:0]});
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      product[i] = (33'(part_high[i]) <<< 8) + 33'(part_low[i]);
    end
  end

  // SUMS
  // Real parts and phase errors take p0 - p1, imaginary parts p0 + p1.
  // d is rounded from Q2.30 to Q2.14. The phase error of the second sample
  // adds to that of the first, and the Q4.28 total is halved and rounded to Q2.14.
  always_comb begin
    if (step == 5'd16) begin
      sum_addend = sum;
    end else if (step == 5'd14) begin
      sum_addend = 34'sd16384;
    end else begin
      sum_addend = 34'sd32768;
    end
  end

  always_ff @(posedge clk) begin
    if (active && step >= 5'd10 && step <= 5'd16 && step != 5'd15) begin
      if (step[0]) begin
        sum <= 34'(product[0]) + 34'(product[1]) + sum_addend;
      end else begin
        sum <= 34'(product[0]) - 34'(product[1]) + sum_addend;
      end
    end
  end

  // REFERENCE AND ERROR
  // One component a cycle from cycle 11 to 14, d saturated before e.
  assign d_next = saturate(20'(signed'(sum[33:16])));

  always_comb begin
    case (step)
      5'd11:   y_part = y_m[15:0];
      5'd12:   y_part = y_m[31:16];
      5'd13:   y_part = y_m[47:32];
      default: y_part = y_m[63:48];
    endcase
  end

  assign e_difference = 17'(signed'(d_next)) - 17'(y_part);
  assign e_next       = saturate(20'(e_difference));

  always_ff @(posedge clk) begin
    if (active && (step == 5'd11 || step == 5'd13)) begin
      d_real <= d_next;
    end
    if (active && (step == 5'd12 || step == 5'd14)) begin
      d_imag <= d_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid  <= 1'b0;
      err_symbol <= 16'd0;
    end else begin
      err_valid <= active && step == 5'd14;
      if (active && step == 5'd14) begin
        err_symbol <= work_symbol;
      end
    end
  end

  // The outputs fill one component a cycle and are valid with err_valid.
  always_ff @(posedge clk) begin
    if (active) begin
      case (step)
        5'd11:   err0[15:0]  <= e_next;
        5'd12:   err0[31:16] <= e_next;
        5'd13:   err1[15:0]  <= e_next;
        5'd14:   err1[31:16] <= e_next;
        default: ;
      endcase
    end
  end

  // PHASE ERROR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perr_valid <= 1'b0;
      perr       <= 16'd0;
    end else begin
      perr_valid <= active && step == 5'd17;
      if (active && step == 5'd17) begin
        perr <= saturate(20'(sum >>> 15));
      end
    end
  end

  // ASSERTIONS
  // The update of m's error runs in the slot after err_valid.
  assert property (@(posedge clk) disable iff (!rst_n)
    err_valid |-> 16'(slot_symbol - err_symbol) == 16'(LOOP_SLOTS - 1));
  assert property (@(posedge clk) disable iff (!rst_n)
    go |-> 16'(z_symbol - go_symbol) == 16'(PHI_DEPTH - 1));
  assert property (@(posedge clk) disable iff (!rst_n)
    y_valid && y_symbol != 16'd0 |-> y_symbol == 16'(z_symbol + 16'd1));
  assert property (@(posedge clk) disable iff (!rst_n)
    z_valid |-> !(active && step < 5'd8));
  assert property (@(posedge clk) disable iff (!rst_n)
    y_valid |-> !(active && step >= 5'd11 && step <= 5'd15));
  assert property (@(posedge clk) disable iff (!rst_n)
    go |-> 16'(slot_symbol - go_symbol) == 16'd7);
  assert property (@(posedge clk) disable iff (!rst_n)
    slot_start && queue_count != 2'd0 && !head_due |-> 16'(slot_symbol - go_symbol) < 16'd7);
  assert property (@(posedge clk) disable iff (!rst_n)
    tent_valid && !go |-> queue_count != 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n)
    go |-> !active);

endmodule
