// Constraint engine testbench

module tb_constraint_engine;

  localparam int MAX_CASES = 256;
  localparam int SLOT_CYCLES = 1536;
  localparam int LINK_LATENCY = 5;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic             reset_n;
  logic             slot_start;
  logic [1:0]       slot_channel;
  logic [2:0]       slot_block;
  logic [3:0]       schedule;
  logic [3:0]       link_fetch;
  logic [2:0]       link_block;
  logic [3:0]       link_up_valid;
  logic [3:0][47:0] link_up_data;
  logic [3:0]       link_dn_valid;
  logic [47:0]      link_dn_data;
  logic [15:0]      jobs;

  ec_constraint_engine u_engine (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .slot_start    (slot_start),
    .slot_channel  (slot_channel),
    .slot_block    (slot_block),
    .schedule      (schedule),
    .link_fetch    (link_fetch),
    .link_block    (link_block),
    .link_up_valid (link_up_valid),
    .link_up_data  (link_up_data),
    .link_dn_valid (link_dn_valid),
    .link_dn_data  (link_dn_data),
    .jobs          (jobs)
  );

  logic [47:0] input_words [MAX_CASES * 64];
  logic [47:0] expected_words [MAX_CASES * 64];

  int    case_count;
  int    current_case;
  int    gap_percent;
  int    errors;
  int    cycle;
  int    fetch_cycle;
  int    fetch_count;
  int    fetched_channel;
  int    returned;
  int    job_length;
  int    longest_job;
  string vector_folder;
  string case_names [MAX_CASES];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Answer a fetch like a partition: 64 words after the link registers, with gaps
  int send_index;
  int send_wait;

  always @(negedge clk) begin
    link_up_valid <= 4'd0;
    for (int c = 0; c < 4; c++) begin
      link_up_data[c] <= {$urandom(), $urandom()};
    end
    if (link_fetch != 4'd0) begin
      fetch_count = fetch_count + 1;
      fetch_cycle = cycle;
      fetched_channel = -1;
      for (int c = 0; c < 4; c++) begin
        if (link_fetch[c]) begin
          fetched_channel = c;
        end
      end
      if (link_block != slot_block) begin
        $error("fetch block %0d, slot block %0d", link_block, slot_block);
        errors = errors + 1;
      end
      send_index = 0;
      send_wait = LINK_LATENCY;
      returned = 0;
    end else if (send_wait > 0) begin
      send_wait = send_wait - 1;
    end else if ((fetched_channel >= 0) && (send_index < 64)) begin
      if (($urandom % 100) >= gap_percent) begin
        link_up_valid[fetched_channel] <= 1'b1;
        link_up_data[fetched_channel] <= input_words[current_case * 64 + send_index];
        send_index = send_index + 1;
      end
    end
  end

  // Check the returned words in bin order
  always @(negedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (link_dn_valid[c]) begin
        if (c != fetched_channel) begin
          $error("down link word to channel %0d, fetched %0d", c, fetched_channel);
          errors = errors + 1;
        end else if (returned >= 64) begin
          $error("more than 64 words returned");
          errors = errors + 1;
        end else begin
          if (link_dn_data !== expected_words[current_case * 64 + returned]) begin
            if (errors < 20) begin
              $display("  case %0d bin %0d: got %012h expected %012h", current_case, returned,
                       link_dn_data, expected_words[current_case * 64 + returned]);
            end
            errors = errors + 1;
          end
          returned = returned + 1;
          if (returned == 64) begin
            job_length = cycle - fetch_cycle;
            if (job_length > longest_job) begin
              longest_job = job_length;
            end
          end
        end
      end
    end
  end

  // Power checks on the engine's schedule
  logic armed;
  int   up_failures;
  int   tag_failures;
  int   operand_failures;
  int   bank_failures;

  gate_check #(.NAME("u_engine.up_data"), .WIDTH(48)) u_up_check (
    .clk      (clk),
    .armed    (armed),
    .load     (u_engine.link_up_valid[u_engine.job_channel]),
    .enable   (u_engine.u_up_gate.enable),
    .data_in  (u_engine.link_up_data[u_engine.job_channel]),
    .data_out (u_engine.up_data),
    .failures (up_failures)
  );

  // Check each tag stage against an ungated pipeline wherever its valid is set
  localparam int TAG_STAGES = 7;

  logic [27:0] tag_ungated [TAG_STAGES];
  logic [27:0] tag_previous [TAG_STAGES];
  logic        tag_busy_previous;
  logic        tag_busy;

  assign tag_busy = u_engine.issue_valid | (|u_engine.tag_valid[TAG_STAGES-2:0]);

  always @(posedge clk) begin
    if (armed) begin
      for (int i = 0; i < TAG_STAGES; i++) begin
        assert (!u_engine.tag_valid[i] || (u_engine.tag[i] === tag_ungated[i]))
        else begin
          tag_failures++;
          if (tag_failures <= 3) begin
            $display("assertion u_engine.tag open failed at %0t: stage %0d %h, ungated %h", $time, i,
                     u_engine.tag[i], tag_ungated[i]);
          end
        end
        assert (tag_busy_previous || (u_engine.tag[i] === tag_previous[i]))
        else begin
          tag_failures++;
          if (tag_failures <= 3) begin
            $display("assertion u_engine.tag closed failed at %0t: stage %0d changed with no operation", $time, i);
          end
        end
      end
      assert (tag_busy || !u_engine.u_tag_gate.enable)
      else begin
        tag_failures++;
        if (tag_failures <= 3) begin
          $display("assertion u_engine.tag closed failed at %0t: gate enabled with no operation", $time);
        end
      end
    end
    tag_ungated[0] <= u_engine.issue_tag;
    for (int i = 1; i < TAG_STAGES; i++) begin
      tag_ungated[i] <= tag_ungated[i - 1];
    end
    for (int i = 0; i < TAG_STAGES; i++) begin
      tag_previous[i] <= u_engine.tag[i];
    end
    tag_busy_previous <= tag_busy;
  end

  // Let the multiplier's operands change only for a product that a result takes.
  // An operand loaded in cycle n is multiplied in n and its result written in n + 2.
  logic [129:0] operands;
  logic [129:0] operands_previous;
  logic [129:0] operands_ungated;
  logic [1:0]   operands_changed;
  logic [1:0]   operands_differ;
  logic         product_used;

  assign operands = {u_engine.u_datapath.u_multiplier.data_re, u_engine.u_datapath.u_multiplier.data_im,
                     u_engine.u_datapath.u_multiplier.data_sum, u_engine.u_datapath.u_multiplier.twiddle_re,
                     u_engine.u_datapath.u_multiplier.twiddle_im, u_engine.u_datapath.u_multiplier.twiddle_sum};
  assign product_used = u_engine.result_write & (u_engine.result_write_both
                        | ((u_engine.result_write_single | u_engine.result_link) & ~u_engine.result_single_from_p));

  always @(posedge clk) begin
    if (armed) begin
      assert (!operands_changed[1] || product_used)
      else begin
        operand_failures++;
        if (operand_failures <= 3) begin
          $display("assertion multiplier_operands closed failed at %0t: changed for a discarded product", $time);
        end
      end
      assert (!product_used || !operands_differ[1])
      else begin
        operand_failures++;
        if (operand_failures <= 3) begin
          $display("assertion multiplier_operands open failed at %0t: differ from the ungated copy", $time);
        end
      end
    end
    operands_changed <= {operands_changed[0], operands !== operands_previous};
    operands_differ <= {operands_differ[0], operands !== operands_ungated};
    operands_previous <= operands;
    if (u_engine.u_datapath.operand_enable) begin
      operands_ungated <= {u_engine.u_datapath.diff_re, u_engine.u_datapath.diff_im, u_engine.u_datapath.diff_sum,
                           u_engine.u_datapath.twiddle_re, u_engine.u_datapath.twiddle_im,
                           u_engine.u_datapath.twiddle_sum};
    end
  end

  // Enable a bank only to write it or for a read whose word the datapath loads two cycles later
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [3:0] bank_taken;
  logic [3:0] bank_read [2];
  logic       word_even_taken;
  logic       word_odd_taken;
  int         bank_reported [4] = '{0, 0, 0, 0};

  assign bank_enable = {u_engine.u_bank3.enable, u_engine.u_bank2.enable, u_engine.u_bank1.enable,
                        u_engine.u_bank0.enable};
  assign bank_write = {u_engine.u_bank3.write, u_engine.u_bank2.write, u_engine.u_bank1.write,
                       u_engine.u_bank0.write};
  assign word_even_taken = ~u_engine.load_swap | (u_engine.load_pair & ~u_engine.load_zero_odd);
  assign word_odd_taken = u_engine.load_swap | (u_engine.load_pair & ~u_engine.load_zero_odd);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_taken[b] = u_engine.tag_valid[2] & (u_engine.load_source_pair == b[1])
                      & (b[0] ? word_odd_taken : word_even_taken);
    end
  end

  always @(posedge clk) begin
    if (armed) begin
      for (int b = 0; b < 4; b++) begin
        assert (!bank_read[1][b] || bank_taken[b])
        else begin
          bank_failures++;
          bank_reported[b]++;
          if (bank_reported[b] <= 2) begin
            $display("assertion u_engine.u_bank%0d.enable failed at %0t: read with no load of its word", b, $time);
          end
        end
      end
    end
    bank_read[1] <= bank_read[0];
    bank_read[0] <= bank_enable & ~bank_write;
  end

  task automatic open_slot(input int channel, input int block);
    @(negedge clk);
    slot_start <= 1'b1;
    slot_channel <= 2'(channel);
    slot_block <= 3'(block);
    @(negedge clk);
    slot_start <= 1'b0;
  endtask

  initial begin
    string line;
    int    errors_before;
    int    jobs_before;
    int    fetches_before;

    errors = 0;
    armed = 1'b0;
    up_failures = 0;
    tag_failures = 0;
    operand_failures = 0;
    bank_failures = 0;
    cycle = 0;
    fetch_count = 0;
    fetched_channel = -1;
    returned = 0;
    longest_job = 0;
    current_case = 0;
    reset_n = 1'b0;
    slot_start = 1'b0;
    slot_channel = 2'd0;
    slot_block = 3'd0;
    schedule = 4'hf;
    link_up_valid = 4'd0;
    link_up_data = '0;

    if (!$value$plusargs("vectors=%s", vector_folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    if (!$value$plusargs("cases=%d", case_count)) begin
      $fatal(1, "no +cases=N given");
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 25;
    end
    $readmemh({vector_folder, "/engine_input.hex"}, input_words);
    $readmemh({vector_folder, "/engine_expected.hex"}, expected_words);
    begin
      int names_file;
      names_file = $fopen({vector_folder, "/engine_cases.txt"}, "r");
      if (names_file == 0) begin
        $fatal(1, "no case names in %s", vector_folder);
      end
      for (int n = 0; n < case_count; n++) begin
        void'($fgets(line, names_file));
        case_names[n] = line.substr(0, line.len() - 2);
      end
      $fclose(names_file);
    end
    $display("engine test: %0d cases, %0d%% link gaps", case_count, gap_percent);

    repeat (10) @(negedge clk);
    reset_n <= 1'b1;
    repeat (5) @(negedge clk);
    armed = 1'b1;

    // Constrain every case, one per slot
    for (int n = 0; n < case_count; n++) begin
      current_case = n;
      errors_before = errors;
      open_slot(n % 4, (n / 4) % 8);
      repeat (SLOT_CYCLES - 2) @(negedge clk);
      if (returned != 64) begin
        $error("case %0d: %0d words returned", n, returned);
        errors = errors + 1;
      end
      $display("case %2d  %-28s job %0d cycles  %s", n, case_names[n], job_length,
               (errors == errors_before) ? "ok" : "MISMATCH");
    end
    if (jobs != 16'(case_count)) begin
      $error("JOBS %0d after %0d jobs", jobs, case_count);
      errors = errors + 1;
    end

    // Skip the slots that the schedule masks
    $display("schedule mask 1010");
    schedule = 4'b1010;
    jobs_before = int'(jobs);
    fetches_before = fetch_count;
    current_case = 0;
    for (int c = 0; c < 4; c++) begin
      open_slot(c, 0);
      repeat (SLOT_CYCLES - 2) @(negedge clk);
    end
    if ((fetch_count - fetches_before != 2) || (int'(jobs) - jobs_before != 2)) begin
      $error("masked slots: %0d fetches, %0d jobs, expected 2 each", fetch_count - fetches_before,
             int'(jobs) - jobs_before);
      errors = errors + 1;
    end

    $display("longest job %0d cycles from fetch to last returned word", longest_job);
    $display("power checks: up_data %0d, tag %0d, multiplier operands %0d, bank enables %0d failures",
             up_failures, tag_failures, operand_failures, bank_failures);
    errors = errors + up_failures + tag_failures + operand_failures + bank_failures;
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "engine test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
