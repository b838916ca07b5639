// Clock select between a functional clock and the test clock.
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // Keep the single kit cell, so that the clock switch has one known pin for
  // the constraints and synthesis cannot fold it into other logic.
  (* keep *)
  sg13g2_mux2_1 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
