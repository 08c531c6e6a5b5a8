// Error block, cancelled samples and error signs

module ec_error (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [1:0]   rx_block_slot,
  output logic         done,

  output logic         read_enable,
  output logic [7:0]   read_address,
  input  logic [31:0]  read_data,
  output logic         write_enable,
  output logic [7:0]   write_address,
  output logic [31:0]  write_data,

  output logic         cancel_valid,
  output logic [13:0]  cancel_sample,
  output logic [3:0]   error_shift,
  output logic         overrange_set,

  input  logic         sign_capture,
  input  logic         result_valid,
  input  logic [5:0]   result_bin,
  input  logic [15:0]  result_re,
  input  logic [15:0]  result_im,
  output logic [255:0] signs
);

  localparam int LAST_CYCLE = 67;

  // Odd error words whose address still holds an unread estimate word. Word
  // 224+i of pair i = 2q+1 holds y of pair 2*bitrev4(q)+1, so these six are
  // held in registers and written after that pair has been read.
  localparam int DEFERRED = 6;
  localparam logic [4:0] DEFER_PAIR [DEFERRED] = '{5'd3, 5'd5, 5'd7, 5'd11, 5'd15, 5'd23};
  localparam logic [4:0] DEFER_DUE  [DEFERRED] = '{5'd17, 5'd9, 5'd25, 5'd21, 5'd29, 5'd27};

  logic               active;
  logic [6:0]         cycle;
  logic [4:0]         read_pair;
  logic [4:0]         read_pair_reversed;
  logic [31:0]        estimate_word;
  logic               estimate_clk;
  logic               pair_issued;
  logic               pair_ready;
  logic [4:0]         compute_pair;
  logic [2:0]         receive_group;
  logic [1:0]         receive_word;
  logic [7:0]         receive_base;
  logic [15:0]        receive_held;
  logic [23:0]        receive_pair;
  logic signed [16:0] difference [2];
  logic [13:0]        cancel_value [2];
  logic [15:0]        error_value [2];
  logic               result_load;
  logic               result_clk;
  logic [13:0]        cancel_odd;
  logic [31:0]        error_word;
  logic [4:0]         error_pair;
  logic               error_ready;
  logic               error_deferred;
  logic [14:0]        magnitude;
  logic               magnitude_clk;
  logic [DEFERRED-1:0] defer_load;
  logic [DEFERRED-1:0] defer_flush;
  logic [31:0]        defer_word [DEFERRED];
  logic               flush_any;
  logic [7:0]         flush_address;
  logic [31:0]        flush_word;

  function automatic logic [13:0] cancel_round(input logic signed [16:0] value);
    logic signed [17:0] biased;
    logic signed [14:0] shifted;
    biased  = 18'(value) + 18'sd4;
    shifted = 15'(biased >>> 3);
    if (shifted > 15'sd8191) begin
      return 14'h1FFF;
    end else if (shifted < -15'sd8192) begin
      return 14'h2000;
    end else begin
      return shifted[13:0];
    end
  endfunction

  function automatic logic [15:0] error_saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7FFF;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [3:0] normalize(input logic [14:0] value);
    logic [3:0] length;
    length = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (value[b]) begin
        length = 4'(b + 1);
      end
    end
    return (length >= 4'd14) ? 4'd0 : 4'd14 - length;
  endfunction

  // Count the 64-cycle read sequence and its tail
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      cycle  <= 7'd0;
      done   <= 1'b0;
    end else begin
      done <= active & (cycle == LAST_CYCLE);
      if (start) begin
        active <= 1'b1;
        cycle  <= 7'd0;
      end else if (active) begin
        cycle <= cycle + 7'd1;
        if (cycle == LAST_CYCLE) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Read the estimate word, then the receive word of each pair. Four receive
  // pairs take three words, and the fourth pair reads the third word again.
  assign read_pair          = cycle[5:1];
  assign read_pair_reversed = {read_pair[0], read_pair[1], read_pair[2], read_pair[3], read_pair[4]};
  assign receive_group      = read_pair[4:2];
  assign receive_word       = (read_pair[1:0] == 2'd3) ? 2'd2 : read_pair[1:0];
  assign receive_base       = 8'd96 + 8'(rx_block_slot) * 8'd24;
  assign read_enable        = active & ~cycle[6];
  assign read_address       = cycle[0] ? receive_base + 8'(receive_group) * 8'd3 + 8'(receive_word)
                                       : {2'b11, read_pair_reversed, 1'b1};

  // Keep the estimate word while the receive word is read
  // The estimate word reaches the capture register in the cycle in which the
  // pair's receive read is marked issued, whatever the arbiter's delay.
  ec_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (pair_issued),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    estimate_word <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_issued <= 1'b0;
      pair_ready  <= 1'b0;
    end else begin
      pair_issued <= read_enable & cycle[0];
      pair_ready  <= pair_issued;
    end
  end

  // Form d - y for both samples of the pair. The cycle count has moved on by
  // one pair since the pair's receive word was read. A pair that straddles two
  // words takes its low bits from the word read for the pair before.
  assign compute_pair = read_pair - 5'd1;

  always_comb begin
    case (compute_pair[1:0])
      2'd0:    receive_pair = read_data[23:0];
      2'd1:    receive_pair = {read_data[15:0], receive_held[15:8]};
      2'd2:    receive_pair = {read_data[7:0], receive_held};
      default: receive_pair = read_data[31:8];
    endcase
  end

  assign difference[0] = $signed({{2{receive_pair[11]}}, receive_pair[11:0], 3'b000}) - 17'($signed(estimate_word[15:0]));
  assign difference[1] = $signed({{2{receive_pair[23]}}, receive_pair[23:12], 3'b000}) - 17'($signed(estimate_word[31:16]));

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      cancel_value[h] = cancel_round(difference[h]);
      error_value[h]  = error_saturate(difference[h]);
    end
  end

  // Register the pair results
  assign result_load = pair_ready;

  ec_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    receive_held <= read_data[31:16];
    cancel_odd <= cancel_value[1];
    error_word <= {error_value[1], error_value[0]};
    error_pair <= compute_pair;
  end

  // Send the cancelled samples in sample order, one per cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cancel_valid <= 1'b0;
      error_ready  <= 1'b0;
    end else begin
      cancel_valid <= result_load | error_ready;
      error_ready  <= result_load;
    end
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      cancel_sample <= cancel_value[0];
    end else begin
      cancel_sample <= cancel_odd;
    end
  end

  // Collect the error magnitude for the normalization shift
  ec_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (start | error_ready | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    if (!reset_n || start) begin
      magnitude <= 15'd0;
    end else begin
      magnitude <= magnitude
                 | (error_word[14:0] ^ {15{error_word[15]}})
                 | (error_word[30:16] ^ {15{error_word[31]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_shift <= 4'd0;
    end else if (active && cycle == LAST_CYCLE) begin
      error_shift <= normalize(magnitude);
    end
  end

  // Flag a block with an error word beyond 14 magnitude bits
  assign overrange_set = active & (cycle == LAST_CYCLE) & magnitude[14];

  // Hold the deferred odd error words
  always_comb begin
    error_deferred = 1'b0;
    for (int d = 0; d < DEFERRED; d++) begin
      defer_load[d]  = error_ready & (error_pair == DEFER_PAIR[d]);
      defer_flush[d] = active & (cycle == {DEFER_DUE[d], 1'b0} + 7'd5);
      error_deferred = error_deferred | defer_load[d];
    end
  end

  for (genvar d = 0; d < DEFERRED; d++) begin : g_deferred
    logic        defer_clk;
    logic [31:0] value;

    ec_clock_gate u_defer_gate (
      .clk         (clk),
      .enable      (defer_load[d]),
      .test_enable (scan_en),
      .gated_clk   (defer_clk)
    );

    always_ff @(posedge defer_clk) begin
      value <= error_word;
    end

    assign defer_word[d] = value;
  end

  always_comb begin
    flush_any     = 1'b0;
    flush_address = 8'd0;
    flush_word    = 32'd0;
    for (int d = 0; d < DEFERRED; d++) begin
      if (defer_flush[d]) begin
        flush_any     = 1'b1;
        flush_address = {3'b111, DEFER_PAIR[d]};
        flush_word    = defer_word[d];
      end
    end
  end

  // Write the error block words into 224..255
  assign write_enable  = (error_ready & ~error_deferred) | flush_any;
  assign write_address = flush_any ? flush_address : {3'b111, error_pair};
  assign write_data    = flush_any ? flush_word : error_word;

  // Capture the ternary error signs, four bins per clock gate
  for (genvar g = 0; g < 16; g++) begin : g_signs
    logic        group_clk;
    logic        group_load;
    logic [15:0] group_signs;

    assign group_load = sign_capture & result_valid & (result_bin[5:2] == g);

    ec_clock_gate u_sign_gate (
      .clk         (clk),
      .enable      (group_load | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int b = 0; b < 4; b++) begin
        if (!reset_n) begin
          group_signs[b * 4 +: 4] <= 4'd0;
        end else if (result_bin[1:0] == 2'(b)) begin
          group_signs[b * 4 +: 4] <= {result_im[15], result_im != 16'd0, result_re[15], result_re != 16'd0};
        end
      end
    end

    assign signs[g * 16 +: 16] = group_signs;
  end

endmodule
