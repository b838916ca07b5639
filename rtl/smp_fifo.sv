// Sample FIFO from the sample clock to the core clock, with arrival stamps.
module smp_fifo (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        wr_en,
  input  logic [23:0] wr_data,

  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] cycle_count,
  input  logic        run,
  input  logic        pair_pop,
  output logic        pair_valid,
  output logic [23:0] pair_data,
  output logic [15:0] pair_stamp,
  output logic        overflow     // one core cycle per dropped pair
);

  logic [23:0] data_mem [16];
  logic [4:0]  wr_bin_q;
  logic [4:0]  wr_gray_q;
  logic [4:0]  wr_bin_next;
  logic [4:0]  rd_gray_sync;
  logic        full;
  logic        overflow_toggle_q;

  logic [15:0] stamp_mem [16];
  logic [4:0]  wr_gray_sync;
  logic [4:0]  wr_bin_sync;
  logic [4:0]  seen_bin_q;
  logic [4:0]  rd_bin_q;
  logic [4:0]  rd_gray_q;
  logic [4:0]  rd_bin_next;
  logic        available;
  logic        load;
  logic        discard;
  logic        out_valid_q;
  logic [23:0] out_data_q;
  logic [15:0] out_stamp_q;
  logic        overflow_sync;
  logic        overflow_seen_q;
  logic        overflow_q;

  // WRITE SIDE
  sync_2ff #(.WIDTH(5)) u_rd_gray_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_sync)
  );

  assign full        = (wr_gray_q == {~rd_gray_sync[4:3], rd_gray_sync[2:0]});
  assign wr_bin_next = wr_bin_q + 5'd1;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      wr_bin_q          <= 5'd0;
      wr_gray_q         <= 5'd0;
      overflow_toggle_q <= 1'b0;
    end else if (wr_en) begin
      if (full) begin
        overflow_toggle_q <= ~overflow_toggle_q;
      end else begin
        wr_bin_q  <= wr_bin_next;
        wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  always_ff @(posedge smp_clk) begin
    if (wr_en && !full) begin
      data_mem[wr_bin_q[3:0]] <= wr_data;
    end
  end

  // WRITE POINTER ARRIVAL AND STAMPS
  sync_2ff #(.WIDTH(5)) u_wr_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_sync)
  );

  assign wr_bin_sync[4] = wr_gray_sync[4];
  assign wr_bin_sync[3] = ^wr_gray_sync[4:3];
  assign wr_bin_sync[2] = ^wr_gray_sync[4:2];
  assign wr_bin_sync[1] = ^wr_gray_sync[4:1];
  assign wr_bin_sync[0] = ^wr_gray_sync[4:0];

  // A pair is stamped in the cycle its pointer first shows. The seen pointer
  // steps by one, so a jump of several entries (possible only with the
  // sample clock out of its range) delays later stamps instead of losing them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_bin_q <= 5'd0;
    end else if (seen_bin_q != wr_bin_sync) begin
      seen_bin_q <= seen_bin_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (seen_bin_q != wr_bin_sync) begin
      stamp_mem[seen_bin_q[3:0]] <= cycle_count;
    end
  end

  // READ SIDE
  assign available   = (seen_bin_q != rd_bin_q);
  assign load        = available & run & (~out_valid_q | pair_pop);
  assign discard     = available & ~run;
  assign rd_bin_next = rd_bin_q + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin_q  <= 5'd0;
      rd_gray_q <= 5'd0;
    end else if (load || discard) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (!run) begin
      out_valid_q <= 1'b0;
    end else if (load) begin
      out_valid_q <= 1'b1;
    end else if (pair_pop) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data_q  <= data_mem[rd_bin_q[3:0]];
      out_stamp_q <= stamp_mem[rd_bin_q[3:0]];
    end
  end

  assign pair_valid = out_valid_q;
  assign pair_data  = out_data_q;
  assign pair_stamp = out_stamp_q;

  // OVERFLOW
  sync_2ff u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle_q),
    .q     (overflow_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen_q <= 1'b0;
      overflow_q      <= 1'b0;
    end else begin
      overflow_seen_q <= overflow_sync;
      overflow_q      <= (overflow_sync ^ overflow_seen_q) & run;
    end
  end

  assign overflow = overflow_q;

endmodule
