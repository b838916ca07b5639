// Read check and signature register of the memory BIST for one macro.
module mbist_check #(
  parameter int WIDTH = 32      // multiple of 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             check,        // rdata holds a march read
  input  logic             expect_even,
  input  logic             expect_odd,
  input  logic [WIDTH-1:0] rdata,
  output logic             fail,
  output logic [15:0]      signature
);

  localparam int CHUNKS = WIDTH / 16;

  // x^16 + x^14 + x^13 + x^11 + 1, primitive ("Implementacija generatorja
  // psevdo-naključnih števil", section 2.1.1, table 1)
  localparam logic [15:0] FEEDBACK = 16'h6801;

  logic [WIDTH-1:0] expected;
  logic             mismatch;
  logic [15:0]      folded;
  logic [31:0]      doubled;
  logic             fail_q;
  logic [15:0]      misr_q;

  // COMPARE
  assign expected = {(WIDTH / 2){expect_odd, expect_even}};
  assign mismatch = |(rdata ^ expected);

  // FOLD TO 16 BITS
  // Chunk k > 0 is rotated left by 2k - 1 before the XOR. Distinct amounts
  // keep one bit position failing in several chunks visible, and odd amounts
  // keep the striped background from cancelling in the 32- and 64-bit
  // macros. A read that is wrong in every bit still folds to the good value
  // there, so only the compare flags it.
  always_comb begin
    folded  = rdata[15:0];
    doubled = 32'd0;
    for (int k = 1; k < CHUNKS; k++) begin
      doubled = {rdata[16*k +: 16], rdata[16*k +: 16]};
      folded  = folded ^ doubled[32-2*k -: 16];
    end
  end

  // SIGNATURE AND FAIL FLAG
  // Galois form with a zero seed, as in "Qualidade e Teste de Sistemas:
  // Geradores Pseudo-Aleatórios e Analisadores de Assinatura", section
  // Analisadores de Assinatura
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      misr_q <= 16'd0;
      fail_q <= 1'b0;
    end else if (clear) begin
      misr_q <= 16'd0;
      fail_q <= 1'b0;
    end else if (check) begin
      misr_q <= {misr_q[14:0], 1'b0} ^ (misr_q[15] ? FEEDBACK : 16'd0) ^ folded;
      fail_q <= fail_q | mismatch;
    end
  end

  assign fail      = fail_q;
  assign signature = misr_q;

endmodule
