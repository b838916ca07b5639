// Step-size scaling and tap addition behind one update lane.
module eq_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,           // update product issued on the lane
  input  logic        adapt,           // the tap changes and is written back
  input  logic        restart,         // the tap is written with its start value
  input  logic        split,           // start from the interpolator, else the spike
  input  logic [4:0]  tap,
  input  logic [31:0] stored,          // stored tap {Q, I}, read for the issue cycle
  input  logic [57:0] product,         // lane product, two cycles after issue
  input  logic [3:0]  mu_exp,
  input  logic [15:0] fraction,        // extra fraction bits {Q, I} of tap_add
  output logic        add_write,       // three cycles after issue
  output logic [4:0]  tap_add,
  output logic [15:0] fraction_next,
  output logic        write_enable,    // four cycles after issue
  output logic [4:0]  tap_write,
  output logic [31:0] stored_next      // {Q, I} of the new tap
);

  // CONTROL PIPELINE
  logic [2:0] valid_pipe;
  logic [2:0] adapt_pipe;
  logic [2:0] restart_pipe;
  logic [2:0] split_pipe;
  logic [4:0] tap_pipe [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe   <= '0;
      adapt_pipe   <= '0;
      restart_pipe <= '0;
      split_pipe   <= '0;
      tap_pipe[0]  <= '0;
      tap_pipe[1]  <= '0;
      tap_pipe[2]  <= '0;
      write_enable <= 1'b0;
      tap_write    <= '0;
    end else begin
      valid_pipe   <= {valid_pipe[1:0], issue};
      adapt_pipe   <= {adapt_pipe[1:0], issue & adapt};
      restart_pipe <= {restart_pipe[1:0], issue & restart};
      split_pipe   <= {split_pipe[1:0], split};
      tap_pipe[0]  <= tap;
      tap_pipe[1]  <= tap_pipe[0];
      tap_pipe[2]  <= tap_pipe[1];
      write_enable <= adapt_pipe[2] | restart_pipe[2];
      tap_write    <= tap_pipe[2];
    end
  end

  assign add_write = adapt_pipe[2] | restart_pipe[2];
  assign tap_add   = tap_pipe[2];

  // STORED TAP DELAY
  // The stored tap arrives with the other operands at issue and waits here for the sum, so
  // that the filter can read taps right after the update.
  logic [31:0] stored_pipe [3];

  always_ff @(posedge clk) begin
    if (issue) begin
      stored_pipe[0] <= stored;
    end
    if (valid_pipe[0]) begin
      stored_pipe[1] <= stored_pipe[0];
    end
    if (valid_pipe[1]) begin
      stored_pipe[2] <= stored_pipe[1];
    end
  end

  // STEP SCALING
  // The tap step is mu * product with mu = 2^-(mu_exp+4). In units of the 24-bit tap (Q2.22)
  // that is product / 2^(mu_exp+7), rounded half up, so the bit below the cut is kept as a
  // carry into the tap adder.
  logic signed [28:0] product_real;
  logic signed [28:0] product_imag;
  logic signed [22:0] coarse_real;
  logic signed [22:0] coarse_imag;
  logic signed [22:0] scaled_real;
  logic signed [22:0] scaled_imag;
  logic signed [21:0] step_real;
  logic signed [21:0] step_imag;
  logic               round_real;
  logic               round_imag;

  assign product_real = product[28:0];
  assign product_imag = product[57:29];
  assign coarse_real  = product_real[28:6];
  assign coarse_imag  = product_imag[28:6];
  assign scaled_real  = coarse_real >>> mu_exp;
  assign scaled_imag  = coarse_imag >>> mu_exp;

  always_ff @(posedge clk) begin
    if (valid_pipe[1]) begin
      if (adapt_pipe[1]) begin
        step_real  <= scaled_real[22:1];
        step_imag  <= scaled_imag[22:1];
        round_real <= scaled_real[0];
        round_imag <= scaled_imag[0];
      end else begin
        step_real  <= '0;
        step_imag  <= '0;
        round_real <= 1'b0;
        round_imag <= 1'b0;
      end
    end
  end

  // TAP ADDITION
  logic signed [23:0] tap_real;
  logic signed [23:0] tap_imag;
  logic signed [24:0] sum_real;
  logic signed [24:0] sum_imag;
  logic signed [23:0] next_real;
  logic signed [23:0] next_imag;

  assign tap_real = {stored_pipe[2][15:0], fraction[7:0]};
  assign tap_imag = {stored_pipe[2][31:16], fraction[15:8]};
  assign sum_real = 25'(tap_real) + 25'(step_real) + 25'({1'b0, round_real});
  assign sum_imag = 25'(tap_imag) + 25'(step_imag) + 25'({1'b0, round_imag});

  // START VALUES
  // The spike is 1.0 on tap 8. The interpolator puts -1/8, 5/8, 5/8, -1/8 on taps 7 to 10,
  // half a sample later, and its gain at DC is 1 as well.
  logic signed [23:0] start_real;

  always_comb begin
    start_real = 24'sh000000;
    if (!split_pipe[2]) begin
      if (tap_pipe[2] == 5'd8) begin
        start_real = 24'sh400000;
      end
    end else begin
      if (tap_pipe[2] == 5'd8 || tap_pipe[2] == 5'd9) begin
        start_real = 24'sh280000;
      end else if (tap_pipe[2] == 5'd7 || tap_pipe[2] == 5'd10) begin
        start_real = -24'sh080000;
      end
    end
  end

  always_comb begin
    if (restart_pipe[2]) begin
      next_real = start_real;
    end else if (sum_real[24] != sum_real[23]) begin
      next_real = sum_real[24] ? 24'sh800000 : 24'sh7fffff;
    end else begin
      next_real = sum_real[23:0];
    end
    if (restart_pipe[2]) begin
      next_imag = 24'sh000000;
    end else if (sum_imag[24] != sum_imag[23]) begin
      next_imag = sum_imag[24] ? 24'sh800000 : 24'sh7fffff;
    end else begin
      next_imag = sum_imag[23:0];
    end
  end

  assign fraction_next = {next_imag[7:0], next_real[7:0]};

  always_ff @(posedge clk) begin
    if (valid_pipe[2]) begin
      stored_next <= {next_imag[23:8], next_real[23:8]};
    end
  end

endmodule
