// Constraint engine butterfly datapath

module ec_engine_datapath (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        load_enable,
  input  logic        load_pair,
  input  logic        load_swap,
  input  logic        load_zero_odd,
  input  logic [47:0] word_even,
  input  logic [47:0] word_odd,

  input  logic        operand_enable,
  input  logic [2:0]  operand_select,
  input  logic [7:0]  twiddle_address,
  input  logic        halve,
  input  logic        product_shift16,
  input  logic        product_unused,

  output logic        result_valid,
  output logic [47:0] result_p,
  output logic [47:0] result_q
);

  localparam logic [2:0] OPERANDS_BUTTERFLY = 3'd0;
  localparam logic [2:0] OPERANDS_PAIR_X0   = 3'd1;
  localparam logic [2:0] OPERANDS_PAIR_X2   = 3'd2;
  localparam logic [2:0] OPERANDS_PAIR_X1   = 3'd3;
  localparam logic [2:0] OPERANDS_BIN0      = 3'd4;

  function automatic logic signed [23:0] saturate24(input logic signed [43:0] value);
    if (value > 44'sd8388607) begin
      saturate24 = 24'sh7fffff;
    end else if (value < -44'sd8388608) begin
      saturate24 = 24'sh800000;
    end else begin
      saturate24 = value[23:0];
    end
  endfunction

  // Word history
  logic        history_clk;
  logic [47:0] x0;
  logic [47:0] x1;
  logic [47:0] x2;
  logic [47:0] word_p;
  logic [47:0] word_q;

  assign word_p = load_swap ? word_odd : word_even;
  assign word_q = load_zero_odd ? 48'd0 : (load_swap ? word_even : word_odd);

  ec_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // Load both banks for a butterfly, or shift one word in for merge and split
  always_ff @(posedge history_clk) begin
    if (load_pair) begin
      x0 <= word_p;
      x1 <= word_q;
    end else begin
      x0 <= word_p;
      x1 <= x0;
      x2 <= x1;
    end
  end

  // Operand selection
  logic signed [25:0] a_re;
  logic signed [25:0] a_im;
  logic signed [25:0] b_re;
  logic signed [25:0] b_im;
  logic signed [23:0] x0_re;
  logic signed [23:0] x0_im;
  logic signed [23:0] x1_re;
  logic signed [23:0] x1_im;
  logic signed [23:0] x2_re;
  logic signed [23:0] x2_im;

  assign x0_re = x0[23:0];
  assign x0_im = x0[47:24];
  assign x1_re = x1[23:0];
  assign x1_im = x1[47:24];
  assign x2_re = x2[23:0];
  assign x2_im = x2[47:24];

  always_comb begin
    a_re = 26'(x1_re);
    a_im = 26'(x1_im);
    b_re = 26'(x0_re);
    b_im = -26'(x0_im);
    case (operand_select)
      OPERANDS_BUTTERFLY: begin
        a_re = 26'(x0_re);
        a_im = 26'(x0_im);
        b_re = 26'(x1_re);
        b_im = 26'(x1_im);
      end
      OPERANDS_PAIR_X2: begin
        b_re = 26'(x2_re);
        b_im = -26'(x2_im);
      end
      OPERANDS_PAIR_X1: begin
        b_re = 26'(x1_re);
        b_im = -26'(x1_im);
      end
      OPERANDS_BIN0: begin
        a_im = 26'(x1_re);
        b_re = 26'(x1_im);
        b_im = -26'(x1_im);
      end
      default: begin
      end
    endcase
  end

  // Sum, saturated difference and twiddle, with the multiplier's pre-adders
  // Add the differences after their saturation. The multiplier's third product
  // yields the cross terms only when it sees the same operands as the other two.
  logic               operand_clk;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic signed [23:0] diff_re;
  logic signed [23:0] diff_im;
  logic signed [24:0] diff_sum;
  logic signed [16:0] twiddle_sum;
  logic signed [25:0] total_re_a;
  logic signed [25:0] total_im_a;
  logic signed [23:0] diff_re_a;
  logic signed [23:0] diff_im_a;
  logic signed [24:0] diff_sum_a;
  logic signed [15:0] twiddle_re_a;
  logic signed [15:0] twiddle_im_a;
  logic signed [16:0] twiddle_sum_a;
  logic               pair_a;
  logic               halve_a;
  logic               shift16_a;
  logic               valid_a;

  ec_engine_twiddle_rom u_twiddle_rom (
    .address    (twiddle_address),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  assign diff_re = saturate24(44'(a_re - b_re));
  assign diff_im = saturate24(44'(a_im - b_im));
  assign diff_sum = diff_re + diff_im;
  assign twiddle_sum = twiddle_re + twiddle_im;

  ec_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    total_re_a <= a_re + b_re;
    total_im_a <= a_im + b_im;
    pair_a <= (operand_select == OPERANDS_PAIR_X0) | (operand_select == OPERANDS_PAIR_X2) | (operand_select == OPERANDS_PAIR_X1);
    halve_a <= halve;
    shift16_a <= product_shift16;
  end

  // Hold the multiplier's operands through operations whose product is discarded
  // (the bin 0 results and the split's first reads), so that its array stays still.
  logic multiplier_operand_clk;

  ec_clock_gate u_multiplier_operand_gate (
    .clk         (clk),
    .enable      (operand_enable & ~product_unused),
    .test_enable (scan_en),
    .gated_clk   (multiplier_operand_clk)
  );

  always_ff @(posedge multiplier_operand_clk) begin
    diff_re_a <= diff_re;
    diff_im_a <= diff_im;
    diff_sum_a <= diff_sum;
    twiddle_re_a <= twiddle_re;
    twiddle_im_a <= twiddle_im;
    twiddle_sum_a <= twiddle_sum;
  end

  // Sum and controls beside the products
  logic               product_clk;
  logic signed [25:0] total_re_b;
  logic signed [25:0] total_im_b;
  logic               pair_b;
  logic               halve_b;
  logic               shift16_b;
  logic               valid_b;

  ec_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_a),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    total_re_b <= total_re_a;
    total_im_b <= total_im_a;
    pair_b <= pair_a;
    halve_b <= halve_a;
    shift16_b <= shift16_a;
  end

  // Hold them to the complex product
  logic               sum_clk;
  logic signed [25:0] total_re_c;
  logic signed [25:0] total_im_c;
  logic               pair_c;
  logic               halve_c;
  logic               shift16_c;
  logic               valid_c;

  ec_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid_b),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    total_re_c <= total_re_b;
    total_im_c <= total_im_b;
    pair_c <= pair_b;
    halve_c <= halve_b;
    shift16_c <= shift16_b;
  end

  // Difference times twiddle, two stages
  logic signed [40:0] product_re_c;
  logic signed [40:0] product_im_c;

  ec_engine_multiplier u_multiplier (
    .clk            (clk),
    .scan_en        (scan_en),
    .product_enable (valid_a),
    .sum_enable     (valid_b),
    .data_re        (diff_re_a),
    .data_im        (diff_im_a),
    .data_sum       (diff_sum_a),
    .twiddle_re     (twiddle_re_a),
    .twiddle_im     (twiddle_im_a),
    .twiddle_sum    (twiddle_sum_a),
    .product_re     (product_re_c),
    .product_im     (product_im_c)
  );

  // Stage valids
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
    end else begin
      valid_a <= operand_enable;
      valid_b <= valid_a;
      valid_c <= valid_b;
    end
  end

  // Round and saturate the sum output
  logic signed [43:0] total_round_re;
  logic signed [43:0] total_round_im;

  always_comb begin
    if (halve_c) begin
      total_round_re = (44'(total_re_c) + 44'sd1) >>> 1;
      total_round_im = (44'(total_im_c) + 44'sd1) >>> 1;
    end else begin
      total_round_re = 44'(total_re_c);
      total_round_im = 44'(total_im_c);
    end
  end

  // Round and saturate the product output, with the scaled sum for merge and split
  logic signed [43:0] product_sum_re;
  logic signed [43:0] product_sum_im;
  logic signed [43:0] product_round_re;
  logic signed [43:0] product_round_im;

  always_comb begin
    product_sum_re = 44'(product_re_c);
    product_sum_im = 44'(product_im_c);
    if (pair_c) begin
      product_sum_re = product_sum_re + (44'(total_re_c) <<< 15);
      product_sum_im = product_sum_im + (44'(total_im_c) <<< 15);
    end
    if (shift16_c) begin
      product_round_re = (product_sum_re + 44'sd32768) >>> 16;
      product_round_im = (product_sum_im + 44'sd32768) >>> 16;
    end else begin
      product_round_re = (product_sum_re + 44'sd16384) >>> 15;
      product_round_im = (product_sum_im + 44'sd16384) >>> 15;
    end
  end

  assign result_valid = valid_c;
  assign result_p = {saturate24(total_round_im), saturate24(total_round_re)};
  assign result_q = {saturate24(product_round_im), saturate24(product_round_re)};

endmodule
