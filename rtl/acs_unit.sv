// Radix-4 add-compare-select of one new state, two pipeline stages.
module acs_unit (
  input  logic        clk,

  input  logic [79:0] path_metric,    // predecessor of aidx 0..3, 20 bits each
  input  logic [71:0] branch_metric,  // 18 bits each
  input  logic [3:0]  branch_negate,

  output logic [19:0] new_metric,
  output logic [1:0]  decision
);

  localparam int METRIC_WIDTH = 20;
  localparam int BRANCH_WIDTH = 18;

  // CANDIDATES
  logic [METRIC_WIDTH-1:0] candidate [4];

  always_comb begin
    for (int aidx = 0; aidx < 4; aidx++) begin
      logic [METRIC_WIDTH-1:0] branch;
      branch = METRIC_WIDTH'($signed(branch_metric[BRANCH_WIDTH*aidx +: BRANCH_WIDTH]));
      if (branch_negate[aidx]) begin
        candidate[aidx] = path_metric[METRIC_WIDTH*aidx +: METRIC_WIDTH] - branch;
      end else begin
        candidate[aidx] = path_metric[METRIC_WIDTH*aidx +: METRIC_WIDTH] + branch;
      end
    end
  end

  // PAIRS
  // Metrics are compared modulo 2^20. The higher aidx wins only when the
  // lower one minus it is negative, so ties keep the lower aidx.
  logic [METRIC_WIDTH-1:0] difference_low;
  logic [METRIC_WIDTH-1:0] difference_high;
  logic                    pick_low;
  logic                    pick_high;
  logic [METRIC_WIDTH-1:0] winner_low;
  logic [METRIC_WIDTH-1:0] winner_high;
  logic                    choice_low;
  logic                    choice_high;

  assign difference_low  = candidate[0] - candidate[1];
  assign difference_high = candidate[2] - candidate[3];
  assign pick_low        = difference_low[METRIC_WIDTH-1];
  assign pick_high       = difference_high[METRIC_WIDTH-1];

  always_ff @(posedge clk) begin
    winner_low  <= pick_low ? candidate[1] : candidate[0];
    winner_high <= pick_high ? candidate[3] : candidate[2];
    choice_low  <= pick_low;
    choice_high <= pick_high;
  end

  // FINAL
  logic [METRIC_WIDTH-1:0] difference;
  logic                    pick;

  assign difference = winner_low - winner_high;
  assign pick       = difference[METRIC_WIDTH-1];

  always_ff @(posedge clk) begin
    new_metric <= pick ? winner_high : winner_low;
    decision   <= pick ? {1'b1, choice_high} : {1'b0, choice_low};
  end

endmodule
