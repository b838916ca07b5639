// Input and output registers around a two-port SRAM macro, read on A and written on B.
module ram_tp_ports #(
  parameter int DATA_WIDTH = 32,
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  a_req,
  input  logic [ADDR_WIDTH-1:0] a_addr,
  output logic [DATA_WIDTH-1:0] a_rdata,

  input  logic                  b_req,
  input  logic [ADDR_WIDTH-1:0] b_addr,
  input  logic [DATA_WIDTH-1:0] b_wdata,

  input  logic                  win_sel,
  input  logic                  win_req,
  input  logic                  win_we,
  input  logic [ADDR_WIDTH-1:0] win_addr,
  input  logic [DATA_WIDTH-1:0] win_wdata,

  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [ADDR_WIDTH-1:0] bist_addr,
  input  logic [DATA_WIDTH-1:0] bist_din,

  output logic                  mem_a_men,
  output logic [ADDR_WIDTH-1:0] mem_a_addr,
  input  logic [DATA_WIDTH-1:0] mem_a_dout,
  output logic                  mem_b_men,
  output logic [ADDR_WIDTH-1:0] mem_b_addr,
  output logic [DATA_WIDTH-1:0] mem_b_din,
  output logic                  mem_bist_en,
  output logic                  mem_bist_a_men,
  output logic                  mem_bist_b_men,
  output logic [ADDR_WIDTH-1:0] mem_bist_addr,
  output logic [DATA_WIDTH-1:0] mem_bist_din
);

  // PORT A READS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_a_men <= 1'b0;
    end else if (win_sel) begin
      mem_a_men <= win_req & ~win_we;
    end else begin
      mem_a_men <= a_req;
    end
  end

  always_ff @(posedge clk) begin
    if (win_sel) begin
      if (win_req & ~win_we) begin
        mem_a_addr <= win_addr;
      end
    end else if (a_req) begin
      mem_a_addr <= a_addr;
    end
  end

  // PORT B WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_b_men <= 1'b0;
    end else if (win_sel) begin
      mem_b_men <= win_req & win_we;
    end else begin
      mem_b_men <= b_req;
    end
  end

  always_ff @(posedge clk) begin
    if (win_sel) begin
      if (win_req & win_we) begin
        mem_b_addr <= win_addr;
        mem_b_din  <= win_wdata;
      end
    end else if (b_req) begin
      mem_b_addr <= b_addr;
      mem_b_din  <= b_wdata;
    end
  end

  // BIST INPUTS
  // BIST writes go through port B and reads through port A, the same paths
  // as the equalizer and the window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_bist_en    <= 1'b0;
      mem_bist_a_men <= 1'b0;
      mem_bist_b_men <= 1'b0;
    end else begin
      mem_bist_en    <= bist_en;
      mem_bist_a_men <= bist_men & bist_ren;
      mem_bist_b_men <= bist_men & bist_wen;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_men) begin
      mem_bist_addr <= bist_addr;
      mem_bist_din  <= bist_din;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    a_rdata <= mem_a_dout;
  end

  // COLLISION CHECK
  // The macro has no collision logic, so a read and a write of one word in
  // the same cycle give an undefined read value.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(mem_a_men && mem_b_men && (mem_a_addr == mem_b_addr)));

endmodule
