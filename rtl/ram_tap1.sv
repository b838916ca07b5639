// Odd equalizer taps, one two-port 256x32 macro.
module ram_tap1 (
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

  logic        mem_a_men;
  logic [7:0]  mem_a_addr;
  logic [31:0] mem_a_dout;
  logic        mem_b_men;
  logic [7:0]  mem_b_addr;
  logic [31:0] mem_b_din;
  logic        mem_bist_en;
  logic        mem_bist_a_men;
  logic        mem_bist_b_men;
  logic [7:0]  mem_bist_addr;
  logic [31:0] mem_bist_din;

  // REGISTERS
  ram_tp_ports #(
    .DATA_WIDTH (32),
    .ADDR_WIDTH (8)
  ) u_ports (
    .clk            (clk),
    .rst_n          (rst_n),
    .a_req          (a_req),
    .a_addr         (a_addr),
    .a_rdata        (a_rdata),
    .b_req          (b_req),
    .b_addr         (b_addr),
    .b_wdata        (b_wdata),
    .win_sel        (win_sel),
    .win_req        (win_req),
    .win_we         (win_we),
    .win_addr       (win_addr),
    .win_wdata      (win_wdata),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .mem_a_men      (mem_a_men),
    .mem_a_addr     (mem_a_addr),
    .mem_a_dout     (mem_a_dout),
    .mem_b_men      (mem_b_men),
    .mem_b_addr     (mem_b_addr),
    .mem_b_din      (mem_b_din),
    .mem_bist_en    (mem_bist_en),
    .mem_bist_a_men (mem_bist_a_men),
    .mem_bist_b_men (mem_bist_b_men),
    .mem_bist_addr  (mem_bist_addr),
    .mem_bist_din   (mem_bist_din)
  );

  // MACRO
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_a_men),
    .A_WEN       (1'b0),
    .A_REN       (mem_a_men),
    .A_ADDR      (mem_a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (mem_bist_en),
    .A_BIST_MEN  (mem_bist_a_men),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (mem_bist_a_men),
    .A_BIST_ADDR (mem_bist_addr),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (mem_b_men),
    .B_WEN       (mem_b_men),
    .B_REN       (1'b0),
    .B_ADDR      (mem_b_addr),
    .B_DIN       (mem_b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (mem_bist_en),
    .B_BIST_MEN  (mem_bist_b_men),
    .B_BIST_WEN  (mem_bist_b_men),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (mem_bist_addr),
    .B_BIST_DIN  (mem_bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
