// Engine multiplier with its pre-adders

module ec_engine_product (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               product_enable,
  input  logic               sum_enable,
  input  logic signed [23:0] data_re,
  input  logic signed [23:0] data_im,
  input  logic signed [15:0] twiddle_re,
  input  logic signed [15:0] twiddle_im,
  output logic signed [40:0] product_re,
  output logic signed [40:0] product_im
);

  logic signed [24:0] data_sum;
  logic signed [16:0] twiddle_sum;

  assign data_sum = data_re + data_im;
  assign twiddle_sum = twiddle_re + twiddle_im;

  ec_engine_multiplier u_multiplier (
    .clk            (clk),
    .scan_en        (scan_en),
    .product_enable (product_enable),
    .sum_enable     (sum_enable),
    .data_re        (data_re),
    .data_im        (data_im),
    .data_sum       (data_sum),
    .twiddle_re     (twiddle_re),
    .twiddle_im     (twiddle_im),
    .twiddle_sum    (twiddle_sum),
    .product_re     (product_re),
    .product_im     (product_im)
  );

endmodule
