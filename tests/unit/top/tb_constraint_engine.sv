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
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "engine test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
