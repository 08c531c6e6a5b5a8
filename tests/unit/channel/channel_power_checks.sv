// Channel power checks

// Use of a value, as read from the RTL:
// * An SRAM read in cycle n is used when a unit loads the capture register's
//   data in cycle n+2: the update (gradient at issue_delay[1] from the
//   spectrum, weight at issue_delay[3] from the coefficients), the MAC
//   (operand_valid), the link port (read_delay[1], the block's own SRAM), the
//   transform (read roles at token_valid[2] to [5]) and the error unit
//   (pair_issued, pair_ready). A write is always an access.
// * A multiplier's inputs of cycle t are used when its product is taken in
//   cycle t+2: a MAC lane at product_valid, the transform at the cycles that
//   round a product. Every input value must be used before the next change,
//   with two exceptions: the change in the cycle after the MAC's last
//   operand, when the isolation closes, and the transform's operand for bin 0
//   of a split or merge pass, which the register keeps for the partner bin.
// * A gated register is used in the cycles listed with its shadow below. The
//   shadow is an ungated copy loaded from the same inputs on every edge.
//   Each gate must also stay closed in cycles in which its load is not used.

module channel_power_checks #(
  parameter int COMPLEX_MULTIPLIERS = 2
) (
  input logic clk
);

  localparam int REPORTS = 3;

  int failures [string];
  int total_cycles = 0;

  // Report the first few violations of each check and count the rest
  function automatic void fail(input string check, input string detail);
    if (!failures.exists(check)) begin
      failures[check] = 0;
    end
    failures[check]++;
    if (failures[check] <= REPORTS) begin
      $error("power check %s: %s (cycle %0d)", check, detail, total_cycles);
    end
  endfunction

  logic reset_n;
  logic [3:0] reset_history = '0;
  logic quiet;

  assign reset_n = tb_channel.u_dut.reset_n;

  // Skip cycles within reach of a reset, whose loads the reset discards
  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], !reset_n};
    total_cycles++;
  end

  assign quiet = reset_n && reset_history == '0;

  // SRAM accesses
  logic coef_even_use;
  logic coef_odd_use;
  logic spectrum_use;
  logic work_a_use;
  logic transform_read_use;

  always_comb begin
    transform_read_use = 1'b0;
    if (tb_channel.u_dut.u_transform.busy) begin
      transform_read_use = tb_channel.u_dut.u_transform.token_valid[2]
                        || tb_channel.u_dut.u_transform.token_valid[3]
                        || tb_channel.u_dut.u_transform.token_valid[4]
                        || tb_channel.u_dut.u_transform.token_valid[5];
    end
  end

  assign coef_even_use = tb_channel.u_dut.u_update.issue_delay[3]
                      || tb_channel.u_dut.u_mac.flags[1][4]
                      || (tb_channel.u_dut.u_link_port.read_delay[1] && !tb_channel.u_dut.u_link_port.job_block[0]);
  assign coef_odd_use = tb_channel.u_dut.u_update.issue_delay[3]
                     || tb_channel.u_dut.u_mac.flags[1][4]
                     || (tb_channel.u_dut.u_link_port.read_delay[1] && tb_channel.u_dut.u_link_port.job_block[0]);
  assign spectrum_use = tb_channel.u_dut.u_update.issue_delay[1] || tb_channel.u_dut.u_mac.flags[1][4];
  assign work_a_use = transform_read_use
                   || tb_channel.u_dut.u_error.pair_issued
                   || tb_channel.u_dut.u_error.pair_ready;

  logic [1:0] coef_even_read;
  logic [1:0] coef_odd_read;
  logic [1:0] spectrum_read;
  logic [1:0] work_a_read;

  always @(posedge clk) begin
    coef_even_read <= {coef_even_read[0], tb_channel.u_dut.u_coef_even.enable && !tb_channel.u_dut.u_coef_even.write};
    coef_odd_read <= {coef_odd_read[0], tb_channel.u_dut.u_coef_odd.enable && !tb_channel.u_dut.u_coef_odd.write};
    spectrum_read <= {spectrum_read[0], tb_channel.u_dut.u_spectrum.enable && !tb_channel.u_dut.u_spectrum.write};
    work_a_read <= {work_a_read[0], tb_channel.u_dut.u_work.a_enable && !tb_channel.u_dut.u_work.a_write};
    if (quiet) begin
      if (coef_even_read[1] && !coef_even_use) fail("sram u_coef_even", "read whose data no unit takes");
      if (coef_odd_read[1] && !coef_odd_use) fail("sram u_coef_odd", "read whose data no unit takes");
      if (spectrum_read[1] && !spectrum_use) fail("sram u_spectrum", "read whose data no unit takes");
      if (work_a_read[1] && !work_a_use) fail("sram u_work port A", "read whose data no unit takes");
      if (tb_channel.u_dut.u_work.b_enable && !tb_channel.u_dut.u_work.b_write) fail("sram u_work port B", "read on the write port");
    end
  end

  // Multiplier inputs
  logic [80:0] multiplier_in [2];
  logic [80:0] multiplier_previous [2];
  logic        product_use [2];
  logic        mac_operand_previous = 1'b0;
  logic        transform_product_use;
  logic        pair_bin_zero;

  always_comb begin
    multiplier_in[0] = {tb_channel.u_dut.u_multiplier0.separate,
                        tb_channel.u_dut.u_multiplier0.a_re, tb_channel.u_dut.u_multiplier0.a_im,
                        tb_channel.u_dut.u_multiplier0.b_re, tb_channel.u_dut.u_multiplier0.b_im};
  end

  if (COMPLEX_MULTIPLIERS == 2) begin : g_second
    always_comb begin
      multiplier_in[1] = {tb_channel.u_dut.g_multiplier1.u_multiplier1.separate,
                          tb_channel.u_dut.g_multiplier1.u_multiplier1.a_re,
                          tb_channel.u_dut.g_multiplier1.u_multiplier1.a_im,
                          tb_channel.u_dut.g_multiplier1.u_multiplier1.b_re,
                          tb_channel.u_dut.g_multiplier1.u_multiplier1.b_im};
    end
  end else begin : g_single
    assign multiplier_in[1] = '0;
  end

  always_comb begin
    transform_product_use = 1'b0;
    if (tb_channel.u_dut.u_transform.busy) begin
      if (tb_channel.u_dut.u_transform.pair_pass) begin
        transform_product_use = (tb_channel.u_dut.u_transform.token_valid[6]
                                 && tb_channel.u_dut.u_transform.token_index[6] != 5'd0)
                             || tb_channel.u_dut.u_transform.second_product;
      end else begin
        transform_product_use = tb_channel.u_dut.u_transform.token_valid[6]
                             || tb_channel.u_dut.u_transform.token_valid[8]
                             || tb_channel.u_dut.u_transform.token_valid[11]
                             || tb_channel.u_dut.u_transform.token_valid[13];
      end
    end
  end

  assign product_use[0] = (tb_channel.u_dut.mac_busy && tb_channel.u_dut.u_mac.product_valid) || transform_product_use;
  assign product_use[1] = tb_channel.u_dut.mac_busy && tb_channel.u_dut.u_mac.product_valid;
  assign pair_bin_zero = tb_channel.u_dut.u_transform.pair_pass && tb_channel.u_dut.u_transform.token_valid[4]
                      && tb_channel.u_dut.u_transform.token_index[4] == 5'd0;

  // Track each input value from its first cycle to the use of its product
  int epoch [2] = '{0, 0};
  int epoch_start [2] = '{0, 0};
  bit epoch_used [2] = '{1'b1, 1'b1};
  bit epoch_exempt [2] = '{1'b1, 1'b1};
  int epoch_delayed [2][2];
  int ended_epoch [2] = '{-1, -1};
  int ended_at [2];
  bit ended_used [2];
  bit ended_exempt [2];
  string epoch_state [2];
  string ended_state [2];
  bit started = 1'b0;
  int sample = 0;

  always @(posedge clk) begin
    for (int m = 0; m < COMPLEX_MULTIPLIERS; m++) begin
      // Credit the product taken now to the value of two cycles ago
      if (product_use[m]) begin
        if (epoch_delayed[m][1] == epoch[m]) begin
          epoch_used[m] = 1'b1;
        end else if (epoch_delayed[m][1] == ended_epoch[m]) begin
          ended_used[m] = 1'b1;
        end
      end

      // Excuse values whose products a reset discards
      if (!quiet) begin
        epoch_exempt[m] = 1'b1;
        ended_exempt[m] = 1'b1;
      end

      // Judge a value two cycles after it was replaced
      if (ended_epoch[m] >= 0 && sample >= ended_at[m] + 2) begin
        if (!ended_used[m] && !ended_exempt[m]) begin
          fail($sformatf("multiplier %0d inputs", m),
               $sformatf("value from cycle %0d replaced without a used product (%s)", ended_at[m], ended_state[m]));
        end
        ended_epoch[m] = -1;
      end

      if (started && multiplier_in[m] !== multiplier_previous[m]) begin
        if (ended_epoch[m] >= 0 && !ended_used[m] && !ended_exempt[m]) begin
          fail($sformatf("multiplier %0d inputs", m),
               $sformatf("value from cycle %0d replaced without a used product (%s)", ended_at[m], ended_state[m]));
        end
        ended_epoch[m] = epoch[m];
        ended_at[m] = sample;
        ended_used[m] = epoch_used[m];
        ended_exempt[m] = epoch_exempt[m];
        ended_state[m] = epoch_state[m];
        epoch_state[m] = $sformatf("change %021x, MAC busy %0b, transform busy %0b, pair pass %0b, tokens %014b",
                                   multiplier_in[m] ^ multiplier_previous[m],
                                   tb_channel.u_dut.mac_busy, tb_channel.u_dut.transform_busy,
                                   tb_channel.u_dut.u_transform.pair_pass, tb_channel.u_dut.u_transform.token_valid);
        epoch[m]++;
        epoch_start[m] = sample;
        epoch_used[m] = 1'b0;
        epoch_exempt[m] = !quiet || (mac_operand_previous && !tb_channel.u_dut.u_mac.flags[1][4])
                       || (m == 0 && pair_bin_zero);
      end
      epoch_delayed[m][1] = epoch_delayed[m][0];
      epoch_delayed[m][0] = epoch[m];
      multiplier_previous[m] = multiplier_in[m];
    end
    mac_operand_previous = tb_channel.u_dut.u_mac.flags[1][4];
    started = 1'b1;
    sample++;
  end

  // Ungated copies of the gated registers
  logic [9:0]         cycle_copy;
  logic [4:0]         issue_delay_copy;
  logic [7:0]         address_copy [5];
  logic signed [17:0] gradient_copy [4];
  logic signed [27:0] step_copy [4];
  logic signed [23:0] weight_copy [4];
  logic [13:0]        token_valid_copy;
  logic [4:0]         token_index_copy [14];
  logic [31:0]        estimate_copy;

  always @(posedge clk) begin
    if (!reset_n) begin
      cycle_copy <= 10'd0;
      issue_delay_copy <= 5'd0;
      token_valid_copy <= '0;
    end else begin
      if (tb_channel.u_dut.u_update.start) cycle_copy <= 10'd0;
      else if (tb_channel.u_dut.u_update.active) cycle_copy <= cycle_copy + 10'd1;
      issue_delay_copy <= {issue_delay_copy[3:0], tb_channel.u_dut.u_update.issue};
      token_valid_copy <= {token_valid_copy[12:0],
                           tb_channel.u_dut.u_transform.issue && tb_channel.u_dut.u_transform.role == 2'd0};
    end
    address_copy[0] <= {tb_channel.u_dut.u_update.block_even[2:1], tb_channel.u_dut.u_update.bin};
    for (int d = 1; d < 5; d++) address_copy[d] <= address_copy[d - 1];
    gradient_copy <= tb_channel.u_dut.u_update.gradient;
    step_copy <= tb_channel.u_dut.u_update.step_value;
    weight_copy <= tb_channel.u_dut.u_update.weight;
    token_index_copy[0] <= tb_channel.u_dut.u_transform.unit;
    for (int k = 1; k < 14; k++) token_index_copy[k] <= token_index_copy[k - 1];
    estimate_copy <= tb_channel.u_dut.u_error.read_data;
  end

  // Compare in the cycles of use
  always @(posedge clk) begin
    if (quiet) begin
      if (tb_channel.u_dut.u_update.cycle !== cycle_copy)
        fail("gate u_update.u_sequence_gate", "cycle differs from its ungated copy");
      if (tb_channel.u_dut.u_update.issue_delay !== issue_delay_copy)
        fail("gate u_update.u_sequence_gate", "issue_delay differs from its ungated copy");
      if (tb_channel.u_dut.u_update.issue_delay[1]
          && tb_channel.u_dut.u_update.even_address_delay[1] !== address_copy[1])
        fail("gate u_update.u_sequence_gate", "even_address_delay[1] differs at a read");
      if (tb_channel.u_dut.u_update.issue_delay[4]
          && tb_channel.u_dut.u_update.even_address_delay[4] !== address_copy[4])
        fail("gate u_update.u_sequence_gate", "even_address_delay[4] differs at a write");
      if (tb_channel.u_dut.u_update.issue_delay[2] && tb_channel.u_dut.u_update.gradient_q !== gradient_copy)
        fail("gate u_update.u_gradient_gate", "gradient_q differs where the step takes it");
      if (tb_channel.u_dut.u_update.issue_delay[3] && tb_channel.u_dut.u_update.step_q !== step_copy)
        fail("gate u_update.u_step_gate", "step_q differs where the weight takes it");
      if (tb_channel.u_dut.u_update.issue_delay[4] && tb_channel.u_dut.u_update.weight_q !== weight_copy)
        fail("gate u_update.u_weight_gate", "weight_q differs at the write");
      if (tb_channel.u_dut.u_transform.token_valid !== token_valid_copy)
        fail("gate u_transform.u_token_gate", "token_valid differs from its ungated copy");
      for (int k = 0; k < 14; k++) begin
        if (tb_channel.u_dut.u_transform.token_valid[k]
            && tb_channel.u_dut.u_transform.token_index[k] !== token_index_copy[k])
          fail("gate u_transform.u_token_gate", $sformatf("token_index[%0d] differs under its token", k));
      end
      if (tb_channel.u_dut.u_error.pair_ready && tb_channel.u_dut.u_error.estimate_word !== estimate_copy)
        fail("gate u_error.u_estimate_gate", "estimate_word differs where the pair takes it");
    end
  end

  // Keep each gate closed where its load is not used
  logic [1:0] gradient_open;
  logic [1:0] step_open;
  logic [1:0] weight_open;
  logic       estimate_open;

  always @(posedge clk) begin
    gradient_open <= {gradient_open[0], tb_channel.u_dut.u_update.u_gradient_gate.enable};
    step_open <= {step_open[0], tb_channel.u_dut.u_update.u_step_gate.enable};
    weight_open <= {weight_open[0], tb_channel.u_dut.u_update.u_weight_gate.enable};
    estimate_open <= tb_channel.u_dut.u_error.u_estimate_gate.enable;
    if (quiet) begin
      if (gradient_open[0] && !tb_channel.u_dut.u_update.issue_delay[2])
        fail("gate u_update.u_gradient_gate open", "gradient_q loaded and not taken");
      if (step_open[0] && !tb_channel.u_dut.u_update.issue_delay[3])
        fail("gate u_update.u_step_gate open", "step_q loaded and not taken");
      if (weight_open[0] && !tb_channel.u_dut.u_update.issue_delay[4])
        fail("gate u_update.u_weight_gate open", "weight_q loaded and not written");
      if (estimate_open && !tb_channel.u_dut.u_error.pair_ready)
        fail("gate u_error.u_estimate_gate open", "estimate_word loaded and not taken");
      if (tb_channel.u_dut.u_update.u_sequence_gate.enable
          && !(tb_channel.u_dut.u_update.active || tb_channel.u_dut.u_update.start))
        fail("gate u_update.u_sequence_gate open", "clocked outside the update");
      if (tb_channel.u_dut.u_transform.u_token_gate.enable && !tb_channel.u_dut.transform_busy)
        fail("gate u_transform.u_token_gate open", "clocked outside a transform");
    end
  end

  // Summarize at the end of the run
  final begin
    if (failures.size() == 0) begin
      $display("power checks: PASS over %0d cycles", total_cycles);
    end else begin
      foreach (failures[check]) begin
        $display("power checks: FAIL %s, %0d violations", check, failures[check]);
      end
    end
  end

endmodule
