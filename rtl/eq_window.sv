// Two-word window sliding down the delay line, newest sample first.
module eq_window (
  input  logic        clk,
  input  logic        shift,
  input  logic        word_valid,     // zero a word from before the written history
  input  logic [47:0] word,           // {Q1, I1, Q0, I0}
  input  logic        straddle,       // pair taken across the two words
  output logic [23:0] newer,
  output logic [23:0] older
);

  logic [47:0] upper;
  logic [47:0] lower;

  always_ff @(posedge clk) begin
    if (shift) begin
      upper <= lower;
      lower <= word_valid ? word : 48'd0;
    end
  end

  assign newer = straddle ? upper[23:0] : upper[47:24];
  assign older = straddle ? lower[47:24] : upper[23:0];

endmodule
