// Byte packing, timed release on the bit port, and the lock detector.
module out_stage (
  input  logic        clk,
  input  logic        core_rst_n,        // divider and pins
  input  logic        dp_rst_n,          // packing, release, lock
  input  logic        dp_reset_request,  // CTRL.dp_reset
  input  logic        scan_enable,
  input  logic [15:0] cycle_count,

  input  logic        sym_valid,
  input  logic [15:0] sym_number,
  input  logic [1:0]  sym_value,
  input  logic        stamp_valid,
  input  logic [15:0] stamp_symbol,
  input  logic [15:0] stamp,
  input  logic [15:0] latency,

  input  logic        dec_valid,
  input  logic [19:0] best_metric,
  input  logic [15:0] lock_thresh,
  input  logic [15:0] lock_window,
  input  logic        acq_en,

  output logic        bit_clk,
  output logic        bit_valid,
  output logic [7:0]  bit_data,
  output logic        bit_lock,
  output logic        late_byte,
  output logic        flip_index,
  output logic        flip_sample,
  output logic        lock
);

  // At most 80 symbol periods pass between a stamp and its release, which is
  // 20 bytes, and a full sample FIFO adds 2 more. 32 entries indexed by the
  // byte number's low bits leave room for both.
  localparam int ENTRIES = 32;

  // BYTE STORE
  logic [15:0]        stamp_store [ENTRIES];
  logic [7:0]         byte_store [ENTRIES];
  logic [ENTRIES-1:0] stamp_held;
  logic [ENTRIES-1:0] byte_held;
  logic [5:0]         pack_bits;
  logic               pack_open;
  logic [1:0]         dibit;
  logic [4:0]         stamp_slot;
  logic [4:0]         byte_slot;
  logic               stamp_write;
  logic               byte_done;

  // RELEASE
  logic [4:0]  release_slot;
  logic        head_valid;
  logic [7:0]  head_data;
  logic [15:0] head_due;
  logic [15:0] to_go;
  logic        head_load;
  logic        head_skip;
  logic        overdue;
  logic        release_now;
  logic        drop_now;
  logic [1:0]  stretch;

  // DIVIDER AND PINS
  logic        bit_clk_q;
  logic [2:0]  phase_count;
  logic        phase_end;
  logic        falling_now;
  logic        clear_pending;

  // LOCK DETECTOR
  logic        metric_seen;
  logic [19:0] last_metric;
  logic [19:0] increment;
  logic        increment_valid;
  logic [20:0] excess;
  logic        excess_valid;
  logic [29:0] margin;
  logic [29:0] margin_total;
  logic [7:0]  window_count;
  logic        window_end;
  logic        window_locked;
  logic [7:0]  unlocked_count;
  logic        flip_due;
  logic        flip_sample_next;

  // PACKING
  // Gray code 00 01 11 10 for -3 -1 +1 +3, earliest symbol in bits 7:6
  assign dibit       = {sym_value[1], sym_value[1] ^ sym_value[0]};
  assign stamp_slot  = stamp_symbol[6:2];
  assign byte_slot   = sym_number[6:2];
  assign stamp_write = stamp_valid && (stamp_symbol[1:0] == 2'd3);
  assign byte_done   = sym_valid && (sym_number[1:0] == 2'd3) && pack_open && stamp_held[byte_slot];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      pack_bits <= 6'd0;
      pack_open <= 1'b0;
    end else if (sym_valid) begin
      pack_bits <= {pack_bits[3:0], dibit};
      if (sym_number[1:0] == 2'd0) begin
        pack_open <= 1'b1;
      end else if (sym_number[1:0] == 2'd3) begin
        pack_open <= 1'b0;
      end
    end
  end

  // Each entry loads through its own clock gates, in place of a hold mux on
  // every bit.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        stamp_clk;
    logic        byte_clk;
    logic [15:0] stamp_q;
    logic [7:0]  byte_q;

    clock_gate u_stamp_gate (
      .clk         (clk),
      .enable      (stamp_write && (stamp_slot == 5'(entry))),
      .scan_enable (scan_enable),
      .gated_clk   (stamp_clk)
    );

    clock_gate u_byte_gate (
      .clk         (clk),
      .enable      (byte_done && (byte_slot == 5'(entry))),
      .scan_enable (scan_enable),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge stamp_clk) begin
      stamp_q <= stamp;
    end

    always_ff @(posedge byte_clk) begin
      byte_q <= {pack_bits, dibit};
    end

    assign stamp_store[entry] = stamp_q;
    assign byte_store[entry]  = byte_q;
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      stamp_held <= '0;
      byte_held  <= '0;
    end else begin
      if (head_load) begin
        stamp_held[release_slot] <= 1'b0;
        byte_held[release_slot]  <= 1'b0;
      end
      if (stamp_write) begin
        stamp_held[stamp_slot] <= 1'b1;
      end
      if (byte_done) begin
        byte_held[byte_slot] <= 1'b1;
      end
    end
  end

  // RELEASE QUEUE
  // Bytes leave in byte order. A byte that never arrived with its stamp is
  // stepped over, one slot a cycle.
  assign head_load = !head_valid && byte_held[release_slot];
  assign head_skip = !head_valid && !byte_held[release_slot] && (byte_held != '0);

  assign to_go   = head_due - cycle_count;
  assign overdue = to_go[15] && (to_go[14:0] != 15'd0);

  // The pins change only when bit_clk falls, so a byte whose due cycle is
  // less than one low phase away can no longer be aligned and counts as late.
  assign release_now = head_valid && falling_now && (to_go == 16'd0);
  assign drop_now    = head_valid && (overdue || (falling_now && to_go != 16'd0 && to_go < 16'd4));
  assign stretch     = (head_valid && to_go >= 16'd4 && to_go < 16'd8) ? to_go[1:0] : 2'd0;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      release_slot <= 5'd0;
      head_valid   <= 1'b0;
      head_data    <= 8'd0;
      head_due     <= 16'd0;
      late_byte    <= 1'b0;
    end else begin
      late_byte <= drop_now;
      if (head_load) begin
        head_valid   <= 1'b1;
        head_data    <= byte_store[release_slot];
        head_due     <= stamp_store[release_slot] + latency;
        release_slot <= release_slot + 5'd1;
      end else if (head_skip) begin
        release_slot <= release_slot + 5'd1;
      end else if (release_now || drop_now) begin
        head_valid <= 1'b0;
      end
    end
  end

  // BIT CLOCK DIVIDER
  // Two cycles high and two low. The low phase before a byte is stretched by
  // 0 to 3 cycles so that its falling edge lands on the due cycle.
  assign phase_end   = (phase_count == 3'd0);
  assign falling_now = bit_clk_q && phase_end;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bit_clk_q   <= 1'b0;
      phase_count <= 3'd0;
    end else if (phase_end) begin
      bit_clk_q   <= ~bit_clk_q;
      phase_count <= bit_clk_q ? 3'd1 + {1'b0, stretch} : 3'd1;
    end else begin
      phase_count <= phase_count - 3'd1;
    end
  end

  assign bit_clk = bit_clk_q;

  // BIT PINS
  // A datapath reset clears the pins at the next falling edge, while the
  // divider runs on, so that no bit_clk phase is cut short.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_pending <= 1'b0;
    end else if (dp_reset_request) begin
      clear_pending <= 1'b1;
    end else if (falling_now) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bit_valid <= 1'b0;
      bit_data  <= 8'd0;
      bit_lock  <= 1'b0;
    end else if (falling_now) begin
      if (clear_pending || dp_reset_request) begin
        bit_valid <= 1'b0;
        bit_data  <= 8'd0;
        bit_lock  <= 1'b0;
      end else begin
        bit_valid <= release_now;
        bit_lock  <= lock;
        if (release_now) begin
          bit_data <= head_data;
        end
      end
    end
  end

  // LOCK DETECTOR
  // Path metrics wrap, so the growth of the best metric is taken modulo 2^20.
  // A window is locked when its growth, summed, reaches LOCK_THRESH times its
  // length, so each symbol adds its growth less the threshold.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      metric_seen     <= 1'b0;
      last_metric     <= 20'd0;
      increment       <= 20'd0;
      increment_valid <= 1'b0;
      excess          <= 21'd0;
      excess_valid    <= 1'b0;
    end else begin
      increment_valid <= dec_valid && metric_seen;
      if (dec_valid) begin
        metric_seen <= 1'b1;
        last_metric <= best_metric;
        increment   <= best_metric - last_metric;
      end
      excess_valid <= increment_valid;
      if (increment_valid) begin
        excess <= {increment[19], increment} - {5'd0, lock_thresh};
      end
    end
  end

  assign margin_total  = margin + {{9{excess[20]}}, excess};
  assign window_end    = excess_valid && (lock_window[7:0] != 8'd0)
                         && (window_count == lock_window[7:0] - 8'd1);
  assign window_locked = !margin_total[29];
  assign flip_due      = window_end && !window_locked && acq_en
                         && ({1'b0, unlocked_count} + 9'd1 >= {1'b0, lock_window[15:8]});

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      window_count     <= 8'd0;
      margin           <= 30'd0;
      unlocked_count   <= 8'd0;
      lock             <= 1'b0;
      flip_index       <= 1'b0;
      flip_sample      <= 1'b0;
      flip_sample_next <= 1'b0;
    end else begin
      flip_index  <= flip_due && !flip_sample_next;
      flip_sample <= flip_due && flip_sample_next;
      if (flip_due) begin
        flip_sample_next <= ~flip_sample_next;
      end

      if (window_end) begin
        window_count <= 8'd0;
        margin       <= 30'd0;
        lock         <= window_locked;
        if (window_locked || flip_due) begin
          unlocked_count <= 8'd0;
        end else if (unlocked_count != 8'hFF) begin
          unlocked_count <= unlocked_count + 8'd1;
        end
      end else if (excess_valid) begin
        window_count <= window_count + 8'd1;
        margin       <= margin_total;
      end
    end
  end

endmodule
