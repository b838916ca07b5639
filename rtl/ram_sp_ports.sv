// Input and output registers around a single-port SRAM macro.
module ram_sp_ports #(
  parameter int DATA_WIDTH = 32,
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  req,
  input  logic                  we,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [DATA_WIDTH-1:0] wdata,
  output logic [DATA_WIDTH-1:0] rdata,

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

  output logic                  mem_men,
  output logic                  mem_wen,
  output logic                  mem_ren,
  output logic [ADDR_WIDTH-1:0] mem_addr,
  output logic [DATA_WIDTH-1:0] mem_din,
  input  logic [DATA_WIDTH-1:0] mem_dout,
  output logic                  mem_bist_en,
  output logic                  mem_bist_men,
  output logic                  mem_bist_wen,
  output logic                  mem_bist_ren,
  output logic [ADDR_WIDTH-1:0] mem_bist_addr,
  output logic [DATA_WIDTH-1:0] mem_bist_din
);

  // FUNCTIONAL AND WINDOW INPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
    end else if (win_sel) begin
      mem_men <= win_req;
      mem_wen <= win_req & win_we;
      mem_ren <= win_req & ~win_we;
    end else begin
      mem_men <= req;
      mem_wen <= req & we;
      mem_ren <= req & ~we;
    end
  end

  always_ff @(posedge clk) begin
    if (win_sel) begin
      if (win_req) begin
        mem_addr <= win_addr;
        mem_din  <= win_wdata;
      end
    end else if (req) begin
      mem_addr <= addr;
      mem_din  <= wdata;
    end
  end

  // BIST INPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_bist_en  <= 1'b0;
      mem_bist_men <= 1'b0;
      mem_bist_wen <= 1'b0;
      mem_bist_ren <= 1'b0;
    end else begin
      mem_bist_en  <= bist_en;
      mem_bist_men <= bist_men;
      mem_bist_wen <= bist_wen;
      mem_bist_ren <= bist_ren;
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
    rdata <= mem_dout;
  end

endmodule
