// Sign-error coefficient update

module ec_update (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [2:0]   block_position,
  input  logic [3:0]   step_shift,
  input  logic [255:0] signs,
  output logic         done,

  output logic         spectrum_read,
  output logic [7:0]   spectrum_address,
  input  logic [63:0]  spectrum_data,

  output logic         even_enable,
  output logic         even_write,
  output logic [7:0]   even_address,
  output logic [47:0]  even_data,
  input  logic [47:0]  even_read_data,

  output logic         odd_enable,
  output logic         odd_write,
  output logic [7:0]   odd_address,
  output logic [47:0]  odd_data,
  input  logic [47:0]  odd_read_data
);

  localparam int LAST_CYCLE = 515;

  logic               active;
  logic [9:0]         cycle;
  logic [7:0]         step;
  logic [1:0]         pair;
  logic [5:0]         bin;
  logic [2:0]         previous_block;
  logic [2:0]         block_first;
  logic [2:0]         block_second;
  logic [2:0]         block_even;
  logic               issue;
  logic [4:0]         issue_delay;
  logic [7:0]         even_address_delay [5];
  logic [5:0]         operand_bin;
  logic               even_high;
  logic [3:0]         bin_sign;
  logic signed [15:0] even_re;
  logic signed [15:0] even_im;
  logic signed [15:0] odd_re;
  logic signed [15:0] odd_im;
  logic signed [17:0] gradient [4];
  logic signed [17:0] gradient_q [4];
  logic signed [27:0] step_value [4];
  logic signed [27:0] step_q [4];
  logic signed [23:0] weight [4];
  logic signed [23:0] weight_q [4];
  logic               sequence_clk;
  logic               gradient_clk;
  logic               step_clk;
  logic               weight_clk;

  function automatic logic signed [16:0] steer(input logic [1:0] sign_code, input logic signed [15:0] value);
    if (!sign_code[0]) begin
      return 17'sd0;
    end else if (sign_code[1]) begin
      return -{value[15], value};
    end else begin
      return {value[15], value};
    end
  endfunction

  function automatic logic signed [27:0] scale(input logic signed [17:0] value, input logic [3:0] shift);
    logic [16:0] magnitude;
    logic [26:0] shifted;
    magnitude = value[17] ? 17'(-value) : value[16:0];
    shifted   = {magnitude, 10'd0} >> shift;
    return value[17] ? -$signed({1'b0, shifted}) : $signed({1'b0, shifted});
  endfunction

  function automatic logic signed [23:0] accumulate(input logic signed [23:0] value, input logic signed [27:0] delta);
    logic signed [28:0] total;
    total = 29'(value) + 29'(delta);
    if (total > 29'sd8388607) begin
      return 24'sh7FFFFF;
    end else if (total < -29'sd8388608) begin
      return 24'sh800000;
    end else begin
      return total[23:0];
    end
  endfunction

  // Step through 256 spectrum reads, one every two cycles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      done   <= 1'b0;
    end else begin
      done <= active & (cycle == LAST_CYCLE);
      if (start) begin
        active <= 1'b1;
      end else if (active && cycle == LAST_CYCLE) begin
        active <= 1'b0;
      end
    end
  end

  // Clock the cycle count and the address delays only while the update runs
  ec_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (start | active | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!reset_n) begin
      cycle <= 10'd0;
    end else if (start) begin
      cycle <= 10'd0;
    end else begin
      cycle <= cycle + 10'd1;
    end
  end

  // Start with the pair that holds the slot about to be overwritten
  assign step             = cycle[8:1];
  assign pair             = block_position[2:1] + step[7:6];
  assign bin              = step[5:0];
  assign issue            = active & ~cycle[0] & ~cycle[9];
  assign spectrum_read    = issue;
  assign spectrum_address = {pair, bin};

  // Map the pair to filter blocks, block m-1-s for slot s
  assign previous_block = block_position - 3'd1;
  assign block_first    = previous_block - {pair, 1'b0};
  assign block_second   = block_first - 3'd1;
  assign block_even     = previous_block[0] ? block_second : block_first;
  assign even_high      = previous_block[0];

  // Delay addresses to the read and write cycles
  // The last issue leaves the delay line in the last active cycle, so the line
  // holds zeros while the gate is closed.
  always_ff @(posedge sequence_clk) begin
    if (!reset_n) begin
      issue_delay <= 5'd0;
    end else begin
      issue_delay <= {issue_delay[3:0], issue};
    end
  end

  always_ff @(posedge sequence_clk) begin
    even_address_delay[0] <= {block_even[2:1], bin};
    for (int d = 1; d < 5; d++) begin
      even_address_delay[d] <= even_address_delay[d - 1];
    end
  end

  // Form the sign-steered gradient of both lanes
  assign operand_bin = even_address_delay[1][5:0];
  assign bin_sign    = signs[operand_bin * 4 +: 4];
  assign even_re     = even_high ? spectrum_data[47:32] : spectrum_data[15:0];
  assign even_im     = even_high ? spectrum_data[63:48] : spectrum_data[31:16];
  assign odd_re      = even_high ? spectrum_data[15:0] : spectrum_data[47:32];
  assign odd_im      = even_high ? spectrum_data[31:16] : spectrum_data[63:48];

  // Bin 0 keeps DC and Nyquist apart
  always_comb begin
    if (operand_bin == 6'd0) begin
      gradient[0] = 18'(steer(bin_sign[1:0], even_re));
      gradient[1] = 18'(steer(bin_sign[3:2], even_im));
      gradient[2] = 18'(steer(bin_sign[1:0], odd_re));
      gradient[3] = 18'(steer(bin_sign[3:2], odd_im));
    end else begin
      gradient[0] = 18'(steer(bin_sign[1:0], even_re)) + 18'(steer(bin_sign[3:2], even_im));
      gradient[1] = 18'(steer(bin_sign[3:2], even_re)) - 18'(steer(bin_sign[1:0], even_im));
      gradient[2] = 18'(steer(bin_sign[1:0], odd_re)) + 18'(steer(bin_sign[3:2], odd_im));
      gradient[3] = 18'(steer(bin_sign[3:2], odd_re)) - 18'(steer(bin_sign[1:0], odd_im));
    end
  end

  // Scale the gradient into a step
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      step_value[l] = scale(gradient_q[l], step_shift);
    end
  end

  // Add the step with saturation
  assign weight[0] = accumulate($signed(even_read_data[23:0]), step_q[0]);
  assign weight[1] = accumulate($signed(even_read_data[47:24]), step_q[1]);
  assign weight[2] = accumulate($signed(odd_read_data[23:0]), step_q[2]);
  assign weight[3] = accumulate($signed(odd_read_data[47:24]), step_q[3]);

  // Load each stage only in the cycle that carries an issued bin
  ec_clock_gate u_gradient_gate (
    .clk         (clk),
    .enable      (issue_delay[1]),
    .test_enable (scan_en),
    .gated_clk   (gradient_clk)
  );

  ec_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (issue_delay[2]),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  ec_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (issue_delay[3]),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge gradient_clk) begin
    gradient_q <= gradient;
  end

  always_ff @(posedge step_clk) begin
    step_q <= step_value;
  end

  always_ff @(posedge weight_clk) begin
    weight_q <= weight;
  end

  // Read both coefficient SRAMs two cycles after the spectrum and write back
  // five cycles after it, so reads stay on even and writes on odd cycles
  assign even_enable  = issue_delay[1] | issue_delay[4];
  assign even_write   = issue_delay[4];
  assign even_address = issue_delay[4] ? even_address_delay[4] : even_address_delay[1];
  assign even_data    = {weight_q[1], weight_q[0]};
  assign odd_enable   = even_enable;
  assign odd_write    = even_write;
  assign odd_data     = {weight_q[3], weight_q[2]};

  // Derive the odd address from the even one. The odd block's group is one
  // lower when the previous block is even. This reads block_position at the
  // access, not at the issue, which is safe because it holds for the whole frame.
  assign odd_address  = {even_address[7:6] - {1'b0, ~previous_block[0]}, even_address[5:0]};

endmodule
