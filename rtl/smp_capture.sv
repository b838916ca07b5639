// Double-data-rate capture of the sample port into I/Q pairs.
module smp_capture (
  input  logic        smp_clk_n,   // inverted ahead of the scan clock mux
  input  logic        smp_rst_n,
  input  logic        smp_valid,
  input  logic [11:0] smp_data,
  output logic        wr_en,
  output logic [23:0] wr_data
);

  logic        valid_fall_q;
  logic [11:0] i_fall_q;

  // FALLING EDGE: I AND VALID
  always_ff @(posedge smp_clk_n or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      valid_fall_q <= 1'b0;
    end else begin
      valid_fall_q <= smp_valid;
    end
  end

  always_ff @(posedge smp_clk_n) begin
    i_fall_q <= smp_data;
  end

  // RISING EDGE: Q INTO THE FIFO
  // Q is not registered here: the FIFO word takes it at the edge that
  // captures it, so that a pair is written before the clock may stop.
  assign wr_en   = valid_fall_q;
  assign wr_data = {smp_data, i_fall_q};

endmodule
