// Symbol slot control with the index and sample phase bits.
module sequencer #(
  parameter int MAC_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run,

  input  logic        pair_valid,
  input  logic [23:0] pair_data,
  input  logic [15:0] pair_stamp,
  output logic        pair_pop,

  input  logic        phase_wr,
  input  logic [1:0]  phase_wdata,
  input  logic        flip_index,
  input  logic        flip_sample,
  output logic        index_phase_q,
  output logic        sample_phase_q,

  output logic        slot_start,
  output logic [6:0]  slot_cycle,
  output logic [15:0] slot_symbol,
  output logic        slot_index,
  output logic [23:0] sym_x0,
  output logic [23:0] sym_x1,
  output logic [15:0] sym_stamp
);

  localparam int SLOT_CYCLES = 72 / MAC_LANES + 2;

  logic        index_next;
  logic        sample_next;
  logic        drop_pending;
  logic        held_valid;     // first pair of the next symbol
  logic [23:0] held_data;
  logic        started;
  logic        slot_due;
  logic        drop_now;
  logic        start_now;
  logic        take_now;

  // PHASE BITS
  assign index_next  = phase_wr ? phase_wdata[0] : (index_phase_q ^ flip_index);
  assign sample_next = phase_wr ? phase_wdata[1] : (sample_phase_q ^ flip_sample);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_phase_q  <= 1'b0;
      sample_phase_q <= 1'b0;
    end else begin
      index_phase_q  <= index_next;
      sample_phase_q <= sample_next;
    end
  end

  // PAIR ALIGNMENT
  // Symbols start on pairs whose parity, counted from the start of the run,
  // equals sample_phase. Each change of the bit therefore owes one dropped pair,
  // and two changes before the drop cancel.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
    end else if (!run) begin
      drop_pending <= sample_next;
    end else begin
      drop_pending <= drop_pending ^ drop_now ^ sample_next ^ sample_phase_q;
    end
  end

  assign slot_due  = slot_cycle >= 7'(SLOT_CYCLES - 1);
  assign drop_now  = run & drop_pending & (held_valid | pair_valid);
  assign start_now = run & ~drop_pending & held_valid & pair_valid & slot_due;
  assign take_now  = run & ~drop_pending & ~held_valid & pair_valid;
  assign pair_pop  = start_now | take_now | (drop_now & ~held_valid);

  // A drop with a held pair discards the held one and leaves the FIFO head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (!run || drop_now || start_now) begin
      held_valid <= 1'b0;
    end else if (take_now) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_now) begin
      held_data <= pair_data;
    end
  end

  // SLOT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start  <= 1'b0;
      slot_cycle  <= 7'h7f;
      slot_symbol <= 16'd0;
      slot_index  <= 1'b0;
      started     <= 1'b0;
    end else begin
      slot_start <= start_now;
      if (start_now) begin
        slot_cycle  <= 7'd0;
        slot_symbol <= slot_symbol + 16'(started);
        slot_index  <= (slot_symbol[0] ^ started) ^ index_phase_q;
        started     <= 1'b1;
      end else if (slot_cycle != 7'h7f) begin
        slot_cycle <= slot_cycle + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      sym_x0    <= held_data;
      sym_x1    <= pair_data;
      sym_stamp <= pair_stamp;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) pair_pop |-> pair_valid);

endmodule
