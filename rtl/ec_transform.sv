// Channel real transform engine

module ec_transform (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic               start,
  input  logic [1:0]         mode,
  input  logic [1:0]         tx_slot_old,
  input  logic [1:0]         tx_slot_new,
  input  logic [3:0]         error_shift,
  output logic               busy,
  output logic               done,
  output logic [5:0]         tx_words_read,

  output logic               work_read_enable,
  output logic [7:0]         work_read_address,
  input  logic [31:0]        work_read_data,
  output logic               work_write_enable,
  output logic [7:0]         work_write_address,
  output logic [31:0]        work_write_data,
  output logic               sample_slot,

  output logic               mul_enable,
  output logic               mul_separate,
  output logic signed [23:0] mul_a_re,
  output logic signed [23:0] mul_a_im,
  output logic signed [15:0] mul_b_re,
  output logic signed [15:0] mul_b_im,
  input  logic signed [40:0] mul_p_re,
  input  logic signed [40:0] mul_p_im,

  output logic               result_valid,
  output logic [5:0]         result_bin,
  output logic signed [15:0] result_re,
  output logic signed [15:0] result_im
);

  localparam logic [1:0] MODE_TRANSMIT = 2'd0;
  localparam logic [1:0] MODE_INVERSE  = 2'd1;
  localparam logic [1:0] MODE_ERROR    = 2'd2;

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_ISSUE = 2'd1;
  localparam logic [1:0] STATE_DRAIN = 2'd2;

  // A group or pair op is in flight for this many cycles after its first read
  localparam int DEPTH = 14;

  // Arithmetic helpers
  function automatic logic signed [15:0] saturate16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -24'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] scale_sum(input logic signed [16:0] total,
                                                   input logic            halve);
    logic signed [23:0] wide;
    wide = total;
    if (halve) begin
      wide = (wide + 24'sd1) >>> 1;
    end
    return saturate16(wide);
  endfunction

  function automatic logic signed [15:0] round_product(input logic signed [40:0] product,
                                                       input logic signed [18:0] addend,
                                                       input logic [1:0]         shift);
    logic signed [37:0] sum;
    logic signed [37:0] wide_product;
    logic signed [37:0] wide_addend;
    logic signed [23:0] shifted;
    wide_product = product[37:0];
    wide_addend = addend;
    sum = wide_product + (wide_addend <<< 14);
    case (shift)
      2'd0: shifted = 24'(sum >>> 15);
      2'd1: shifted = 24'(sum >>> 16);
      default: shifted = 24'(sum >>> 17);
    endcase
    return saturate16(shifted);
  endfunction

  function automatic logic signed [18:0] split_addend(input logic signed [16:0] total,
                                                      input logic            split);
    logic signed [18:0] wide;
    wide = total;
    return split ? (wide <<< 1) + 19'sd4 : (wide <<< 1) + 19'sd1;
  endfunction

  // Address helpers
  function automatic logic [5:0] bit_reverse6(input logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  function automatic logic [5:0] partner_bin(input logic [4:0] bin);
    logic [5:0] wide;
    wide = {1'b0, bin};
    return (bin == 5'd0) ? 6'd32 : 6'd0 - wide;
  endfunction

  function automatic logic [5:0] group_base(input logic [3:0] group, input logic [1:0] pair);
    case (pair)
      2'd0: return {2'b00, group};
      2'd1: return {group[3:2], 2'b00, group[1:0]};
      default: return {group, 2'b00};
    endcase
  endfunction

  function automatic logic [5:0] role_offset(input logic [1:0] role, input logic [1:0] pair);
    logic [5:0] half;
    case (pair)
      2'd0: half = 6'd32;
      2'd1: half = 6'd8;
      default: half = 6'd2;
    endcase
    case (role)
      2'd0: return 6'd0;
      2'd1: return half;
      2'd2: return half >> 1;
      default: return half + (half >> 1);
    endcase
  endfunction

  function automatic logic [5:0] twiddle_first(input logic [3:0] group, input logic [1:0] pair);
    case (pair)
      2'd0: return {1'b0, group, 1'b0};
      2'd1: return {1'b0, group[1:0], 3'b000};
      default: return 6'd0;
    endcase
  endfunction

  function automatic logic [5:0] twiddle_second(input logic [3:0] group, input logic [1:0] pair);
    case (pair)
      2'd0: return {group, 2'b00};
      2'd1: return {group[1:0], 4'b0000};
      default: return 6'd0;
    endcase
  endfunction

  // Transmit ring word of pair q of a slot: low pairs of unit pair v in words
  // 3v and 3v + 2, both high pairs of v in word 3v + 1
  function automatic logic [7:0] ring_address(input logic [1:0] slot, input logic [4:0] pair);
    logic [4:0] word;
    word = 5'(pair[3:1]) * 5'd3 + (pair[4] ? 5'd1 : pair[0] ? 5'd2 : 5'd0);
    return 8'(slot) * 8'd24 + 8'(word);
  endfunction

  // Job settings
  logic       job_load;
  logic [1:0] job_mode;
  logic [1:0] job_slot_old;
  logic [1:0] job_slot_new;
  logic [3:0] job_shift;
  logic [1:0] state;

  assign job_load = start && (state == STATE_IDLE);

  ec_transform_bank #(.WIDTH(10)) u_job_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (job_load),
    .d       ({mode, tx_slot_old, tx_slot_new, error_shift}),
    .q       ({job_mode, job_slot_old, job_slot_new, job_shift})
  );

  // Pass decode
  logic [1:0] pass;
  logic [4:0] unit;
  logic [1:0] role;
  logic [3:0] period;
  logic       inverse_job;
  logic       pair_pass;
  logic       split_pass;
  logic       spaced;
  logic [1:0] stage_pair;
  logic       first_stage_pair;
  logic       ring_input;
  logic       error_input;
  logic       halve;
  logic       wide_unit;
  logic       last_role;
  logic       last_unit;
  logic       bubble;
  logic       issue;

  assign inverse_job = job_mode == MODE_INVERSE;
  assign pair_pass = inverse_job ? (pass == 2'd0) : (pass == 2'd3);
  assign split_pass = pair_pass && !inverse_job;
  assign spaced = split_pass && (job_mode == MODE_TRANSMIT);
  assign stage_pair = inverse_job ? pass - 2'd1 : pass;
  assign first_stage_pair = !pair_pass && (stage_pair == 2'd0);
  assign ring_input = first_stage_pair && (job_mode == MODE_TRANSMIT);
  assign error_input = first_stage_pair && (job_mode == MODE_ERROR);
  assign halve = !inverse_job;
  assign wide_unit = !pair_pass || spaced;
  assign last_role = wide_unit ? (role == 2'd3) : (role == 2'd1);
  assign last_unit = pair_pass ? (unit == 5'd31) : (unit == 5'd15);

  // Skip one issue slot in every 16 cycles while the pass writes, to leave port B to samples
  assign bubble = !split_pass && (pair_pass ? (period >= 4'd14) : (period >= 4'd12));
  assign issue = (state == STATE_ISSUE) && !bubble;

  // Read address of the issued role
  logic [5:0] issue_word;
  logic [5:0] issue_bin;
  logic       issue_read;
  logic [7:0] issue_address;

  always_comb begin
    issue_bin = role[0] ? partner_bin(unit) : {1'b0, unit};
    if (pair_pass) begin
      issue_word = split_pass ? bit_reverse6(issue_bin) : issue_bin;
      issue_read = issue && !role[1];
    end else begin
      issue_word = group_base(unit[3:0], stage_pair) + role_offset(role, stage_pair);
      issue_read = issue && !(error_input && !role[0]);
    end
    if (ring_input) begin
      issue_address = ring_address(issue_word[5] ? job_slot_new : job_slot_old, issue_word[4:0]);
    end else begin
      issue_address = {2'b11, issue_word};
    end
  end

  // Sequencer
  logic [DEPTH-1:0] token_valid;
  logic [4:0]       token_index [DEPTH];
  logic             pipeline_empty;

  assign pipeline_empty = token_valid == '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      pass <= 2'd0;
      unit <= 5'd0;
      role <= 2'd0;
      period <= 4'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_ISSUE;
            pass <= 2'd0;
            unit <= 5'd0;
            role <= 2'd0;
            period <= 4'd0;
            busy <= 1'b1;
          end
        end
        STATE_ISSUE: begin
          period <= period + 4'd1;
          if (!bubble) begin
            role <= last_role ? 2'd0 : role + 2'd1;
            if (last_role) begin
              unit <= unit + 5'd1;
              if (last_unit) begin
                state <= STATE_DRAIN;
              end
            end
          end
        end
        default: begin
          if (pipeline_empty) begin
            if (pass == 2'd3) begin
              state <= STATE_IDLE;
              busy <= 1'b0;
              done <= 1'b1;
            end else begin
              state <= STATE_ISSUE;
              pass <= pass + 2'd1;
              unit <= 5'd0;
              role <= 2'd0;
              period <= 4'd0;
            end
          end
        end
      endcase
    end
  end

  // Read port and group tokens
  // Every step below acts at a fixed offset from the first read of its group, and groups start
  // 4 cycles apart or more in steps of 4. A shared unit is used at offsets that differ modulo 4,
  // so groups never meet on it. The offsets assume the multiplier built with LATENCY 2.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      work_read_enable <= 1'b0;
    end else begin
      work_read_enable <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    work_read_address <= issue_address;
  end

  // Clock the tokens only while a transform runs
  // Busy falls only with the pipeline empty, so the tokens hold zeros while
  // the gate is closed.
  logic token_clk;

  ec_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (busy | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (!reset_n) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[DEPTH-2:0], issue && (role == 2'd0)};
    end
  end

  always_ff @(posedge token_clk) begin
    token_index[0] <= unit;
    for (int k = 1; k < DEPTH; k++) begin
      token_index[k] <= token_index[k-1];
    end
  end

  // Count old ring pairs read so far. Unit u reads old pairs u and u + 16, so
  // after its first read pairs 0 to u are free, and after the first read of
  // unit 15 all but pair 31. The count moves when the data arrive, two cycles
  // after the read.
  logic [5:0] words_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      words_read <= 6'd32;
    end else if (start && (state == STATE_IDLE)) begin
      words_read <= (mode == MODE_TRANSMIT) ? 6'd0 : 6'd32;
    end else if (ring_input && token_valid[2]) begin
      words_read <= (token_index[2] == 5'd15) ? 6'd31 : {1'b0, token_index[2]} + 6'd1;
    end else if (ring_input && token_valid[4] && (token_index[4] == 5'd15)) begin
      words_read <= 6'd32;
    end
  end

  // Claim the old slot in the start cycle so that no sample lands before the first read
  assign tx_words_read = (start && (state == STATE_IDLE) && (mode == MODE_TRANSMIT)) ? 6'd0 : words_read;

  // Condition read data
  logic signed [15:0] read_re;
  logic signed [15:0] read_im;
  logic signed [15:0] input_re;
  logic signed [15:0] input_im;
  logic               zero_input;

  assign zero_input = error_input && (token_valid[2] || token_valid[4]);

  // Unpack a transmit pair. The low pair's word carries the low byte of the
  // high pair that the unit reads two cycles later from the same slot.
  logic        high_role;
  logic        odd_unit;
  logic [7:0]  old_byte;
  logic [7:0]  new_byte;
  logic [7:0]  high_byte;
  logic [23:0] ring_pair;

  assign high_role = token_valid[4] || token_valid[5];
  assign odd_unit  = token_valid[4] ? token_index[4][0] : token_index[5][0];
  assign high_byte = token_valid[4] ? old_byte : new_byte;

  ec_transform_bank #(.WIDTH(8)) u_old_byte_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ring_input && token_valid[2]),
    .d       (work_read_data[31:24]),
    .q       (old_byte)
  );

  ec_transform_bank #(.WIDTH(8)) u_new_byte_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ring_input && token_valid[3]),
    .d       (work_read_data[31:24]),
    .q       (new_byte)
  );

  always_comb begin
    if (!high_role) begin
      ring_pair = work_read_data[23:0];
    end else if (odd_unit) begin
      ring_pair = {work_read_data[31:16], high_byte};
    end else begin
      ring_pair = {work_read_data[15:0], high_byte};
    end
  end

  // Select the unpacked pair from a register of ring_input, which holds for a
  // whole pass and changes three cycles or more before the pass's first data,
  // so that the wide select does not follow the pass decode
  logic ring_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_data <= 1'b0;
    end else begin
      ring_data <= ring_input;
    end
  end

  // Samples enter the transform at eight times their value
  assign read_re = ring_data ? {ring_pair[11], ring_pair[11:0], 3'b000} : work_read_data[15:0];
  assign read_im = ring_data ? {ring_pair[23], ring_pair[23:12], 3'b000} : work_read_data[31:16];

  always_comb begin
    input_re = read_re;
    input_im = read_im;
    if (error_input) begin
      input_re = read_re <<< job_shift;
      input_im = read_im <<< job_shift;
    end
    if (zero_input) begin
      input_re = 16'sd0;
      input_im = 16'sd0;
    end
  end

  // Hold the first word of a pair
  logic               hold_enable;
  logic signed [15:0] hold_re;
  logic signed [15:0] hold_im;

  assign hold_enable = token_valid[2] || (!pair_pass && token_valid[4]);

  ec_transform_bank #(.WIDTH(32)) u_hold_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (hold_enable),
    .d       ({input_im, input_re}),
    .q       ({hold_im, hold_re})
  );

  // Form sum and difference of the pair, with the second word conjugated for split and merge
  logic               special_pair;
  logic signed [16:0] first_re;
  logic signed [16:0] first_im;
  logic signed [16:0] second_re;
  logic signed [16:0] second_im;
  logic signed [16:0] plus_im;
  logic signed [16:0] minus_im;
  logic signed [16:0] pair_sum_re;
  logic signed [16:0] pair_sum_im;
  logic signed [16:0] pair_difference_re;
  logic signed [16:0] pair_difference_im;

  assign special_pair = pair_pass && (token_index[3] == 5'd0);

  always_comb begin
    first_re = special_pair ? input_re : hold_re;
    first_im = special_pair ? input_im : hold_im;
    second_re = input_re;
    second_im = input_im;
    plus_im = first_im + second_im;
    minus_im = first_im - second_im;
    pair_sum_re = first_re + second_re;
    pair_difference_re = first_re - second_re;
    pair_sum_im = pair_pass ? minus_im : plus_im;
    pair_difference_im = pair_pass ? plus_im : minus_im;
  end

  // First butterfly sum, or the raw pair total
  logic               upper_a_enable;
  logic signed [16:0] upper_a_re;
  logic signed [16:0] upper_a_im;
  logic signed [16:0] upper_a_next_re;
  logic signed [16:0] upper_a_next_im;

  assign upper_a_enable = token_valid[3];
  assign upper_a_next_re = pair_pass ? pair_sum_re : 17'(scale_sum(pair_sum_re, halve));
  assign upper_a_next_im = pair_pass ? pair_sum_im : 17'(scale_sum(pair_sum_im, halve));

  ec_transform_bank #(.WIDTH(34)) u_upper_a_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (upper_a_enable),
    .d       ({upper_a_next_im, upper_a_next_re}),
    .q       ({upper_a_im, upper_a_re})
  );

  // Second butterfly sum
  logic               upper_b_enable;
  logic signed [15:0] upper_b_re;
  logic signed [15:0] upper_b_im;

  assign upper_b_enable = !pair_pass && token_valid[5];

  ec_transform_bank #(.WIDTH(32)) u_upper_b_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (upper_b_enable),
    .d       ({scale_sum(pair_sum_im, halve), scale_sum(pair_sum_re, halve)}),
    .q       ({upper_b_im, upper_b_re})
  );

  // Round products
  logic               second_product;
  logic signed [18:0] round_addend_re;
  logic signed [18:0] round_addend_im;
  logic [1:0]         round_shift;
  logic signed [15:0] rounded_re;
  logic signed [15:0] rounded_im;
  logic signed [18:0] addend_re;
  logic signed [18:0] addend_im;
  logic signed [18:0] addend_conjugate_im;

  assign second_product = spaced ? token_valid[8] : token_valid[7];

  always_comb begin
    if (pair_pass) begin
      round_addend_re = addend_re;
      round_addend_im = second_product ? addend_conjugate_im : addend_im;
      round_shift = split_pass ? 2'd2 : 2'd0;
    end else begin
      round_addend_re = halve ? 19'sd2 : 19'sd1;
      round_addend_im = round_addend_re;
      round_shift = halve ? 2'd1 : 2'd0;
    end
    rounded_re = round_product(mul_p_re, round_addend_re, round_shift);
    rounded_im = round_product(mul_p_im, round_addend_im, round_shift);
  end

  // First butterfly products
  logic               lower_a_enable;
  logic signed [15:0] lower_a_re;
  logic signed [15:0] lower_a_im;
  logic               lower_b_enable;
  logic signed [15:0] lower_b_re;
  logic signed [15:0] lower_b_im;

  assign lower_a_enable = !pair_pass && token_valid[6];
  assign lower_b_enable = !pair_pass && token_valid[8];

  ec_transform_bank #(.WIDTH(32)) u_lower_a_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (lower_a_enable),
    .d       ({rounded_im, rounded_re}),
    .q       ({lower_a_im, lower_a_re})
  );

  ec_transform_bank #(.WIDTH(32)) u_lower_b_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (lower_b_enable),
    .d       ({rounded_im, rounded_re}),
    .q       ({lower_b_im, lower_b_re})
  );

  // Second stage butterflies of the upper and lower halves
  logic               upper_out_enable;
  logic signed [15:0] upper_out_re;
  logic signed [15:0] upper_out_im;
  logic signed [16:0] upper_difference_re;
  logic signed [16:0] upper_difference_im;
  logic               lower_out_enable;
  logic signed [15:0] lower_out_re;
  logic signed [15:0] lower_out_im;
  logic signed [16:0] lower_difference_re;
  logic signed [16:0] lower_difference_im;
  logic signed [16:0] upper_total_re;
  logic signed [16:0] upper_total_im;
  logic signed [16:0] lower_total_re;
  logic signed [16:0] lower_total_im;

  assign upper_out_enable = !pair_pass && token_valid[7];
  assign lower_out_enable = !pair_pass && token_valid[9];
  assign upper_total_re = upper_a_re + 17'(upper_b_re);
  assign upper_total_im = upper_a_im + 17'(upper_b_im);
  assign lower_total_re = 17'(lower_a_re) + 17'(lower_b_re);
  assign lower_total_im = 17'(lower_a_im) + 17'(lower_b_im);

  ec_transform_bank #(.WIDTH(66)) u_upper_out_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (upper_out_enable),
    .d       ({scale_sum(upper_total_im, halve), scale_sum(upper_total_re, halve),
               upper_a_im - 17'(upper_b_im), upper_a_re - 17'(upper_b_re)}),
    .q       ({upper_out_im, upper_out_re, upper_difference_im, upper_difference_re})
  );

  ec_transform_bank #(.WIDTH(66)) u_lower_out_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (lower_out_enable),
    .d       ({scale_sum(lower_total_im, halve), scale_sum(lower_total_re, halve),
               17'(lower_a_im) - 17'(lower_b_im), 17'(lower_a_re) - 17'(lower_b_re)}),
    .q       ({lower_out_im, lower_out_re, lower_difference_im, lower_difference_re})
  );

  // Rounding addends of the split or merge outputs
  logic addend_enable;

  assign addend_enable = pair_pass && token_valid[5];

  ec_transform_bank #(.WIDTH(57)) u_addend_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (addend_enable),
    .d       ({split_addend(-upper_a_im, split_pass), split_addend(upper_a_im, split_pass),
               split_addend(upper_a_re, split_pass)}),
    .q       ({addend_conjugate_im, addend_im, addend_re})
  );

  // DC and Nyquist of bin 0
  logic               zero_bin_enable;
  logic signed [16:0] zero_bin_re;
  logic signed [16:0] zero_bin_im;
  logic signed [15:0] zero_out_re;
  logic signed [15:0] zero_out_im;

  assign zero_bin_enable = special_pair && token_valid[3];
  assign zero_out_re = scale_sum(zero_bin_re, split_pass);
  assign zero_out_im = scale_sum(zero_bin_im, split_pass);

  ec_transform_bank #(.WIDTH(34)) u_zero_bin_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (zero_bin_enable),
    .d       ({17'(hold_re) - 17'(hold_im), 17'(hold_re) + 17'(hold_im)}),
    .q       ({zero_bin_im, zero_bin_re})
  );

  // Multiplier operands
  logic               operand_enable;
  logic               operand_partner;
  logic signed [16:0] operand_a_re;
  logic signed [16:0] operand_a_im;
  logic signed [16:0] next_a_re;
  logic signed [16:0] next_a_im;
  logic signed [15:0] next_b_re;
  logic signed [15:0] next_b_im;
  logic [5:0]         twiddle_index;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;

  always_comb begin
    operand_partner = spaced ? token_valid[5] : token_valid[4];
    next_a_re = pair_difference_re;
    next_a_im = pair_difference_im;
    twiddle_index = 6'd0;
    if (pair_pass) begin
      operand_enable = token_valid[3] || operand_partner;
      if (token_valid[3]) begin
        twiddle_index = {1'b0, token_index[3]};
      end else begin
        next_a_re = -operand_a_re;
        next_a_im = operand_a_im;
        twiddle_index = partner_bin(spaced ? token_index[5] : token_index[4]);
      end
    end else begin
      operand_enable = token_valid[3] || token_valid[5] || token_valid[8] || token_valid[10];
      if (token_valid[3]) begin
        twiddle_index = twiddle_first(token_index[3][3:0], stage_pair);
      end else if (token_valid[5]) begin
        twiddle_index = twiddle_first(token_index[5][3:0], stage_pair) | 6'd32;
      end else if (token_valid[8]) begin
        next_a_re = upper_difference_re;
        next_a_im = upper_difference_im;
        twiddle_index = twiddle_second(token_index[8][3:0], stage_pair);
      end else begin
        next_a_re = lower_difference_re;
        next_a_im = lower_difference_im;
        twiddle_index = twiddle_second(token_index[10][3:0], stage_pair);
      end
    end
  end

  ec_twiddle_rom u_twiddle_rom (
    .index      (twiddle_index),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  // Derive the table of the pass from the base table by swapping and negating parts
  always_comb begin
    if (pair_pass) begin
      next_b_re = twiddle_re;
      next_b_im = split_pass ? -twiddle_im : twiddle_im;
    end else begin
      next_b_re = twiddle_im;
      next_b_im = inverse_job ? -twiddle_re : twiddle_re;
    end
  end

  ec_transform_bank #(.WIDTH(66)) u_operand_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (operand_enable),
    .d       ({next_a_im, next_a_re, next_b_im, next_b_re}),
    .q       ({operand_a_im, operand_a_re, mul_b_im, mul_b_re})
  );

  assign mul_a_re = 24'(operand_a_re);
  assign mul_a_im = 24'(operand_a_im);
  assign mul_enable = busy;
  assign mul_separate = 1'b0;

  // Select the next output word and its index
  logic               out_enable;
  logic               out_write;
  logic [5:0]         out_index;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;
  logic [5:0]         out_word;

  always_comb begin
    out_re = rounded_re;
    out_im = rounded_im;
    out_index = 6'd0;
    if (pair_pass) begin
      out_enable = token_valid[6] || second_product;
      if (token_valid[6]) begin
        out_index = {1'b0, token_index[6]};
        if (token_index[6] == 5'd0) begin
          out_re = zero_out_re;
          out_im = zero_out_im;
        end
      end else begin
        out_index = partner_bin(spaced ? token_index[8] : token_index[7]);
      end
    end else begin
      out_enable = token_valid[8] || token_valid[10] || token_valid[11] || token_valid[13];
      if (token_valid[8]) begin
        out_re = upper_out_re;
        out_im = upper_out_im;
        out_index = group_base(token_index[8][3:0], stage_pair);
      end else if (token_valid[10]) begin
        out_re = lower_out_re;
        out_im = lower_out_im;
        out_index = group_base(token_index[10][3:0], stage_pair) + role_offset(2'd1, stage_pair);
      end else if (token_valid[11]) begin
        out_index = group_base(token_index[11][3:0], stage_pair) + role_offset(2'd2, stage_pair);
      end else begin
        out_index = group_base(token_index[13][3:0], stage_pair) + role_offset(2'd3, stage_pair);
      end
    end
    out_write = out_enable && !split_pass;
  end

  ec_transform_bank #(.WIDTH(38)) u_out_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (out_enable),
    .d       ({out_index, out_im, out_re}),
    .q       ({out_word, result_im, result_re})
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      work_write_enable <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      work_write_enable <= out_write;
      result_valid <= out_enable && split_pass;
    end
  end

  assign work_write_address = {2'b11, out_word};
  assign work_write_data = {result_im, result_re};
  assign result_bin = out_word;
  assign sample_slot = !work_write_enable;

endmodule
