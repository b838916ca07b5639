// Delay line copy read by the tap update, one 256x48 macro.
module ram_dly1 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata,

  input  logic        win_sel,
  input  logic        win_req,
  input  logic        win_we,
  input  logic [7:0]  win_addr,
  input  logic [47:0] win_wdata,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_din
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [47:0] din_q;
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [7:0]  bist_addr_q;
  logic [47:0] bist_din_q;
  logic [47:0] dout;
  logic [47:0] rdata_q;

  // FUNCTIONAL AND WINDOW INPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else if (win_sel) begin
      men_q <= win_req;
      wen_q <= win_req & win_we;
      ren_q <= win_req & ~win_we;
    end else begin
      men_q <= req;
      wen_q <= req & we;
      ren_q <= req & ~we;
    end
  end

  always_ff @(posedge clk) begin
    if (win_sel) begin
      if (win_req) begin
        addr_q <= win_addr;
        din_q  <= win_wdata;
      end
    end else if (req) begin
      addr_q <= addr;
      din_q  <= wdata;
    end
  end

  // BIST INPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q  <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      bist_en_q  <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_men) begin
      bist_addr_q <= bist_addr;
      bist_din_q  <= bist_din;
    end
  end

  // MACRO
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (bist_din_q),
    .A_BIST_BM   ({48{1'b1}})
  );

  // READ DATA
  always_ff @(posedge clk) begin
    rdata_q <= dout;
  end

  assign rdata = rdata_q;

endmodule
