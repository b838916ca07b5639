// Symbol slot control with the index and sample phase bits.
module sequencer #(
  parameter int MAC_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase_rst_n,     // core reset, not the datapath reset

  input  logic        run,

  input  logic        pair_valid,
  input  logic [23:0] pair_data,
  input  logic [15:0] pair_stamp,
  output logic        pair_pop,

  input  logic        phase_wr,
  input  logic [1:0]  phase_wdata,
  input  logic        flip_index,
  input  logic        flip_sample,
  input  logic [2:0]  flip_symbol,     // low bits of the decided symbol behind a flip
  output logic        index_phase_q,
  output logic        sample_phase_q,

  output logic        slot_start,
  output logic [6:0]  slot_cycle,
  output logic [15:0] slot_symbol,
  output logic        slot_index,
  output logic        slot_restart,    // taps start again in this slot's update
  output logic        slot_split,      // with the interpolator in place of the spike
  output logic        slot_hold,       // no adaptation in this slot
  output logic [23:0] sym_x0,
  output logic [23:0] sym_x1,
  output logic [15:0] sym_stamp
);

  localparam int SLOT_CYCLES = 72 / MAC_LANES + 2;

  // The adaptation loop is 8 slots, so errors of symbols filtered before a restart reach
  // the updates of the restart slot and the 7 after it.
  localparam int HOLD_SLOTS  = 7;

  logic        index_wait;
  logic        sample_wait;
  logic [2:0]  wait_slot;
  logic [2:0]  flip_slot;
  logic        flip_due;
  logic        index_flip;
  logic        sample_flip;
  logic        index_next;
  logic        sample_next;
  logic        drop_pending;
  logic        drop_due;
  logic        run_q;
  logic        held_valid;     // first pair of the next symbol
  logic [23:0] held_data;
  logic        started;
  logic        slot_due;
  logic        drop_now;
  logic        start_now;
  logic        take_now;
  logic [2:0]  search_step;
  logic        restart_pending;
  logic [2:0]  hold_count;

  // FLIP TIMING
  // The flip of symbol m's decision comes in slot m+3 with short slots but still in slot
  // m+2 once a slot is longer than about 50 cycles. It waits for slot m+3, so that symbol
  // m+4 is the first with the new phase and the restart at every symbol rate.
  assign flip_slot   = (index_wait || sample_wait) ? wait_slot : 3'(flip_symbol + 3'd3);
  assign flip_due    = slot_symbol[2:0] == flip_slot;
  assign index_flip  = (flip_index || index_wait) && flip_due;
  assign sample_flip = (flip_sample || sample_wait) && flip_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_wait  <= 1'b0;
      sample_wait <= 1'b0;
      wait_slot   <= 3'd0;
    end else begin
      index_wait  <= (flip_index || index_wait) && !flip_due;
      sample_wait <= (flip_sample || sample_wait) && !flip_due;
      if (flip_index || flip_sample) begin
        wait_slot <= 3'(flip_symbol + 3'd3);
      end
    end
  end

  // PHASE BITS
  // They are register bits, so a datapath reset keeps them.
  assign index_next  = phase_wr ? phase_wdata[0] : (index_phase_q ^ index_flip);
  assign sample_next = phase_wr ? phase_wdata[1] : (sample_phase_q ^ sample_flip);

  always_ff @(posedge clk or negedge phase_rst_n) begin
    if (!phase_rst_n) begin
      index_phase_q  <= 1'b0;
      sample_phase_q <= 1'b0;
    end else begin
      index_phase_q  <= index_next;
      sample_phase_q <= sample_next;
    end
  end

  // TAP RESTART
  // Each flip moves the search on by one step and restarts the taps in the next slot. The
  // flips alternate between index and sample phase, so the pairs dropped by two sample flips
  // turn the index parity too: steps 0 to 3 and 4 to 7 each meet all four phase pairs once,
  // the first four with the spike and the last four with the interpolator.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_step     <= 3'd0;
      restart_pending <= 1'b0;
    end else begin
      if (index_flip || sample_flip) begin
        search_step     <= search_step + 3'd1;
        restart_pending <= 1'b1;
      end else if (start_now) begin
        restart_pending <= 1'b0;
      end
    end
  end

  // PAIR ALIGNMENT
  // Symbols start on pairs whose parity, counted from the start of the run,
  // equals sample_phase. Each change of the bit therefore owes one dropped pair,
  // and two changes before the drop cancel. A run starts in the first running
  // cycle after a stop or a datapath reset, and owes a drop if the bit is set.
  assign drop_due = run_q ? drop_pending : sample_phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q        <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      run_q        <= run;
      drop_pending <= drop_due ^ drop_now ^ sample_next ^ sample_phase_q;
    end
  end

  assign slot_due  = slot_cycle >= 7'(SLOT_CYCLES - 1);
  assign drop_now  = run & drop_due & (held_valid | pair_valid);
  assign start_now = run & ~drop_due & held_valid & pair_valid & slot_due;
  assign take_now  = run & ~drop_due & ~held_valid & pair_valid;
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
      slot_start   <= 1'b0;
      slot_cycle   <= 7'h7f;
      slot_symbol  <= 16'd0;
      slot_index   <= 1'b0;
      started      <= 1'b0;
      slot_restart <= 1'b0;
      slot_split   <= 1'b0;
      slot_hold    <= 1'b0;
      hold_count   <= 3'd0;
    end else begin
      slot_start <= start_now;
      if (start_now) begin
        slot_cycle   <= 7'd0;
        slot_symbol  <= slot_symbol + 16'(started);
        slot_index   <= (slot_symbol[0] ^ started) ^ index_phase_q;
        started      <= 1'b1;
        slot_restart <= restart_pending;
        slot_split   <= search_step[2];
        slot_hold    <= restart_pending || (hold_count != 3'd0);
        if (restart_pending) begin
          hold_count <= 3'(HOLD_SLOTS);
        end else if (hold_count != 3'd0) begin
          hold_count <= hold_count - 3'd1;
        end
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
  assert property (@(posedge clk) disable iff (!rst_n)
    (flip_index || flip_sample) |-> !(index_wait || sample_wait));

endmodule
