// Proportional-integral carrier loop filter driving the NCO frequency.
module carrier_loop (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        carrier_en,
  input  logic [3:0]  kp,
  input  logic [4:0]  ki,

  input  logic        perr_valid,
  input  logic [15:0] perr,     // Q2.14

  output logic [23:0] freq,     // 2^-24 cycles per T/2 sample
  output logic [15:0] nco_freq  // integral alone, same unit, saturated
);

  // GAINS
  // freq = floor(64 * perr / 2^kp) + integral, and every update adds
  // floor(64 * perr / 2^ki) to the integral, which keeps 16 bits below the
  // freq LSB so that ki up to 22 loses nothing.
  localparam int FRACTION = 16;

  logic signed [21:0] prop_step;
  logic signed [39:0] integral_step;
  logic signed [40:0] integral_sum;
  logic signed [24:0] freq_sum;
  logic signed [39:0] integral;
  logic               step_valid;
  logic               integral_valid;

  // SHIFTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= carrier_en & perr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (perr_valid) begin
      prop_step     <= (22'(signed'(perr)) <<< 6) >>> kp;
      integral_step <= (40'(signed'(perr)) <<< (6 + FRACTION)) >>> ki;
    end
  end

  // INTEGRAL
  assign integral_sum = 41'(integral) + 41'(integral_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral       <= 40'sd0;
      integral_valid <= 1'b0;
    end else if (!carrier_en) begin
      integral       <= 40'sd0;
      integral_valid <= 1'b0;
    end else begin
      integral_valid <= step_valid;
      if (step_valid) begin
        if (integral_sum[40] != integral_sum[39]) begin
          integral <= integral_sum[40] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
        end else begin
          integral <= integral_sum[39:0];
        end
      end
    end
  end

  // READ-OUT
  // NCO_FREQ shows the integral without the proportional part, which follows
  // the phase noise and would bury the carrier offset.
  assign nco_freq = (integral[39:31] == {9{integral[39]}}) ? integral[31:16]
                                                            : {integral[39], {15{~integral[39]}}};

  // OUTPUT
  assign freq_sum = 25'(prop_step) + 25'(signed'(integral[39:FRACTION]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= 24'd0;
    end else if (!carrier_en) begin
      freq <= 24'd0;
    end else if (integral_valid) begin
      if (freq_sum[24] != freq_sum[23]) begin
        freq <= freq_sum[24] ? {1'b1, 23'd0} : {1'b0, {23{1'b1}}};
      end else begin
        freq <= freq_sum[23:0];
      end
    end
  end

endmodule
