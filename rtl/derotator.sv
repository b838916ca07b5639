// Carrier NCO and derotation of the equalizer output by exp(-j*phi).
module derotator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slot_start,
  input  logic [15:0] slot_symbol,

  input  logic        y_valid,
  input  logic [15:0] y_symbol,
  input  logic [31:0] y0,
  input  logic [31:0] y1,

  input  logic [23:0] freq,
  input  logic        carrier_en,

  output logic        table_req,    // ram_cos and ram_sin
  output logic [7:0]  table_addr,
  input  logic [15:0] cos_rdata,
  input  logic [15:0] sin_rdata,

  output logic        z_valid,
  output logic [15:0] z_symbol,
  output logic [31:0] z0,
  output logic [31:0] z1,
  output logic [7:0]  phi0,
  output logic [7:0]  phi1
);

  logic        y_pending;
  logic [15:0] y_hold_symbol;
  logic [31:0] y_hold0;
  logic [31:0] y_hold1;
  logic [23:0] nco_phase;
  logic [23:0] nco_next;
  logic [7:0]  phase0_q;
  logic [7:0]  phase1_q;
  logic [2:0]  read_step;
  logic [31:0] phasor0;
  logic [31:0] phasor1;
  logic        phasor_ready;
  logic        start;
  logic [2:0]  busy;
  logic        y_symbol_low;

  logic               mul_enable;
  logic [31:0]        sample;
  logic [31:0]        phasor;
  logic signed [15:0] mul_a [4];
  logic signed [15:0] mul_b [4];
  logic signed [23:0] part_high [4];
  logic signed [24:0] part_low [4];
  logic signed [32:0] product [4];
  logic [31:0]        z_next;
  logic [31:0]        z0_stage;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      saturate = value[15:0];
    end else if (value[17]) begin
      saturate = 16'h8000;
    end else begin
      saturate = 16'h7fff;
    end
  endfunction

  // NCO
  // Every slot reads the phasors of the next y, both T/2 steps with the freq
  // seen at slot_start. The phase moves on only when a y takes them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_phase <= 24'd0;
    end else if (!carrier_en) begin
      nco_phase <= 24'd0;
    end else if (start) begin
      nco_phase <= nco_next;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      nco_next <= nco_phase + {freq[22:0], 1'b0};
      phase0_q <= nco_phase[23:16];
      phase1_q <= 8'((nco_phase + freq) >> 16);
    end
  end

  // PHASOR READS
  // phi0 in slot cycle 0 and phi1 in cycle 1, held from cycles 3 and 4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step    <= 3'd0;
      phasor_ready <= 1'b0;
    end else begin
      if (slot_start) begin
        read_step <= 3'd1;
      end else if (read_step != 3'd0) begin
        read_step <= (read_step == 3'd4) ? 3'd0 : read_step + 3'd1;
      end
      if (slot_start || start) begin
        phasor_ready <= 1'b0;
      end else if (read_step == 3'd4) begin
        phasor_ready <= 1'b1;
      end
    end
  end

  assign table_req  = slot_start | (read_step == 3'd1);
  assign table_addr = slot_start ? nco_phase[23:16] : ((read_step == 3'd1) ? phase1_q : 8'd0);

  always_ff @(posedge clk) begin
    if (read_step == 3'd3) begin
      phasor0 <= {sin_rdata, cos_rdata};
    end
    if (read_step == 3'd4) begin
      phasor1 <= {sin_rdata, cos_rdata};
    end
  end

  // EQUALIZER OUTPUT
  // y of symbol k is derotated in slot k+1, as soon as it is there and the
  // phasors of that slot are held. The equalizer hands it over a fixed time
  // after its own slot start, which falls in slot k when slots are long.
  assign y_symbol_low = y_valid ? y_symbol[0] : y_hold_symbol[0];
  assign start        = phasor_ready & ~slot_start & (y_valid | y_pending)
                        & (y_symbol_low != slot_symbol[0]) & (busy == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_pending <= 1'b0;
    end else if (start) begin
      y_pending <= 1'b0;
    end else if (y_valid) begin
      y_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (y_valid) begin
      y_hold_symbol <= y_symbol;
      y_hold0       <= y0;
      y_hold1       <= y1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 3'd0;
    end else begin
      busy <= {busy[1:0], start};
    end
  end

  // MULTIPLIERS
  // zI = yI*cos + yQ*sin, zQ = yQ*cos - yI*sin, sample 0 at start, sample 1 a cycle later
  assign mul_enable = start | busy[0];
  assign sample     = busy[0] ? y_hold1 : (y_valid ? y0 : y_hold0);
  assign phasor     = busy[0] ? phasor1 : phasor0;

  always_comb begin
    mul_a[0] = sample[15:0];
    mul_a[1] = sample[31:16];
    mul_a[2] = sample[31:16];
    mul_a[3] = sample[15:0];
    mul_b[0] = phasor[15:0];
    mul_b[1] = phasor[31:16];
    mul_b[2] = phasor[15:0];
    mul_b[3] = phasor[31:16];
  end

  always_ff @(posedge clk) begin
    if (mul_enable) begin
      for (int i = 0; i < 4; i++) begin
        part_high[i] <= mul_a[i] * signed'(mul_b[i][15:8]);
        part_low[i]  <= mul_a[i] * signed'({1'b0, mul_b[i][7:0]});
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      product[i] = (33'(part_high[i]) <<< 8) + 33'(part_low[i]);
    end
  end

  // Q3.29 sums rounded to Q2.14
  assign z_next = {saturate(18'((product[2] - product[3] + 33'sd16384) >>> 15)),
                   saturate(18'((product[0] + product[1] + 33'sd16384) >>> 15))};

  always_ff @(posedge clk) begin
    if (busy[0]) begin
      z0_stage <= z_next;
    end
  end

  // OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid  <= 1'b0;
      z_symbol <= 16'd0;
      phi0     <= 8'd0;
      phi1     <= 8'd0;
    end else begin
      z_valid <= busy[1];
      if (busy[1]) begin
        z_symbol <= y_hold_symbol;
        phi0     <= phase0_q;
        phi1     <= phase1_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy[1]) begin
      z0 <= z0_stage;
      z1 <= z_next;
    end
  end

  // One y a slot, and the hold registers stay until z leaves.
  assert property (@(posedge clk) disable iff (!rst_n) y_valid |-> !y_pending && busy[1:0] == 2'b00);
  assert property (@(posedge clk) disable iff (!rst_n)
    y_valid |-> y_symbol == slot_symbol || 16'(y_symbol + 16'd1) == slot_symbol);
  assert property (@(posedge clk) disable iff (!rst_n)
    slot_start && y_pending |-> 16'(y_hold_symbol + 16'd1) == slot_symbol);

endmodule
