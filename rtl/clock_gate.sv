// Latch-based clock gate from the kit.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,  // scan_en AND test_mode
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_enable),
    .GCLK (gated_clk)
  );

endmodule
