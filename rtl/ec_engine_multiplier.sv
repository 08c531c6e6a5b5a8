// Constraint engine twiddle multiplier

module ec_engine_multiplier (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               product_enable,
  input  logic               sum_enable,

  input  logic signed [23:0] data_re,
  input  logic signed [23:0] data_im,
  input  logic signed [24:0] data_sum,
  input  logic signed [15:0] twiddle_re,
  input  logic signed [15:0] twiddle_im,
  input  logic signed [16:0] twiddle_sum,

  output logic signed [40:0] product_re,
  output logic signed [40:0] product_im
);

  // Real products
  // Keep the product of the sums to 41 bits. The imaginary part fits in 41 bits,
  // so the difference taken modulo 2^41 below is still exact.
  logic               product_clk;
  logic signed [39:0] product_rr;
  logic signed [39:0] product_ii;
  logic signed [40:0] product_sums;

  ec_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_rr <= data_re * twiddle_re;
    product_ii <= data_im * twiddle_im;
    product_sums <= 41'(data_sum * twiddle_sum);
  end

  // Complex product
  logic sum_clk;

  ec_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    product_re <= 41'(product_rr) - 41'(product_ii);
    product_im <= product_sums - 41'(product_rr) - 41'(product_ii);
  end

endmodule
