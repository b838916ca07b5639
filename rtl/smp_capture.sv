// Double-data-rate capture of the sample port into I/Q pairs.
module smp_capture (
  input  logic        smp_clk,
  input  logic        smp_clk_n,   // inverted ahead of the scan clock mux
  input  logic        smp_rst_n,
  input  logic        smp_valid,
  input  logic [11:0] smp_data,
  output logic        wr_en,
  output logic [23:0] wr_data
);

  logic        valid_fall_q;
  logic [11:0] i_fall_q;
  logic        wr_en_q;
  logic [23:0] wr_data_q;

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

  // RISING EDGE: Q AND THE PAIR
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      wr_en_q <= 1'b0;
    end else begin
      wr_en_q <= valid_fall_q;
    end
  end

  always_ff @(posedge smp_clk) begin
    wr_data_q <= {smp_data, i_fall_q};
  end

  assign wr_en   = wr_en_q;
  assign wr_data = wr_data_q;

endmodule
