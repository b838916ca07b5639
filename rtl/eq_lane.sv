// Complex multiply-accumulate lane of the equalizer.
module eq_lane #(
  parameter int ACCUMULATORS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic        conjugate,        // operand times the conjugate sample
  input  logic        accumulate,
  input  logic        first,            // start a new sum
  input  logic        select,           // accumulator for this product
  input  logic [31:0] operand,          // {Q, I} Q2.14
  input  logic [23:0] sample,           // {Q, I} Q1.11
  output logic [57:0] product,          // {Q, I} 29 bits each
  output logic [68*(ACCUMULATORS > 0 ? ACCUMULATORS : 1)-1:0] sums    // {Q, I} 34 bits each
);

  // OPERANDS
  logic signed [15:0] operand_real;
  logic signed [15:0] operand_imag;
  logic signed [15:0] cross_real;
  logic signed [15:0] cross_imag;
  logic signed [5:0]  sample_real_high;
  logic signed [6:0]  sample_real_low;
  logic signed [5:0]  sample_imag_high;
  logic signed [6:0]  sample_imag_low;

  assign operand_real = operand[15:0];
  assign operand_imag = operand[31:16];

  // Negated cross terms use -a = ~a + 1, and the missing 1 times the sample is added in the second stage.
  assign cross_imag = conjugate ? operand_imag : ~operand_imag;
  assign cross_real = conjugate ? ~operand_real : operand_real;

  assign sample_real_high = sample[11:6];
  assign sample_real_low  = {1'b0, sample[5:0]};
  assign sample_imag_high = sample[23:18];
  assign sample_imag_low  = {1'b0, sample[17:12]};

  // PARTIAL PRODUCTS
  // Samples are split at bit 6, so the first stage adds 16x6 products and the second joins the halves.
  logic signed [22:0] real_high;
  logic signed [22:0] real_low;
  logic signed [22:0] imag_high;
  logic signed [22:0] imag_low;
  logic signed [11:0] correction_real;
  logic signed [11:0] correction_imag;

  always_ff @(posedge clk) begin
    if (issue) begin
      real_high       <= 23'(operand_real * sample_real_high) + 23'(cross_imag * sample_imag_high);
      real_low        <= 23'(operand_real * sample_real_low) + 23'(cross_imag * sample_imag_low);
      imag_high       <= 23'(operand_imag * sample_real_high) + 23'(cross_real * sample_imag_high);
      imag_low        <= 23'(operand_imag * sample_real_low) + 23'(cross_real * sample_imag_low);
      correction_real <= conjugate ? 12'sd0 : sample[23:12];
      correction_imag <= conjugate ? sample[23:12] : 12'sd0;
    end
  end

  logic stage1_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
    end
  end

  // COMPLEX PRODUCT
  logic signed [28:0] product_real;
  logic signed [28:0] product_imag;

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      product_real <= 29'(real_high <<< 6) + 29'(real_low) + 29'(correction_real);
      product_imag <= 29'(imag_high <<< 6) + 29'(imag_low) + 29'(correction_imag);
    end
  end

  assign product = {product_imag, product_real};

  // ACCUMULATORS
  if (ACCUMULATORS == 0) begin : no_accumulator
    assign sums = '0;
  end else begin : accumulators
    logic stage1_accumulate;
    logic stage1_first;
    logic stage2_accumulate;
    logic stage2_first;
    logic stage2_select;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1_accumulate <= 1'b0;
        stage1_first      <= 1'b0;
        stage2_accumulate <= 1'b0;
        stage2_first      <= 1'b0;
      end else begin
        stage1_accumulate <= issue & accumulate;
        stage1_first      <= first;
        stage2_accumulate <= stage1_accumulate;
        stage2_first      <= stage1_first;
      end
    end

    if (ACCUMULATORS > 1) begin : selected
      logic stage1_select;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage1_select <= 1'b0;
          stage2_select <= 1'b0;
        end else begin
          stage1_select <= select;
          stage2_select <= stage1_select;
        end
      end
    end else begin : single
      assign stage2_select = 1'b0;
    end

    for (genvar index = 0; index < ACCUMULATORS; index++) begin : accumulator
      logic signed [33:0] sum_real;
      logic signed [33:0] sum_imag;
      logic               enable;

      assign enable = stage2_accumulate & (stage2_select == 1'(index));

      always_ff @(posedge clk) begin
        if (enable) begin
          if (stage2_first) begin
            sum_real <= 34'(product_real);
            sum_imag <= 34'(product_imag);
          end else begin
            sum_real <= sum_real + 34'(product_real);
            sum_imag <= sum_imag + 34'(product_imag);
          end
        end
      end

      assign sums[68*index +: 68] = {sum_imag, sum_real};
    end
  end

endmodule
