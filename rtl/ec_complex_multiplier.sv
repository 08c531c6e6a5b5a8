// Pipelined 24 x 16 complex multiplier

module ec_complex_multiplier #(
  // Enabled cycles from operands to products, 2 or 3 (3 adds an operand register)
  parameter int LATENCY = 2
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               separate,
  input  logic signed [23:0] a_re,
  input  logic signed [23:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [40:0] p_re,
  output logic signed [40:0] p_im
);

  // Take the low byte of b as an unsigned factor
  function automatic logic signed [8:0] low_byte(input logic [7:0] b);
    return $signed({1'b0, b});
  endfunction

  // Join a product split on the byte boundary of b
  // Every sum wraps at 41 bits, which the final results fit, so the upper bits
  // that a 25 x 17 product carries beyond 41 bits can be dropped.
  function automatic logic signed [40:0] join_halves(input logic signed [32:0] low,
                                                     input logic signed [32:0] high);
    logic signed [40:0] wide_low;
    logic signed [40:0] wide_high;
    wide_low = low;
    wide_high = high;
    return (wide_high <<< 8) + wide_low;
  endfunction

  // Add the operand pairs
  logic signed [24:0] a_sum;
  logic signed [16:0] b_sum;

  assign a_sum = a_re + a_im;
  assign b_sum = b_re + b_im;

  logic               operand_separate;
  logic signed [23:0] operand_a_re;
  logic signed [23:0] operand_a_im;
  logic signed [15:0] operand_b_re;
  logic signed [15:0] operand_b_im;
  logic signed [24:0] operand_a_sum;
  logic signed [16:0] operand_b_sum;

  // Register operands and their sums for the three-stage variant
  if (LATENCY == 3) begin : g_operand_stage
    logic operand_clk;

    ec_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand_separate <= separate;
      operand_a_re <= a_re;
      operand_a_im <= a_im;
      operand_b_re <= b_re;
      operand_b_im <= b_im;
      operand_a_sum <= a_sum;
      operand_b_sum <= b_sum;
    end
  end else begin : g_operand_direct
    assign operand_separate = separate;
    assign operand_a_re = a_re;
    assign operand_a_im = a_im;
    assign operand_b_re = b_re;
    assign operand_b_im = b_im;
    assign operand_a_sum = a_sum;
    assign operand_b_sum = b_sum;
  end

  // Partial products of a_re b_re, a_im b_im and the sums
  // Each product is split on the byte boundary of b, so that a stage holds at most a 25 x 9 multiply.
  logic               partial_clk;
  logic               partial_separate;
  logic signed [31:0] re_re_low;
  logic signed [31:0] re_re_high;
  logic signed [31:0] im_im_low;
  logic signed [31:0] im_im_high;
  logic signed [32:0] sum_sum_low;
  logic signed [32:0] sum_sum_high;

  ec_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_separate <= operand_separate;
    re_re_low <= operand_a_re * low_byte(operand_b_re[7:0]);
    re_re_high <= operand_a_re * $signed(operand_b_re[15:8]);
    im_im_low <= operand_a_im * low_byte(operand_b_im[7:0]);
    im_im_high <= operand_a_im * $signed(operand_b_im[15:8]);
    sum_sum_low <= operand_a_sum * low_byte(operand_b_sum[7:0]);
    sum_sum_high <= operand_a_sum * $signed(operand_b_sum[16:8]);
  end

  // Sum the halves into the complex product
  logic               product_clk;
  logic signed [40:0] re_re;
  logic signed [40:0] im_im;
  logic signed [40:0] sum_sum;

  assign re_re = join_halves(re_re_low, re_re_high);
  assign im_im = join_halves(im_im_low, im_im_high);
  assign sum_sum = join_halves(sum_sum_low, sum_sum_high);

  ec_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (partial_separate) begin
      p_re <= re_re;
      p_im <= im_im;
    end else begin
      p_re <= re_re - im_im;
      p_im <= sum_sum - re_re - im_im;
    end
  end

endmodule
