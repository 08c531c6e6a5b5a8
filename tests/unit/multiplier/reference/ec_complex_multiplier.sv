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

  // Split each product on the byte boundary of b so that a stage holds a 24 x 8 multiply
  function automatic logic signed [31:0] product_low(input logic signed [23:0] a,
                                                     input logic signed [15:0] b);
    logic signed [8:0]  b_low;
    logic signed [32:0] product;
    b_low = $signed({1'b0, b[7:0]});
    product = a * b_low;
    return product[31:0];
  endfunction

  function automatic logic signed [31:0] product_high(input logic signed [23:0] a,
                                                      input logic signed [15:0] b);
    logic signed [7:0] b_high;
    b_high = b[15:8];
    return a * b_high;
  endfunction

  function automatic logic signed [40:0] join_halves(input logic signed [31:0] low,
                                                     input logic signed [31:0] high);
    logic signed [40:0] wide_low;
    logic signed [40:0] wide_high;
    wide_low = low;
    wide_high = high;
    return (wide_high <<< 8) + wide_low;
  endfunction

  logic               operand_separate;
  logic signed [23:0] operand_a_re;
  logic signed [23:0] operand_a_im;
  logic signed [15:0] operand_b_re;
  logic signed [15:0] operand_b_im;

  // Register operands for the three-stage variant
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
    end
  end else begin : g_operand_direct
    assign operand_separate = separate;
    assign operand_a_re = a_re;
    assign operand_a_im = a_im;
    assign operand_b_re = b_re;
    assign operand_b_im = b_im;
  end

  // Partial products
  logic               partial_clk;
  logic               partial_separate;
  logic signed [31:0] re_re_low;
  logic signed [31:0] re_re_high;
  logic signed [31:0] im_im_low;
  logic signed [31:0] im_im_high;
  logic signed [31:0] re_im_low;
  logic signed [31:0] re_im_high;
  logic signed [31:0] im_re_low;
  logic signed [31:0] im_re_high;

  ec_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_separate <= operand_separate;
    re_re_low <= product_low(operand_a_re, operand_b_re);
    re_re_high <= product_high(operand_a_re, operand_b_re);
    im_im_low <= product_low(operand_a_im, operand_b_im);
    im_im_high <= product_high(operand_a_im, operand_b_im);
    re_im_low <= product_low(operand_a_re, operand_b_im);
    re_im_high <= product_high(operand_a_re, operand_b_im);
    im_re_low <= product_low(operand_a_im, operand_b_re);
    im_re_high <= product_high(operand_a_im, operand_b_re);
  end

  // Sum the halves into the complex product
  logic               product_clk;
  logic signed [40:0] re_re;
  logic signed [40:0] im_im;
  logic signed [40:0] re_im;
  logic signed [40:0] im_re;

  assign re_re = join_halves(re_re_low, re_re_high);
  assign im_im = join_halves(im_im_low, im_im_high);
  assign re_im = join_halves(re_im_low, re_im_high);
  assign im_re = join_halves(im_re_low, im_re_high);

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
      p_im <= re_im + im_re;
    end
  end

endmodule
