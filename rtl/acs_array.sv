// Add-compare-select over the 32 phase states, one row of four states a cycle.
module acs_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         bm_valid,
  input  logic [2:0]   bm_row,
  input  logic [15:0]  bm_symbol,
  input  logic         bm_index,
  input  logic [143:0] bm_metric,
  input  logic [7:0]   bm_quadrant,

  output logic         dec_valid,
  output logic [15:0]  dec_symbol,
  output logic [63:0]  dec_word,
  output logic         dec_index,
  output logic [4:0]   best_state,
  output logic [19:0]  best_metric,   // modulo 2^20, in 2^-12
  output logic         track_parity   // parity of best_state
);

  localparam int METRIC_WIDTH = 20;
  localparam int ROW_WIDTH    = 4 * METRIC_WIDTH;
  localparam int BRANCH_WIDTH = 18;

  // MODULO WIDTH
  // A branch metric is Re{c e^-j*pi*theta/16} with |c| <= 8, so it lies within
  // B = 2^15 units. One h = 4/16 and one h = 5/16 symbol lead from any state of
  // a parity set to every state of the next set, so the metrics of one set are
  // never more than 2*2B apart. An index flip of the lock detector can put two
  // symbols of one index together, and three symbols then bound it by 3*2B.
  // Candidates of one comparison differ by at most 3*2B + 2B = 2^18, below
  // 2^19, so a 20-bit modular difference always has the right sign.

  // Metrics are compared modulo 2^20: a is better than b when b - a is
  // negative as a 20-bit two's complement number.
  function automatic logic better(input logic [METRIC_WIDTH-1:0] candidate,
                                  input logic [METRIC_WIDTH-1:0] incumbent);
    logic [METRIC_WIDTH-1:0] difference;
    difference = incumbent - candidate;
    better = difference[METRIC_WIDTH-1];
  endfunction

  function automatic logic [ROW_WIDTH-1:0] rotate_down(input logic [ROW_WIDTH-1:0] row);
    rotate_down = {row[METRIC_WIDTH-1:0], row[ROW_WIDTH-1:METRIC_WIDTH]};
  endfunction

  function automatic logic [ROW_WIDTH-1:0] rotate_up(input logic [ROW_WIDTH-1:0] row);
    rotate_up = {row[ROW_WIDTH-METRIC_WIDTH-1:0], row[ROW_WIDTH-1:ROW_WIDTH-METRIC_WIDTH]};
  endfunction

  // CONTROL
  // Cycle 0 is row 0 of the branch metrics. The ring shifts in cycles 0 to 10,
  // decisions are complete after cycle 9 and the best state after cycle 11.
  logic       busy;
  logic [3:0] count;
  logic       first;
  logic       running;
  logic [3:0] ring_cycle;
  logic       parity;

  assign first      = bm_valid && bm_row == 3'd0;
  assign running    = first || busy;
  assign ring_cycle = first ? 4'd0 : count;

  // The tracked parity set follows the phase state of the surviving paths.
  // A 5/16 symbol moves theta by an odd multiple of pi/16 and a 4/16 symbol by
  // an even one, so the set of the new states toggles after every 5/16 symbol.
  // The two sets never exchange paths and their metrics drift apart without
  // bound, so no comparison may mix them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      count      <= 4'd0;
      parity     <= 1'b0;
      dec_symbol <= 16'd0;
      dec_index  <= 1'b0;
    end else if (first) begin
      busy       <= 1'b1;
      count      <= 4'd1;
      parity     <= parity ^ bm_index;
      dec_symbol <= bm_symbol;
      dec_index  <= bm_index;
    end else if (busy) begin
      busy  <= count != 4'd12;
      count <= count + 4'd1;
    end
  end

  assign dec_valid    = busy && count == 4'd12;
  assign track_parity = parity;

  // PATH METRIC RING
  // State j + 8m is column m of row j. In cycle j, ahead[p] holds row j + p
  // and behind[h] row j - h. Rows past 7 are rows 0 to 2 passed round again,
  // and rows below 0 are rows 4 to 7 of the last symbol. Either way the row
  // number wraps by 8, which moves each state by one column.
  logic [ROW_WIDTH-1:0] ahead [8];
  logic [ROW_WIDTH-1:0] behind [1:4];
  logic [ROW_WIDTH-1:0] delay_row;
  logic [ROW_WIDTH-1:0] tail;
  logic                 shift;
  logic                 ring_clk;

  assign shift = running && ring_cycle <= 4'd10;

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (shift),
    .scan_enable (scan_enable),
    .gated_clk   (ring_clk)
  );
  assign tail  = ring_cycle <= 4'd2 ? rotate_down(ahead[0]) : delay_row;

  // New row j enters the tail in cycle j + 3 and the last four also the
  // history, after its last read in cycle 7.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        ahead[p] <= '0;
      end
      for (int h = 1; h <= 4; h++) begin
        behind[h] <= '0;
      end
    end else begin
      for (int p = 0; p < 7; p++) begin
        ahead[p] <= ahead[p + 1];
      end
      ahead[7] <= tail;
      for (int h = 2; h <= 4; h++) begin
        behind[h] <= behind[h - 1];
      end
      behind[1] <= ring_cycle <= 4'd6 ? ahead[0] : rotate_up(tail);
    end
  end

  // ACS UNITS
  logic [METRIC_WIDTH-1:0] new_metric [4];
  logic [1:0]              decision [4];

  for (genvar m = 0; m < 4; m++) begin : g_unit
    // predecessor columns
    localparam int FIVE_0 = (m + 2) % 4;
    localparam int FIVE_1 = (m + 1) % 4;
    localparam int FIVE_2 = (m + 3) % 4;
    localparam int FIVE_3 = (m + 2) % 4;
    localparam int FOUR_0 = (m + 2) % 4;
    localparam int FOUR_1 = (m + 1) % 4;
    localparam int FOUR_2 = m;
    localparam int FOUR_3 = (m + 3) % 4;

    logic [4*METRIC_WIDTH-1:0] path_metric;
    logic [4*BRANCH_WIDTH-1:0] branch_metric;
    logic [3:0]                branch_negate;

    // h = 5/16: rows j-1, j-3, j+3, j+1; h = 4/16: row j-4
    always_comb begin
      if (bm_index) begin
        path_metric = {ahead[1][METRIC_WIDTH*FIVE_3 +: METRIC_WIDTH],
                       ahead[3][METRIC_WIDTH*FIVE_2 +: METRIC_WIDTH],
                       behind[3][METRIC_WIDTH*FIVE_1 +: METRIC_WIDTH],
                       behind[1][METRIC_WIDTH*FIVE_0 +: METRIC_WIDTH]};
      end else begin
        path_metric = {behind[4][METRIC_WIDTH*FOUR_3 +: METRIC_WIDTH],
                       behind[4][METRIC_WIDTH*FOUR_2 +: METRIC_WIDTH],
                       behind[4][METRIC_WIDTH*FOUR_1 +: METRIC_WIDTH],
                       behind[4][METRIC_WIDTH*FOUR_0 +: METRIC_WIDTH]};
      end
    end

    // Quadrant q + m of the turned correlation v: Re v, Im v, -Re v, -Im v.
    always_comb begin
      for (int aidx = 0; aidx < 4; aidx++) begin
        logic [1:0] quadrant;
        quadrant = bm_quadrant[2*aidx +: 2] + 2'(m);
        branch_metric[BRANCH_WIDTH*aidx +: BRANCH_WIDTH] = quadrant[0]
          ? bm_metric[2*BRANCH_WIDTH*aidx + BRANCH_WIDTH +: BRANCH_WIDTH]
          : bm_metric[2*BRANCH_WIDTH*aidx +: BRANCH_WIDTH];
        branch_negate[aidx] = quadrant[1];
      end
    end

    acs_unit u_acs_unit (
      .clk           (clk),
      .path_metric   (path_metric),
      .branch_metric (branch_metric),
      .branch_negate (branch_negate),
      .new_metric    (new_metric[m]),
      .decision      (decision[m])
    );
  end

  always_ff @(posedge clk) begin
    delay_row <= {new_metric[3], new_metric[2], new_metric[1], new_metric[0]};
  end

  // DECISION WORD
  logic [7:0] decision_row [8];
  logic       decision_clk;

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (running && ring_cycle >= 4'd2 && ring_cycle <= 4'd9),
    .scan_enable (scan_enable),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    for (int j = 0; j < 7; j++) begin
      decision_row[j] <= decision_row[j + 1];
    end
    decision_row[7] <= {decision[3], decision[2], decision[1], decision[0]};
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int m = 0; m < 4; m++) begin
        dec_word[2 * (j + 8 * m) +: 2] = decision_row[j][2 * m +: 2];
      end
    end
  end

  // BEST STATE
  // Only rows of the tracked parity take part. Ties keep the lower state, as
  // a search in state order would.
  logic                    row_tracked;
  logic                    pair_valid;
  logic [METRIC_WIDTH-1:0] pair_metric [2];
  logic                    pair_odd [2];     // column 1 or 3 won its pair
  logic [2:0]              pair_row;
  logic                    candidate_valid;
  logic [METRIC_WIDTH-1:0] candidate_metric;
  logic [4:0]              candidate_state;
  logic                    best_started;
  logic                    replace;

  assign row_tracked = running && ring_cycle >= 4'd2 && ring_cycle <= 4'd9
                    && ring_cycle[0] == parity;

  always_ff @(posedge clk) begin
    pair_metric[0] <= better(new_metric[1], new_metric[0]) ? new_metric[1] : new_metric[0];
    pair_odd[0]    <= better(new_metric[1], new_metric[0]);
    pair_metric[1] <= better(new_metric[3], new_metric[2]) ? new_metric[3] : new_metric[2];
    pair_odd[1]    <= better(new_metric[3], new_metric[2]);
    pair_row       <= 3'(ring_cycle - 4'd2);
    candidate_metric <= better(pair_metric[1], pair_metric[0]) ? pair_metric[1] : pair_metric[0];
    candidate_state  <= better(pair_metric[1], pair_metric[0]) ? {1'b1, pair_odd[1], pair_row}
                                                               : {1'b0, pair_odd[0], pair_row};
  end

  assign replace = !best_started
                || better(candidate_metric, best_metric)
                || (candidate_metric == best_metric && candidate_state < best_state);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid      <= 1'b0;
      candidate_valid <= 1'b0;
      best_started    <= 1'b0;
      best_metric     <= '0;
      best_state      <= 5'd0;
    end else begin
      pair_valid      <= row_tracked;
      candidate_valid <= pair_valid;
      if (first) begin
        best_started <= 1'b0;
      end else if (candidate_valid && replace) begin
        best_started <= 1'b1;
        best_metric  <= candidate_metric;
        best_state   <= candidate_state;
      end
    end
  end

  // Rows come in order on consecutive cycles.
  assert property (@(posedge clk) disable iff (!rst_n)
    bm_valid |-> bm_row == ring_cycle[2:0] && ring_cycle <= 4'd7);

endmodule
