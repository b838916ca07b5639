// Reset synchronizer with asynchronous assertion and two-flop release.
module reset_sync (
  input  logic clk,
  input  logic rst_n,       // raw, asynchronous
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // In scan the raw reset drives the domain directly, so that shifting
  // through the two flops never resets the flops behind them. The bypass is
  // one kept kit cell, because synthesis otherwise merges it into the reset
  // logic and the raw reset then reaches the domain past the synchronizer.
  (* keep *)
  sg13g2_mux2_1 u_bypass (
    .A0 (sync_q),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
