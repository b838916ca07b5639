// Register exchange of the last four decisions of every state.
module tentative (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        dec_valid,
  input  logic [15:0] dec_symbol,
  input  logic [63:0] dec_word,
  input  logic        dec_index,
  input  logic [4:0]  best_state,

  output logic        tent_valid,
  output logic [15:0] tent_symbol,  // m = dec_symbol - 3
  output logic [1:0]  tent_a0,      // aidx of m on the best path
  output logic [1:0]  tent_a1,      // aidx of m-1, from the last output
  output logic [1:0]  tent_a2,      // aidx of m-2, from the output before
  output logic [4:0]  tent_theta,   // phase state at the start of symbol m-2
  output logic        tent_index
);

  // Phase state move of aidx under index (h = 4/16, 5/16), modulo 32.
  function automatic logic [4:0] step(input logic index, input logic [1:0] aidx);
    case ({index, aidx})
      3'b000:  step = 5'd20;
      3'b001:  step = 5'd28;
      3'b010:  step = 5'd4;
      3'b011:  step = 5'd12;
      3'b100:  step = 5'd17;
      3'b101:  step = 5'd27;
      3'b110:  step = 5'd5;
      default: step = 5'd15;
    endcase
  endfunction

  // PATHS
  // path[s][1:0] is the newest symbol n and path[s][7:6] the oldest, n-3.
  logic [7:0] path [32];
  logic       path_clk;

  clock_gate u_path_gate (
    .clk         (clk),
    .enable      (dec_valid),
    .scan_enable (scan_enable),
    .gated_clk   (path_clk)
  );

  for (genvar state = 0; state < 32; state++) begin : g_state
    localparam logic [4:0] FOUR_0 = 5'((state + 12) % 32);
    localparam logic [4:0] FOUR_1 = 5'((state + 4) % 32);
    localparam logic [4:0] FOUR_2 = 5'((state + 28) % 32);
    localparam logic [4:0] FOUR_3 = 5'((state + 20) % 32);
    localparam logic [4:0] FIVE_0 = 5'((state + 15) % 32);
    localparam logic [4:0] FIVE_1 = 5'((state + 5) % 32);
    localparam logic [4:0] FIVE_2 = 5'((state + 27) % 32);
    localparam logic [4:0] FIVE_3 = 5'((state + 17) % 32);

    logic [1:0] aidx;
    logic [5:0] survivor;

    assign aidx = dec_word[2*state +: 2];

    // predecessor state - k*a
    always_comb begin
      case ({dec_index, aidx})
        3'b000:  survivor = path[FOUR_0][5:0];
        3'b001:  survivor = path[FOUR_1][5:0];
        3'b010:  survivor = path[FOUR_2][5:0];
        3'b011:  survivor = path[FOUR_3][5:0];
        3'b100:  survivor = path[FIVE_0][5:0];
        3'b101:  survivor = path[FIVE_1][5:0];
        3'b110:  survivor = path[FIVE_2][5:0];
        default: survivor = path[FIVE_3][5:0];
      endcase
    end

    always_ff @(posedge path_clk or negedge rst_n) begin
      if (!rst_n) begin
        path[state] <= 8'd0;
      end else begin
        path[state] <= {survivor, aidx};
      end
    end
  end

  // INDEX HISTORY
  // index_history[i] is the index of symbol n - i.
  logic [5:0]  index_history;
  logic [2:0]  decided;
  logic        select_valid;
  logic [4:0]  select_state;
  logic [15:0] select_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_history <= 6'd0;
      decided       <= 3'd0;
      select_valid  <= 1'b0;
      select_state  <= 5'd0;
      select_symbol <= 16'd0;
    end else begin
      select_valid <= dec_valid && decided == 3'd5;
      if (dec_valid) begin
        index_history <= {index_history[4:0], dec_index};
        select_state  <= best_state;
        select_symbol <= dec_symbol;
        if (decided != 3'd5) begin
          decided <= decided + 3'd1;
        end
      end
    end
  end

  // OUTPUT
  // The first output is for symbol n = 5, the first whose four held
  // decisions and two kept ones all come from decided symbols after a reset.
  logic [7:0] best_path;
  logic [4:0] theta_now;
  logic [4:0] theta_early;

  assign best_path   = path[select_state];
  assign theta_now   = select_state
                     - step(index_history[0], best_path[1:0])
                     - step(index_history[1], best_path[3:2])
                     - step(index_history[2], best_path[5:4])
                     - step(index_history[3], best_path[7:6]);
  assign theta_early = theta_now
                     - step(index_history[4], tent_a0)
                     - step(index_history[5], tent_a1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tent_valid  <= 1'b0;
      tent_symbol <= 16'd0;
      tent_a0     <= 2'd0;
      tent_a1     <= 2'd0;
      tent_a2     <= 2'd0;
      tent_theta  <= 5'd0;
      tent_index  <= 1'b0;
    end else begin
      tent_valid <= select_valid;
      if (select_valid) begin
        tent_symbol <= select_symbol - 16'd3;
        tent_a0     <= best_path[7:6];
        tent_a1     <= tent_a0;
        tent_a2     <= tent_a1;
        tent_theta  <= theta_early;
        tent_index  <= index_history[3];
      end
    end
  end

endmodule
