// Sine table, one 256x16 macro.
module ram_sin (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata,

  input  logic        win_sel,
  input  logic        win_req,
  input  logic        win_we,
  input  logic [7:0]  win_addr,
  input  logic [15:0] win_wdata,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [15:0] bist_din
);

  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [7:0]  mem_addr;
  logic [15:0] mem_din;
  logic [15:0] mem_dout;
  logic        mem_bist_en;
  logic        mem_bist_men;
  logic        mem_bist_wen;
  logic        mem_bist_ren;
  logic [7:0]  mem_bist_addr;
  logic [15:0] mem_bist_din;

  // REGISTERS
  ram_sp_ports #(
    .DATA_WIDTH (16),
    .ADDR_WIDTH (8)
  ) u_ports (
    .clk           (clk),
    .rst_n         (rst_n),
    .req           (req),
    .we            (we),
    .addr          (addr),
    .wdata         (wdata),
    .rdata         (rdata),
    .win_sel       (win_sel),
    .win_req       (win_req),
    .win_we        (win_we),
    .win_addr      (win_addr),
    .win_wdata     (win_wdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .mem_men       (mem_men),
    .mem_wen       (mem_wen),
    .mem_ren       (mem_ren),
    .mem_addr      (mem_addr),
    .mem_din       (mem_din),
    .mem_dout      (mem_dout),
    .mem_bist_en   (mem_bist_en),
    .mem_bist_men  (mem_bist_men),
    .mem_bist_wen  (mem_bist_wen),
    .mem_bist_ren  (mem_bist_ren),
    .mem_bist_addr (mem_bist_addr),
    .mem_bist_din  (mem_bist_din)
  );

  // MACRO
  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_men),
    .A_WEN       (mem_wen),
    .A_REN       (mem_ren),
    .A_ADDR      (mem_addr),
    .A_DIN       (mem_din),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (mem_bist_en),
    .A_BIST_MEN  (mem_bist_men),
    .A_BIST_WEN  (mem_bist_wen),
    .A_BIST_REN  (mem_bist_ren),
    .A_BIST_ADDR (mem_bist_addr),
    .A_BIST_DIN  (mem_bist_din),
    .A_BIST_BM   ({16{1'b1}})
  );

endmodule
