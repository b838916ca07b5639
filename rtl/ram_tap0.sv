// Even equalizer taps, one two-port 256x32 macro.
module ram_tap0 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_req,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_rdata,

  input  logic        b_req,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,

  input  logic        win_sel,
  input  logic        win_req,
  input  logic        win_we,
  input  logic [7:0]  win_addr,
  input  logic [31:0] win_wdata,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic        a_men_q;
  logic [7:0]  a_addr_q;
  logic        b_men_q;
  logic [7:0]  b_addr_q;
  logic [31:0] b_din_q;
  logic        bist_en_q;
  logic        bist_a_men_q;
  logic        bist_b_men_q;
  logic [7:0]  bist_addr_q;
  logic [31:0] bist_din_q;
  logic [31:0] a_dout;
  logic [31:0] rdata_q;

  // PORT A READS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men_q <= 1'b0;
    end else if (win_sel) begin
      a_men_q <= win_req & ~win_we;
    end else begin
      a_men_q <= a_req;
    end
  end

  always_ff @(posedge clk) begin
    if (win_sel) begin
      if (win_req & ~win_we) begin
        a_addr_q <= win_addr;
      end
    end else if (a_req) begin
      a_addr_q <= a_addr;
    end
  end

  // PORT B WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_men_q <= 1'b0;
    end else if (win_sel) begin
      b_men_q <= win_req & win_we;
    end else begin
      b_men_q <= b_req;
    end
  end

  always_ff @(posedge clk) begin
    if (win_sel) begin
      if (win_req & win_we) begin
        b_addr_q <= win_addr;
        b_din_q  <= win_wdata;
      end
    end else if (b_req) begin
      b_addr_q <= b_addr;
      b_din_q  <= b_wdata;
    end
  end

  // BIST INPUTS
  // BIST writes go through port B and reads through port A, the two paths
  // that the equalizer and the window use.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q    <= 1'b0;
      bist_a_men_q <= 1'b0;
      bist_b_men_q <= 1'b0;
    end else begin
      bist_en_q    <= bist_en;
      bist_a_men_q <= bist_men & bist_ren;
      bist_b_men_q <= bist_men & bist_wen;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_men) begin
      bist_addr_q <= bist_addr;
      bist_din_q  <= bist_din;
    end
  end

  // MACRO
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men_q),
    .A_WEN       (1'b0),
    .A_REN       (a_men_q),
    .A_ADDR      (a_addr_q),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_a_men_q),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_a_men_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men_q),
    .B_WEN       (b_men_q),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr_q),
    .B_DIN       (b_din_q),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_q),
    .B_BIST_MEN  (bist_b_men_q),
    .B_BIST_WEN  (bist_b_men_q),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr_q),
    .B_BIST_DIN  (bist_din_q),
    .B_BIST_BM   ({32{1'b1}})
  );

  // READ DATA
  always_ff @(posedge clk) begin
    rdata_q <= a_dout;
  end

  assign a_rdata = rdata_q;

  // COLLISION CHECK
  // The macro has no collision logic, so a read and a write of one word in
  // the same cycle give an undefined read value.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(a_men_q && b_men_q && (a_addr_q == b_addr_q)));

endmodule
