// Gradient constraint engine

module ec_constraint_engine (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,

  input  logic            slot_start,
  input  logic [1:0]      slot_channel,
  input  logic [2:0]      slot_block,
  input  logic [3:0]      schedule,

  output logic [3:0]      link_fetch,
  output logic [2:0]      link_block,
  input  logic [3:0]      link_up_valid,
  input  logic [3:0][47:0] link_up_data,
  output logic [3:0]      link_dn_valid,
  output logic [47:0]     link_dn_data,

  output logic [15:0]     jobs
);

  // A job takes about 750 cycles here. The limit keeps the partition's round
  // trip, which adds the link registers at both ends, inside its 1,008 cycles.
  localparam int JOB_CYCLES_LIMIT = 992;

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_FETCH = 2'd1;
  localparam logic [1:0] STATE_RUN   = 2'd2;

  localparam logic [3:0] PHASE_MERGE    = 4'd0;
  localparam logic [3:0] PHASE_INVERSE0 = 4'd1;
  localparam logic [3:0] PHASE_FORWARD0 = 4'd7;
  localparam logic [3:0] PHASE_SPLIT    = 4'd13;

  localparam logic [7:0] MERGE_OPERATIONS     = 8'd65;
  localparam logic [7:0] BUTTERFLY_OPERATIONS = 8'd32;
  localparam logic [7:0] SPLIT_OPERATIONS     = 8'd128;

  // Write-back of the last operation reaches its bank 7 cycles after the read
  // request, so the next phase reads from 8 cycles after the last issue.
  localparam logic [7:0] DRAIN_CYCLES = 8'd6;

  localparam logic [2:0] OPERANDS_BUTTERFLY = 3'd0;
  localparam logic [2:0] OPERANDS_PAIR_X0   = 3'd1;
  localparam logic [2:0] OPERANDS_PAIR_X2   = 3'd2;
  localparam logic [2:0] OPERANDS_PAIR_X1   = 3'd3;
  localparam logic [2:0] OPERANDS_BIN0      = 3'd4;

  localparam logic [1:0] TABLE_INVERSE = 2'd0;
  localparam logic [1:0] TABLE_FORWARD = 2'd1;
  localparam logic [1:0] TABLE_MERGE   = 2'd2;
  localparam logic [1:0] TABLE_SPLIT   = 2'd3;

  localparam int TAG_BITS = 28;
  localparam int TAG_STAGES = 7;

  function automatic logic [5:0] bit_reverse6(input logic [5:0] index);
    for (int i = 0; i < 6; i++) begin
      bit_reverse6[i] = index[5 - i];
    end
  endfunction

  // Job state
  logic [1:0]  state;
  logic [1:0]  job_channel;
  logic [3:0]  phase;
  logic [7:0]  operation;
  logic [5:0]  fetch_count;
  logic [10:0] job_cycles;
  logic        job_start;
  logic        phase_last;
  logic        job_done;
  logic [7:0]  phase_operations;

  assign job_start = slot_start & schedule[slot_channel];

  always_comb begin
    if (phase == PHASE_MERGE) begin
      phase_operations = MERGE_OPERATIONS;
    end else if (phase == PHASE_SPLIT) begin
      phase_operations = SPLIT_OPERATIONS;
    end else begin
      phase_operations = BUTTERFLY_OPERATIONS;
    end
  end

  assign phase_last = (state == STATE_RUN) & (operation == phase_operations + DRAIN_CYCLES);
  assign job_done = phase_last & (phase == PHASE_SPLIT);

  // Link input register
  logic        up_valid;
  logic [47:0] up_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      up_valid <= 1'b0;
    end else begin
      up_valid <= link_up_valid[job_channel];
    end
  end

  logic up_clk;

  ec_clock_gate u_up_gate (
    .clk         (clk),
    .enable      (link_up_valid[job_channel]),
    .test_enable (scan_en),
    .gated_clk   (up_clk)
  );

  always_ff @(posedge up_clk) begin
    up_data <= link_up_data[job_channel];
  end

  logic fetch_write;

  assign fetch_write = (state == STATE_FETCH) & up_valid;

  // Sequence the job
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      job_channel <= 2'd0;
      phase <= PHASE_MERGE;
      operation <= 8'd0;
      fetch_count <= 6'd0;
      job_cycles <= 11'd0;
    end else if (job_start) begin
      state <= STATE_FETCH;
      job_channel <= slot_channel;
      phase <= PHASE_MERGE;
      operation <= 8'd0;
      fetch_count <= 6'd0;
      job_cycles <= 11'd0;
    end else begin
      if (state != STATE_IDLE) begin
        job_cycles <= job_cycles + 11'd1;
      end
      if (fetch_write) begin
        fetch_count <= fetch_count + 6'd1;
        if (fetch_count == 6'd63) begin
          state <= STATE_RUN;
        end
      end
      if (state == STATE_RUN) begin
        if (job_done) begin
          state <= STATE_IDLE;
        end
        if (phase_last) begin
          phase <= phase + 4'd1;
          operation <= 8'd0;
        end else begin
          operation <= operation + 8'd1;
        end
      end
    end
  end

  // Pulse the fetch towards the slot's channel
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_fetch <= 4'd0;
      link_block <= 3'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        link_fetch[c] <= job_start & (slot_channel == 2'(c));
      end
      if (job_start) begin
        link_block <= slot_block;
      end
    end
  end

  // Issue decode
  logic       issue_valid;
  logic       issue_read_even;
  logic       issue_read_odd;
  logic [5:0] issue_address_even;
  logic [5:0] issue_address_odd;
  logic [TAG_BITS-1:0] issue_tag;

  logic       tag_source_pair;
  logic       tag_load_pair;
  logic       tag_swap;
  logic       tag_zero_odd;
  logic [2:0] tag_operand_select;
  logic [7:0] tag_twiddle_address;
  logic       tag_halve;
  logic       tag_shift16;
  logic       tag_write_both;
  logic       tag_write_single;
  logic       tag_link;
  logic       tag_single_from_p;
  logic [5:0] tag_index_p;

  logic [2:0] stage;
  logic       inverse;
  logic [5:0] half;
  logic [5:0] butterfly_p;
  logic [5:0] butterfly_q;
  logic [4:0] butterfly_twiddle;
  logic [5:0] pair_index;
  logic [5:0] pair_first;
  logic [5:0] pair_second;
  logic [5:0] previous_pair;
  logic [5:0] previous_second;
  logic [5:0] read_index;

  always_comb begin
    inverse = (phase < PHASE_FORWARD0);
    stage = inverse ? 3'(phase - PHASE_INVERSE0) : 3'(phase - PHASE_FORWARD0);
    half = 6'd32 >> stage;
    butterfly_p = ((6'(operation[4:0]) << 1) & ~((half << 1) - 6'd1)) | (6'(operation[4:0]) & (half - 6'd1));
    butterfly_q = butterfly_p | half;
    butterfly_twiddle = 5'((6'(operation[4:0]) & (half - 6'd1)) << stage);

    pair_index = 6'(operation[7:1]);
    pair_first = pair_index;
    pair_second = (pair_index == 6'd0) ? 6'd32 : 6'd0 - pair_index;
    previous_pair = pair_index - 6'd1;
    previous_second = (previous_pair == 6'd0) ? 6'd32 : 6'd0 - previous_pair;

    issue_valid = 1'b0;
    issue_read_even = 1'b0;
    issue_read_odd = 1'b0;
    issue_address_even = 6'd0;
    issue_address_odd = 6'd0;
    read_index = 6'd0;

    tag_source_pair = 1'b0;
    tag_load_pair = 1'b0;
    tag_swap = 1'b0;
    tag_zero_odd = 1'b0;
    tag_operand_select = OPERANDS_BUTTERFLY;
    tag_twiddle_address = 8'd0;
    tag_halve = 1'b0;
    tag_shift16 = 1'b1;
    tag_write_both = 1'b0;
    tag_write_single = 1'b0;
    tag_link = 1'b0;
    tag_single_from_p = 1'b0;
    tag_index_p = 6'd0;

    if ((state == STATE_RUN) && (operation < phase_operations)) begin
      issue_valid = 1'b1;

      // Merge bins k and 64-k from pair A, two reads and two results per pair
      if (phase == PHASE_MERGE) begin
        read_index = operation[0] ? pair_second : pair_first;
        tag_source_pair = 1'b0;
        tag_swap = ^read_index;
        issue_read_even = (operation != MERGE_OPERATIONS - 8'd1) & ~(^read_index);
        issue_read_odd = (operation != MERGE_OPERATIONS - 8'd1) & (^read_index);
        tag_halve = 1'b1;
        if (operation[0]) begin
          tag_write_single = 1'b1;
          tag_index_p = pair_first;
          tag_twiddle_address = {TABLE_MERGE, pair_first};
          if (pair_index == 6'd0) begin
            tag_operand_select = OPERANDS_BIN0;
            tag_single_from_p = 1'b1;
          end else begin
            tag_operand_select = OPERANDS_PAIR_X0;
          end
        end else if (pair_index != 6'd0) begin
          tag_write_single = 1'b1;
          tag_index_p = previous_second;
          tag_twiddle_address = {TABLE_MERGE, previous_second};
          tag_operand_select = (previous_pair == 6'd0) ? OPERANDS_PAIR_X1 : OPERANDS_PAIR_X2;
        end

      // Split in bin order from pair B, two reads per result, results to the link
      end else if (phase == PHASE_SPLIT) begin
        read_index = operation[0] ? bit_reverse6(6'd0 - pair_index) : bit_reverse6(pair_index);
        tag_source_pair = 1'b1;
        tag_swap = ^read_index;
        issue_read_even = ~(^read_index);
        issue_read_odd = ^read_index;
        if (operation[0]) begin
          tag_link = 1'b1;
          tag_twiddle_address = {TABLE_SPLIT, pair_index};
          if (pair_index == 6'd0) begin
            tag_operand_select = OPERANDS_BIN0;
            tag_single_from_p = 1'b1;
          end else begin
            tag_operand_select = OPERANDS_PAIR_X0;
          end
        end

      // Zero taps 64 to 127 by reading only the first half into forward stage 0
      end else if (phase == PHASE_FORWARD0) begin
        read_index = bit_reverse6(butterfly_p);
        tag_source_pair = 1'b1;
        tag_load_pair = 1'b1;
        tag_swap = ^read_index;
        tag_zero_odd = 1'b1;
        issue_read_even = ~(^read_index);
        issue_read_odd = ^read_index;
        issue_address_even = read_index;
        issue_address_odd = read_index;
        tag_operand_select = OPERANDS_BUTTERFLY;
        tag_twiddle_address = {TABLE_FORWARD, 1'b0, butterfly_twiddle};
        tag_halve = 1'b0;
        tag_shift16 = 1'b0;
        tag_write_both = 1'b1;
        tag_index_p = butterfly_p;

      // Butterflies, source pair alternating from pair B at stage 0
      end else begin
        tag_source_pair = ~stage[0];
        tag_load_pair = 1'b1;
        tag_swap = ^butterfly_p;
        issue_read_even = 1'b1;
        issue_read_odd = 1'b1;
        issue_address_even = (^butterfly_p) ? butterfly_q : butterfly_p;
        issue_address_odd = (^butterfly_p) ? butterfly_p : butterfly_q;
        tag_operand_select = OPERANDS_BUTTERFLY;
        tag_twiddle_address = {inverse ? TABLE_INVERSE : TABLE_FORWARD, 1'b0, butterfly_twiddle};
        tag_halve = inverse;
        tag_shift16 = inverse;
        tag_write_both = 1'b1;
        tag_index_p = butterfly_p;
      end

      if (!tag_load_pair) begin
        issue_address_even = read_index;
        issue_address_odd = read_index;
      end
    end

    issue_tag = {~tag_source_pair, tag_index_p, tag_single_from_p, tag_link,
                 tag_write_single, tag_write_both, tag_shift16, tag_halve, tag_twiddle_address,
                 tag_operand_select, tag_zero_odd, tag_swap, tag_load_pair, tag_source_pair};
  end

  // Read requests and operation tags
  logic       read_even_enable;
  logic       read_odd_enable;
  logic [5:0] read_even_address;
  logic [5:0] read_odd_address;
  logic       read_pair;
  logic [TAG_STAGES-1:0] tag_valid;
  logic [TAG_BITS-1:0]   tag [TAG_STAGES];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_even_enable <= 1'b0;
      read_odd_enable <= 1'b0;
      tag_valid <= '0;
    end else if (job_start) begin
      read_even_enable <= 1'b0;
      read_odd_enable <= 1'b0;
      tag_valid <= '0;
    end else begin
      read_even_enable <= issue_read_even;
      read_odd_enable <= issue_read_odd;
      tag_valid <= {tag_valid[TAG_STAGES-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_even_address <= issue_address_even;
    read_odd_address <= issue_address_odd;
    read_pair <= tag_source_pair;
  end

  // Shift the tags only while an operation is in the pipeline. A stage is read
  // only with its valid, which it reaches one load after the stage before it.
  logic tag_clk;

  ec_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (issue_valid | (|tag_valid[TAG_STAGES-2:0])),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag[0] <= issue_tag;
    for (int i = 1; i < TAG_STAGES; i++) begin
      tag[i] <= tag[i - 1];
    end
  end

  // Tag fields by stage
  logic       load_source_pair;
  logic       load_pair;
  logic       load_swap;
  logic       load_zero_odd;
  logic [2:0] operand_select;
  logic [7:0] twiddle_address;
  logic       operand_halve;
  logic       operand_shift16;
  logic       result_write_both;
  logic       result_write_single;
  logic       result_link;
  logic       result_single_from_p;
  logic [5:0] result_index_p;
  logic [5:0] result_index_q;
  logic       result_pair;

  assign load_source_pair = tag[2][0];
  assign load_pair = tag[2][1];
  assign load_swap = tag[2][2];
  assign load_zero_odd = tag[2][3];
  assign operand_select = tag[3][6:4];
  assign twiddle_address = tag[3][14:7];
  assign operand_halve = tag[3][15];
  assign operand_shift16 = tag[3][16];
  assign result_write_both = tag[6][17];
  assign result_write_single = tag[6][18];
  assign result_link = tag[6][19];
  assign result_single_from_p = tag[6][20];
  assign result_index_p = tag[6][26:21];
  assign result_pair = tag[6][27];

  // Mark operations whose product a result takes
  logic operand_product_used;

  assign operand_product_used = tag[3][17] | ((tag[3][18] | tag[3][19]) & ~tag[3][20]);

  // Rebuild the q index of a butterfly from the current phase.
  // The phase is still current when the last result of a phase reaches this
  // stage, which holds only while DRAIN_CYCLES is at least TAG_STAGES - 1.
  assign result_index_q = result_index_p | half;

  // Banks, two pairs of even and odd parity
  logic        write_even_valid;
  logic        write_odd_valid;
  logic [5:0]  write_even_address;
  logic [5:0]  write_odd_address;
  logic [47:0] write_even_data;
  logic [47:0] write_odd_data;
  logic        write_pair;
  logic [47:0] bank_read_data [4];
  logic [3:0]  bank_read;
  logic [3:0]  bank_write;

  for (genvar b = 0; b < 4; b++) begin : g_bank_select
    if (b[0]) begin : g_odd
      assign bank_read[b] = read_odd_enable & (read_pair == b[1]);
      assign bank_write[b] = write_odd_valid & (write_pair == b[1]);
    end else begin : g_even
      assign bank_read[b] = read_even_enable & (read_pair == b[1]);
      assign bank_write[b] = write_even_valid & (write_pair == b[1]);
    end
  end

  ec_sram_coef u_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_read[0] | bank_write[0]),
    .write      (bank_write[0]),
    .address    ({2'b00, bank_write[0] ? write_even_address : read_even_address}),
    .write_data (write_even_data),
    .read_data  (bank_read_data[0])
  );

  ec_sram_coef u_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_read[1] | bank_write[1]),
    .write      (bank_write[1]),
    .address    ({2'b00, bank_write[1] ? write_odd_address : read_odd_address}),
    .write_data (write_odd_data),
    .read_data  (bank_read_data[1])
  );

  ec_sram_coef u_bank2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_read[2] | bank_write[2]),
    .write      (bank_write[2]),
    .address    ({2'b00, bank_write[2] ? write_even_address : read_even_address}),
    .write_data (write_even_data),
    .read_data  (bank_read_data[2])
  );

  ec_sram_coef u_bank3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_read[3] | bank_write[3]),
    .write      (bank_write[3]),
    .address    ({2'b00, bank_write[3] ? write_odd_address : read_odd_address}),
    .write_data (write_odd_data),
    .read_data  (bank_read_data[3])
  );

  // Butterfly datapath
  logic        result_valid;
  logic [47:0] result_p;
  logic [47:0] result_q;

  ec_engine_datapath u_datapath (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .load_enable     (tag_valid[2]),
    .load_pair       (load_pair),
    .load_swap       (load_swap),
    .load_zero_odd   (load_zero_odd),
    .word_even       (load_source_pair ? bank_read_data[2] : bank_read_data[0]),
    .word_odd        (load_source_pair ? bank_read_data[3] : bank_read_data[1]),
    .operand_enable  (tag_valid[3]),
    .operand_select  (operand_select),
    .twiddle_address (twiddle_address),
    .halve           (operand_halve),
    .product_shift16 (operand_shift16),
    .product_unused  (~operand_product_used),
    .result_valid    (result_valid),
    .result_p        (result_p),
    .result_q        (result_q)
  );

  // Route results and fetched words to the bank writes
  logic        result_write;
  logic [47:0] result_single;
  logic        next_even_valid;
  logic        next_odd_valid;
  logic [5:0]  next_even_address;
  logic [5:0]  next_odd_address;
  logic [47:0] next_even_data;
  logic [47:0] next_odd_data;
  logic        next_pair;

  assign result_write = tag_valid[6] & result_valid;
  assign result_single = result_single_from_p ? result_p : result_q;

  always_comb begin
    next_even_valid = 1'b0;
    next_odd_valid = 1'b0;
    next_even_address = result_index_p;
    next_odd_address = result_index_p;
    next_even_data = result_single;
    next_odd_data = result_single;
    next_pair = result_pair;
    if (fetch_write) begin
      next_even_valid = ~(^fetch_count);
      next_odd_valid = ^fetch_count;
      next_even_address = fetch_count;
      next_odd_address = fetch_count;
      next_even_data = up_data;
      next_odd_data = up_data;
      next_pair = 1'b0;
    end else if (result_write & result_write_both) begin
      next_even_valid = 1'b1;
      next_odd_valid = 1'b1;
      if (^result_index_p) begin
        next_even_address = result_index_q;
        next_even_data = result_q;
        next_odd_data = result_p;
      end else begin
        next_odd_address = result_index_q;
        next_even_data = result_p;
        next_odd_data = result_q;
      end
    end else if (result_write & result_write_single) begin
      next_even_valid = ~(^result_index_p);
      next_odd_valid = ^result_index_p;
    end
  end

  logic write_data_clk;

  ec_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (next_even_valid | next_odd_valid),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_even_valid <= 1'b0;
      write_odd_valid <= 1'b0;
    end else begin
      write_even_valid <= next_even_valid;
      write_odd_valid <= next_odd_valid;
    end
  end

  always_ff @(posedge write_data_clk) begin
    write_even_address <= next_even_address;
    write_odd_address <= next_odd_address;
    write_even_data <= next_even_data;
    write_odd_data <= next_odd_data;
    write_pair <= next_pair;
  end

  // Return results on the down link
  logic link_result;
  logic link_data_clk;

  assign link_result = result_write & result_link;

  ec_clock_gate u_link_data_gate (
    .clk         (clk),
    .enable      (link_result),
    .test_enable (scan_en),
    .gated_clk   (link_data_clk)
  );

  always_ff @(posedge link_data_clk) begin
    link_dn_data <= result_single;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_dn_valid <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        link_dn_valid[c] <= link_result & (job_channel == 2'(c));
      end
    end
  end

  // Count completed jobs
  logic jobs_clk;

  ec_clock_gate u_jobs_gate (
    .clk         (clk),
    .enable      (job_done | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (jobs_clk)
  );

  always_ff @(posedge jobs_clk) begin
    if (!reset_n) begin
      jobs <= 16'd0;
    end else begin
      jobs <= jobs + 16'd1;
    end
  end

  // Arm the checks at the first reset, since a random start state means nothing before it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check bank access, job length and slot overlap
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert ((bank_read & bank_write) == 4'd0)
        else $error("engine bank read and write in one cycle: read %b write %b", bank_read, bank_write);
      assert ((state == STATE_IDLE) || (job_cycles <= 11'(JOB_CYCLES_LIMIT)))
        else $error("engine job longer than %0d cycles", JOB_CYCLES_LIMIT);
      assert (!(slot_start && (state != STATE_IDLE)))
        else $error("engine slot start while a job is running");
    end
  end

endmodule
