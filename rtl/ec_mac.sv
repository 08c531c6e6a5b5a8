// Echo estimate multiply-accumulate

module ec_mac #(
  parameter int COMPLEX_MULTIPLIERS = 2,
  parameter int MULTIPLIER_LATENCY  = 3
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [2:0]  block_position,
  input  logic [3:0]  block_parity,
  output logic        busy,
  output logic        operand_valid,
  output logic        done,

  output logic        spectrum_read,
  output logic [7:0]  spectrum_address,
  input  logic [63:0] spectrum_data,

  output logic        even_read,
  output logic [7:0]  even_address,
  input  logic [47:0] even_read_data,
  output logic        odd_read,
  output logic [7:0]  odd_address,
  input  logic [47:0] odd_read_data,

  output logic                                  mul_enable,
  output logic                                  mul_separate,
  output logic [COMPLEX_MULTIPLIERS-1:0][23:0]  mul_a_re,
  output logic [COMPLEX_MULTIPLIERS-1:0][23:0]  mul_a_im,
  output logic [COMPLEX_MULTIPLIERS-1:0][15:0]  mul_b_re,
  output logic [COMPLEX_MULTIPLIERS-1:0][15:0]  mul_b_im,
  input  logic [COMPLEX_MULTIPLIERS-1:0][40:0]  mul_p_re,
  input  logic [COMPLEX_MULTIPLIERS-1:0][40:0]  mul_p_im,

  output logic        y_write,
  output logic [7:0]  y_address,
  output logic [31:0] y_data
);

  localparam int STEPS        = 512 / COMPLEX_MULTIPLIERS;
  localparam int PRODUCT_TAIL = 2 + MULTIPLIER_LATENCY;
  localparam int FLAG_WIDTH   = 5;

  logic               issuing;
  logic [8:0]         step;
  logic [5:0]         bin;
  logic [1:0]         pair;
  logic               odd_side;
  logic               first;
  logic               last;
  logic [2:0]         block_even;
  logic [2:0]         block_odd;
  logic [FLAG_WIDTH-1:0] flags [PRODUCT_TAIL];
  logic               operand_odd_side;
  logic               operand_bin_zero;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               bin_complete;
  logic               total_valid;
  logic               total_clk;
  logic [5:0]         estimate_bin;
  logic signed [43:0] total_re;
  logic signed [43:0] total_im;
  logic signed [43:0] sum_re;
  logic signed [43:0] sum_im;
  logic               estimate_clk;

  function automatic logic [15:0] round_estimate(input logic signed [43:0] value);
    logic signed [44:0] biased;
    logic signed [24:0] shifted;
    biased  = 45'(value) + 45'sd524288;
    shifted = 25'(biased >>> 20);
    if (shifted > 25'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -25'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  // Issue one coefficient read per lane and cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issuing <= 1'b0;
      step    <= 9'd0;
    end else if (start) begin
      issuing <= 1'b1;
      step    <= 9'd0;
    end else if (issuing) begin
      step <= step + 9'd1;
      if (step == 9'(STEPS - 1)) begin
        issuing <= 1'b0;
      end
    end
  end

  // Walk bins, then slot pairs, then (one lane) the even and odd SRAM
  if (COMPLEX_MULTIPLIERS == 1) begin : g_one_lane
    assign bin      = step[8:3];
    assign pair     = step[2:1];
    assign odd_side = step[0];
    assign first    = step[2:0] == 3'd0;
    assign last     = step[2:0] == 3'd7;
  end else begin : g_two_lanes
    assign bin      = step[7:2];
    assign pair     = step[1:0];
    assign odd_side = 1'b0;
    assign first    = step[1:0] == 2'd0;
    assign last     = step[1:0] == 2'd3;
  end

  // Map the pair to filter blocks, block m-s for slot s
  assign block_even = block_position - {pair, 1'b0} - {2'd0, block_position[0]};
  assign block_odd  = block_position - {pair, 1'b0} - {2'd0, ~block_position[0]};

  assign spectrum_read    = issuing & ~odd_side;
  assign spectrum_address = {pair, bin};
  assign even_read        = issuing & ~odd_side;
  assign even_address     = {block_even[2:1], bin};
  assign odd_read         = issuing & (odd_side | (COMPLEX_MULTIPLIERS == 2));
  assign odd_address      = {block_odd[2:1], bin};

  // Carry the step flags along the read and multiplier latency, flags[d]
  // describes the step issued d + 1 cycles earlier
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int d = 0; d < PRODUCT_TAIL; d++) begin
        flags[d] <= '0;
      end
    end else begin
      flags[0] <= {issuing, first, last, odd_side, bin == 6'd0};
      for (int d = 1; d < PRODUCT_TAIL; d++) begin
        flags[d] <= flags[d - 1];
      end
    end
  end

  assign operand_valid    = flags[1][4];
  assign operand_odd_side = flags[1][1];
  assign operand_bin_zero = flags[1][0];
  assign product_valid    = flags[PRODUCT_TAIL - 1][4];
  assign product_first    = flags[PRODUCT_TAIL - 1][3];
  assign product_last     = flags[PRODUCT_TAIL - 1][2];

  // Present operands straight from the capture registers
  assign mul_enable   = busy;
  assign mul_separate = operand_valid & operand_bin_zero;

  if (COMPLEX_MULTIPLIERS == 1) begin : g_one_operand
    always_comb begin
      if (operand_odd_side) begin
        mul_a_re[0] = odd_read_data[23:0];
        mul_a_im[0] = odd_read_data[47:24];
        mul_b_re[0] = block_parity[0] ? spectrum_data[15:0] : spectrum_data[47:32];
        mul_b_im[0] = block_parity[1] ? spectrum_data[31:16] : spectrum_data[63:48];
      end else begin
        mul_a_re[0] = even_read_data[23:0];
        mul_a_im[0] = even_read_data[47:24];
        mul_b_re[0] = block_parity[0] ? spectrum_data[47:32] : spectrum_data[15:0];
        mul_b_im[0] = block_parity[1] ? spectrum_data[63:48] : spectrum_data[31:16];
      end
    end
  end else begin : g_two_operands
    assign mul_a_re[0] = even_read_data[23:0];
    assign mul_a_im[0] = even_read_data[47:24];
    assign mul_b_re[0] = block_parity[0] ? spectrum_data[47:32] : spectrum_data[15:0];
    assign mul_b_im[0] = block_parity[1] ? spectrum_data[63:48] : spectrum_data[31:16];
    // Hold lane 1 at zero outside the operand cycles, since the update and the
    // link reload the capture registers while the MAC idles. The channel
    // selects lane 0 against the transform's operands with operand_valid.
    assign mul_a_re[1] = operand_valid ? odd_read_data[23:0] : 24'd0;
    assign mul_a_im[1] = operand_valid ? odd_read_data[47:24] : 24'd0;
    assign mul_b_re[1] = !operand_valid ? 16'd0
                       : block_parity[2] ? spectrum_data[15:0] : spectrum_data[47:32];
    assign mul_b_im[1] = !operand_valid ? 16'd0
                       : block_parity[3] ? spectrum_data[31:16] : spectrum_data[63:48];
  end

  // Accumulate each lane exactly
  for (genvar l = 0; l < COMPLEX_MULTIPLIERS; l++) begin : g_lane
    logic signed [43:0] lane_re;
    logic signed [43:0] lane_im;
    logic               lane_clk;

    ec_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (product_valid),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_re <= product_first ? 44'($signed(mul_p_re[l])) : lane_re + 44'($signed(mul_p_re[l]));
      lane_im <= product_first ? 44'($signed(mul_p_im[l])) : lane_im + 44'($signed(mul_p_im[l]));
    end
  end

  // Add the lanes once a bin is complete
  if (COMPLEX_MULTIPLIERS == 1) begin : g_one_sum
    assign sum_re = g_lane[0].lane_re;
    assign sum_im = g_lane[0].lane_im;
  end else begin : g_two_sum
    assign sum_re = g_lane[0].lane_re + g_lane[1].lane_re;
    assign sum_im = g_lane[0].lane_im + g_lane[1].lane_im;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bin_complete <= 1'b0;
      total_valid  <= 1'b0;
      y_write      <= 1'b0;
    end else begin
      bin_complete <= product_valid & product_last;
      total_valid  <= bin_complete;
      y_write      <= total_valid;
    end
  end

  ec_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (bin_complete),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_re <= sum_re;
    total_im <= sum_im;
  end

  // Round, saturate and write the estimate to the transform area
  ec_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (total_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    y_data <= {round_estimate(total_im), round_estimate(total_re)};
  end

  // Count the writes for the address, since the bins complete in order. Reset
  // leaves bin 63, so that every run of 64 writes starts at bin 0.
  always_ff @(posedge estimate_clk) begin
    if (!reset_n) begin
      estimate_bin <= 6'd63;
    end else begin
      estimate_bin <= estimate_bin + 6'd1;
    end
  end

  assign y_address = {2'b11, estimate_bin};

  // Finish after the last estimate is written
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= y_write & (y_address[5:0] == 6'd63);
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
