// Transform engine testbench

module tb_transform;

  localparam int MAX_CASES = 256;
  localparam int TRANSMIT_BUDGET = 608;
  localparam int TRANSFORM_BUDGET = 478;
  localparam int TIMEOUT = 2000;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #5 clk = ~clk;

  // Engine
  logic               start = 1'b0;
  logic [1:0]         mode = 2'd0;
  logic [1:0]         tx_slot_old = 2'd0;
  logic [1:0]         tx_slot_new = 2'd1;
  logic [3:0]         error_shift = 4'd0;
  logic               busy;
  logic               done;
  logic [5:0]         tx_words_read;
  logic               work_read_enable;
  logic [7:0]         work_read_address;
  logic [31:0]        work_read_data;
  logic               work_write_enable;
  logic [7:0]         work_write_address;
  logic [31:0]        work_write_data;
  logic               sample_slot;
  logic               mul_enable;
  logic               mul_separate;
  logic signed [23:0] mul_a_re;
  logic signed [23:0] mul_a_im;
  logic signed [15:0] mul_b_re;
  logic signed [15:0] mul_b_im;
  logic signed [40:0] mul_p_re;
  logic signed [40:0] mul_p_im;
  logic               result_valid;
  logic [5:0]         result_bin;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;

  ec_transform u_transform (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
    .start              (start),
    .mode               (mode),
    .tx_slot_old        (tx_slot_old),
    .tx_slot_new        (tx_slot_new),
    .error_shift        (error_shift),
    .busy               (busy),
    .done               (done),
    .tx_words_read      (tx_words_read),
    .work_read_enable   (work_read_enable),
    .work_read_address  (work_read_address),
    .work_read_data     (work_read_data),
    .work_write_enable  (work_write_enable),
    .work_write_address (work_write_address),
    .work_write_data    (work_write_data),
    .sample_slot        (sample_slot),
    .mul_enable         (mul_enable),
    .mul_separate       (mul_separate),
    .mul_a_re           (mul_a_re),
    .mul_a_im           (mul_a_im),
    .mul_b_re           (mul_b_re),
    .mul_b_im           (mul_b_im),
    .mul_p_re           (mul_p_re),
    .mul_p_im           (mul_p_im),
    .result_valid       (result_valid),
    .result_bin         (result_bin),
    .result_re          (result_re),
    .result_im          (result_im)
  );

  ec_complex_multiplier u_multiplier0 (
    .clk      (clk),
    .scan_en  (1'b0),
    .enable   (mul_enable),
    .separate (mul_separate),
    .a_re     (mul_a_re),
    .a_im     (mul_a_im),
    .b_re     (mul_b_re),
    .b_im     (mul_b_im),
    .p_re     (mul_p_re),
    .p_im     (mul_p_im)
  );

  // Workspace, shared with the bench on both ports
  logic        bench_a_enable = 1'b0;
  logic [7:0]  bench_a_address = 8'd0;
  logic        bench_b_enable = 1'b0;
  logic [7:0]  bench_b_address = 8'd0;
  logic [31:0] bench_b_data = 32'd0;
  logic [31:0] bench_b_mask = 32'hffffffff;
  logic        b_enable;
  logic [7:0]  b_address;
  logic [31:0] b_data;
  logic [31:0] b_mask;
  logic [31:0] b_read_data;

  assign b_enable = work_write_enable || bench_b_enable;
  assign b_address = work_write_enable ? work_write_address : bench_b_address;
  assign b_data = work_write_enable ? work_write_data : bench_b_data;
  assign b_mask = work_write_enable ? 32'hffffffff : bench_b_mask;

  ec_sram_work u_work (
    .clk          (clk),
    .scan_en      (1'b0),
    .a_enable     (work_read_enable || bench_a_enable),
    .a_write      (1'b0),
    .a_address    (work_read_enable ? work_read_address : bench_a_address),
    .a_write_data (32'd0),
    .a_write_mask (32'd0),
    .a_read_data  (work_read_data),
    .b_enable     (b_enable),
    .b_write      (1'b1),
    .b_address    (b_address),
    .b_write_data (b_data),
    .b_write_mask (b_mask),
    .b_read_data  (b_read_data)
  );

  // Vectors
  logic [11:0] config_memory [MAX_CASES];
  logic [31:0] workspace_memory [MAX_CASES * 256];
  logic [31:0] expected_memory [MAX_CASES * 64];

  int errors = 0;
  int case_count = 0;
  int worst_cycles [3] = '{0, 0, 0};
  int case_total [3] = '{0, 0, 0};

  function automatic string mode_name(input logic [1:0] value);
    case (value)
      2'd0: return "transmit";
      2'd1: return "inverse";
      default: return "error";
    endcase
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %s", message);
    end
  endtask

  // Preload the workspace through port B
  task automatic preload(input int case_index);
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      bench_b_enable = 1'b1;
      bench_b_address = 8'(address);
      bench_b_data = workspace_memory[case_index * 256 + address];
    end
    @(negedge clk);
    bench_b_enable = 1'b0;
  endtask

  // Run one job and check it cycle by cycle
  // Old ring pair p of a slot: its words and their bits, low part first. A low
  // pair sits in one word, a high pair has its low byte in the low pair's word
  // and the rest in word 3v + 1.
  function automatic int pair_word(input int p, input bit upper_part);
    int v;
    v = (p % 16) / 2;
    if (p >= 16 && upper_part) begin
      return 3 * v + 1;
    end
    return 3 * v + ((p % 2) ? 2 : 0);
  endfunction

  function automatic logic [31:0] pair_mask(input int p, input bit upper_part);
    if (p < 16) begin
      return 32'h00ffffff;
    end
    if (!upper_part) begin
      return 32'hff000000;
    end
    return (p % 2) ? 32'hffff0000 : 32'h0000ffff;
  endfunction

  task automatic run_case(input int case_index);
    logic [11:0] settings;
    logic        old_pair_read [32];
    logic        old_pair_replaced [32];
    int          old_word_reads [24];
    int          replace_part [32];
    int          release_due [33];
    logic        area_written [64];
    logic        bin_seen [64];
    int          cycle;
    int          done_cycle;
    int          results;
    int          last_result;
    int          busy_port_run;
    int          previous_words_read;
    int          input_low;
    bit          finished;
    logic [7:0]  old_base;
    logic [7:0]  new_base;
    logic [7:0]  spare_address;
    int          replace_index;

    settings = config_memory[case_index];
    for (int n = 0; n < 32; n++) begin
      old_pair_read[n] = 1'b0;
      old_pair_replaced[n] = 1'b0;
      replace_part[n] = 0;
    end
    for (int n = 0; n < 24; n++) begin
      old_word_reads[n] = 0;
    end
    for (int n = 0; n < 33; n++) begin
      release_due[n] = -1;
    end
    for (int n = 0; n < 64; n++) begin
      area_written[n] = 1'b0;
      bin_seen[n] = 1'b0;
    end
    results = 0;
    last_result = -10;
    busy_port_run = 0;
    previous_words_read = 0;
    finished = 1'b0;
    done_cycle = -1;
    spare_address = 8'd96;

    preload(case_index);

    // Inputs of the job in the transform area
    case (settings[9:8])
      2'd0: input_low = 64;
      2'd1: input_low = 0;
      default: input_low = 32;
    endcase

    @(negedge clk);
    if (tx_words_read != 6'd32) begin
      fail($sformatf("case %0d: tx_words_read %0d while idle", case_index, tx_words_read));
    end
    mode = settings[9:8];
    tx_slot_old = settings[7:6];
    tx_slot_new = settings[5:4];
    error_shift = settings[3:0];
    old_base = 8'(24 * int'(tx_slot_old));
    new_base = 8'(24 * int'(tx_slot_new));
    start = 1'b1;

    for (cycle = 0; cycle < TIMEOUT && !finished; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
        start = 1'b0;
      end
      bench_b_enable = 1'b0;

      // Let the engine's combinational outputs follow start
      #1;

      // Old slot words must have been read before they are released
      if (mode == 2'd0) begin
        if (int'(tx_words_read) < previous_words_read) begin
          fail($sformatf("case %0d cycle %0d: tx_words_read fell to %0d", case_index, cycle, tx_words_read));
        end
        if (tx_words_read > 6'd32) begin
          fail($sformatf("case %0d cycle %0d: tx_words_read %0d", case_index, cycle, tx_words_read));
        end
        for (int n = 0; n < 32; n++) begin
          if (n < int'(tx_words_read) && !old_pair_read[n]) begin
            fail($sformatf("case %0d cycle %0d: pair %0d released before it was read", case_index, cycle, n));
          end
        end
        previous_words_read = int'(tx_words_read);

        // Released pairs must not lag their reads, or samples wait longer than the
        // stated leads allow: a count of n is due 4 cycles after the read that frees it
        for (int n = 1; n <= 32; n++) begin
          if (release_due[n] == cycle && int'(tx_words_read) < n) begin
            fail($sformatf("case %0d cycle %0d: tx_words_read %0d, %0d due", case_index, cycle, tx_words_read, n));
          end
        end
      end else if (tx_words_read != 6'd32) begin
        fail($sformatf("case %0d cycle %0d: tx_words_read %0d in mode %0d", case_index, cycle, tx_words_read, mode));
      end

      // Reads stay inside the job's inputs and what it wrote itself
      if (work_read_enable) begin
        if (work_read_address >= 8'd192) begin
          if (int'(work_read_address) - 192 < input_low && !area_written[work_read_address - 8'd192]) begin
            fail($sformatf("case %0d cycle %0d: read of unwritten word %0d", case_index, cycle, work_read_address));
          end
        end else if (mode != 2'd0) begin
          fail($sformatf("case %0d cycle %0d: ring read %0d in mode %0d", case_index, cycle, work_read_address, mode));
        end else if (work_read_address >= old_base && work_read_address < old_base + 8'd24) begin
          for (int n = 0; n < 32; n++) begin
            if (old_pair_replaced[n] && (pair_word(n, 1'b0) == int'(work_read_address - old_base)
                                         || pair_word(n, 1'b1) == int'(work_read_address - old_base))) begin
              fail($sformatf("case %0d cycle %0d: read of word %0d after pair %0d was replaced", case_index, cycle,
                             work_read_address, n));
            end
          end
        end else if (!(work_read_address >= new_base && work_read_address < new_base + 8'd24)) begin
          fail($sformatf("case %0d cycle %0d: read outside the slots %0d", case_index, cycle, work_read_address));
        end
        if (work_write_enable && work_write_address == work_read_address) begin
          fail($sformatf("case %0d cycle %0d: read and write of word %0d", case_index, cycle, work_read_address));
        end
      end

      // Writes stay in the transform area and leave port B free often enough
      if (sample_slot == work_write_enable) begin
        fail($sformatf("case %0d cycle %0d: sample_slot %0b with write %0b", case_index, cycle, sample_slot, work_write_enable));
      end
      if (work_write_enable) begin
        if (!busy) begin
          fail($sformatf("case %0d cycle %0d: write while idle", case_index, cycle));
        end
        if (work_write_address < 8'd192) begin
          fail($sformatf("case %0d cycle %0d: write outside the transform area %0d", case_index, cycle, work_write_address));
        end else begin
          area_written[work_write_address - 8'd192] = 1'b1;
        end
      end
      if (busy && !sample_slot) begin
        busy_port_run++;
        if (busy_port_run >= 16) begin
          fail($sformatf("case %0d cycle %0d: port B busy for 16 cycles", case_index, cycle));
        end
      end else begin
        busy_port_run = 0;
      end

      // Results
      if (result_valid) begin
        if (mode == 2'd1) begin
          fail($sformatf("case %0d cycle %0d: result in the inverse mode", case_index, cycle));
        end else if (bin_seen[result_bin]) begin
          fail($sformatf("case %0d cycle %0d: bin %0d twice", case_index, cycle, result_bin));
        end else begin
          bin_seen[result_bin] = 1'b1;
          if ({result_im, result_re} != expected_memory[case_index * 64 + int'(result_bin)]) begin
            fail($sformatf("case %0d bin %0d: got %08x expected %08x", case_index, result_bin,
                           {result_im, result_re}, expected_memory[case_index * 64 + int'(result_bin)]));
          end
        end
        if (mode == 2'd0 && cycle - last_result < 2) begin
          fail($sformatf("case %0d cycle %0d: results %0d cycles apart", case_index, cycle, cycle - last_result));
        end
        last_result = cycle;
        results++;
      end

      // Take free port B cycles for sample traffic, overwriting released old pairs first
      // with masked writes, one part of a pair a cycle
      if (sample_slot && busy) begin
        bench_b_enable = 1'b1;
        bench_b_data = $urandom();
        bench_b_mask = 32'hffffffff;
        bench_b_address = spare_address;
        replace_index = -1;
        if (mode == 2'd0) begin
          for (int n = 31; n >= 0; n--) begin
            if (n < int'(tx_words_read) && replace_part[n] < ((n >= 16) ? 2 : 1)) begin
              replace_index = n;
            end
          end
        end
        if (replace_index >= 0) begin
          old_pair_replaced[replace_index] = 1'b1;
          bench_b_address = old_base + 8'(pair_word(replace_index, replace_part[replace_index] != 0));
          bench_b_mask = pair_mask(replace_index, replace_part[replace_index] != 0);
          replace_part[replace_index]++;
        end else begin
          spare_address = (spare_address == 8'd191) ? 8'd96 : spare_address + 8'd1;
        end
        if (work_read_enable && bench_b_address == work_read_address) begin
          fail($sformatf("case %0d cycle %0d: sample write meets a read of %0d", case_index, cycle, work_read_address));
        end
      end

      // Mark reads after the checks of this cycle. Word 3v + 1 serves pair 2v + 16
      // on its first read and pair 2v + 17 on its second.
      if (work_read_enable && mode == 2'd0 && work_read_address >= old_base && work_read_address < old_base + 8'd24) begin
        old_word_reads[work_read_address - old_base]++;
        for (int u = 0; u < 16; u++) begin
          if (int'(work_read_address - old_base) == pair_word(u, 1'b0) && old_word_reads[pair_word(u, 1'b0)] == 1) begin
            release_due[(u == 15) ? 31 : u + 1] = cycle + 4;
          end
        end
        if (int'(work_read_address - old_base) == pair_word(31, 1'b1) && old_word_reads[pair_word(31, 1'b1)] == 2) begin
          release_due[32] = cycle + 4;
        end
        for (int v = 0; v < 8; v++) begin
          old_pair_read[2 * v] = old_word_reads[3 * v] > 0;
          old_pair_read[2 * v + 1] = old_word_reads[3 * v + 2] > 0;
          old_pair_read[2 * v + 16] = old_word_reads[3 * v] > 0 && old_word_reads[3 * v + 1] > 0;
          old_pair_read[2 * v + 17] = old_word_reads[3 * v + 2] > 0 && old_word_reads[3 * v + 1] > 1;
        end
      end

      if (done) begin
        done_cycle = cycle;
        finished = 1'b1;
      end
    end

    @(negedge clk);
    bench_b_enable = 1'b0;
    if (done_cycle < 0) begin
      fail($sformatf("case %0d: no done within %0d cycles", case_index, TIMEOUT));
      return;
    end
    if (busy) begin
      fail($sformatf("case %0d: busy after done", case_index));
    end
    if (tx_words_read != 6'd32) begin
      fail($sformatf("case %0d: tx_words_read %0d after done", case_index, tx_words_read));
    end
    if (mode == 2'd0 && done_cycle > TRANSMIT_BUDGET) begin
      fail($sformatf("case %0d: %0d cycles, budget %0d", case_index, done_cycle, TRANSMIT_BUDGET));
    end
    if (mode != 2'd0 && done_cycle > TRANSFORM_BUDGET) begin
      fail($sformatf("case %0d: %0d cycles, budget %0d", case_index, done_cycle, TRANSFORM_BUDGET));
    end
    if (mode != 2'd1 && results != 64) begin
      fail($sformatf("case %0d: %0d results", case_index, results));
    end
    if (done_cycle > worst_cycles[mode]) begin
      worst_cycles[mode] = done_cycle;
    end
    case_total[mode]++;

    // Read back the inverse output at bit-reversed addresses
    if (mode == 2'd1) begin
      for (int index = 0; index < 64; index++) begin
        @(negedge clk);
        bench_a_enable = 1'b1;
        bench_a_address = 8'(192 + index);
        @(negedge clk);
        bench_a_enable = 1'b0;
        @(negedge clk);
        if (work_read_data != expected_memory[case_index * 64 + index]) begin
          fail($sformatf("case %0d word %0d: got %08x expected %08x", case_index, 192 + index,
                         work_read_data, expected_memory[case_index * 64 + index]));
        end
      end
    end
    $display("case %0d %s: %0d cycles, %0d errors so far", case_index, mode_name(mode), done_cycle, errors);
  endtask

  initial begin
    string vectors;
    int    count_file;
    int    scanned;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    count_file = $fopen({vectors, "/count.txt"}, "r");
    if (count_file == 0) begin
      $fatal(1, "cannot open %s/count.txt", vectors);
    end
    scanned = $fscanf(count_file, "%d", case_count);
    $fclose(count_file);
    if (scanned != 1 || case_count < 1 || case_count > MAX_CASES) begin
      $fatal(1, "bad case count in %s/count.txt", vectors);
    end
    $readmemh({vectors, "/config.hex"}, config_memory, 0, case_count - 1);
    $readmemh({vectors, "/workspace.hex"}, workspace_memory, 0, case_count * 256 - 1);
    $readmemh({vectors, "/expected.hex"}, expected_memory, 0, case_count * 64 - 1);
    $display("loaded %0d cases from %s", case_count, vectors);

    repeat (8) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);
    if (busy || done || !sample_slot || work_write_enable || work_read_enable) begin
      fail("engine not idle after reset");
    end

    for (int index = 0; index < case_count; index++) begin
      run_case(index);
    end

    $display("worst cycles: transmit %0d (%0d cases), inverse %0d (%0d cases), error %0d (%0d cases)",
             worst_cycles[0], case_total[0], worst_cycles[1], case_total[1], worst_cycles[2], case_total[2]);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors in %0d cases", errors, case_count);
    end
    $display("PASS: %0d cases", case_count);
    $finish;
  end

endmodule
