// Error unit testbench

module tb_error;

  localparam int MAX_BLOCKS = 64;
  localparam int BLOCK_WORDS = 1 + 4 * 64 + 2;
  localparam int SET_DELAY = 68;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic         reset_n = 1'b0;
  logic         start = 1'b0;
  logic [1:0]   rx_block_slot = 2'd0;
  logic         done;
  logic         read_enable;
  logic [7:0]   read_address;
  logic [31:0]  read_data;
  logic         write_enable;
  logic [7:0]   write_address;
  logic [31:0]  write_data;
  logic         cancel_valid;
  logic [13:0]  cancel_sample;
  logic [3:0]   error_shift;
  logic         overrange_set;
  logic [255:0] signs;

  ec_error u_error (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .start         (start),
    .rx_block_slot (rx_block_slot),
    .done          (done),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .cancel_valid  (cancel_valid),
    .cancel_sample (cancel_sample),
    .error_shift   (error_shift),
    .overrange_set (overrange_set),
    .sign_capture  (1'b0),
    .result_valid  (1'b0),
    .result_bin    (6'd0),
    .result_re     (16'd0),
    .result_im     (16'd0),
    .signs         (signs)
  );

  // Workspace with the read latency of the SRAM, two cycles
  logic [31:0] work [256];
  logic [31:0] read_stage;

  always @(posedge clk) begin
    if (read_enable) read_stage <= work[read_address];
    read_data <= read_stage;
    if (write_enable) work[write_address] <= write_data;
  end

  // Vectors
  logic [15:0] vectors [1 + MAX_BLOCKS * BLOCK_WORDS];
  int block_count;
  int errors = 0;
  int checked_pulses = 0;
  int flagged = 0;

  // Expectations of the running block
  int cycle = 0;
  int set_cycle = -1;
  bit expected_set = 1'b0;
  int current = -1;
  int cancel_index = 0;

  function automatic int base(int block);
    return 1 + block * BLOCK_WORDS;
  endfunction

  function automatic logic [15:0] field(int block, int part, int index);
    return vectors[base(block) + 1 + 64 * part + index];
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("FAIL cycle %0d block %0d: %s", cycle, current, message);
  endtask

  // Check the pulse in every cycle and the cancelled samples as they leave
  always @(posedge clk) begin
    if (reset_n) begin
      if (cycle == set_cycle) begin
        checked_pulses++;
        if (overrange_set !== expected_set)
          fail($sformatf("overrange_set is %b in the cycle that loads error_shift, expected %b", overrange_set, expected_set));
      end else if (overrange_set !== 1'b0) begin
        fail("overrange_set is high outside the cycle that loads error_shift");
      end
      if (cancel_valid === 1'b1 && current >= 0) begin
        if (cancel_index >= 64) fail("more than 64 cancelled samples");
        else if (cancel_sample !== 14'(field(current, 2, cancel_index)))
          fail($sformatf("cancelled sample %0d is %04h, expected %04h", cancel_index, cancel_sample, field(current, 2, cancel_index)));
        cancel_index++;
      end
    end
    cycle++;
  end

  // Load a block into the receive slot and the estimate words
  // The receive ring packs 12-bit samples, eight in three words, low word first.
  task automatic load_block(int block);
    logic [1:0]  slot;
    logic [95:0] group;
    logic [15:0] word;
    slot = 2'(vectors[base(block)]);
    for (int a = 0; a < 256; a++) work[a] = {$urandom};
    for (int g = 0; g < 8; g++) begin
      for (int k = 0; k < 8; k++) begin
        word = field(block, 0, 8 * g + k);
        group[12 * k +: 12] = word[14:3];
      end
      for (int w = 0; w < 3; w++) work[96 + 24 * slot + 3 * g + w] = group[32 * w +: 32];
    end
    for (int p = 0; p < 32; p++) begin
      int n;
      n = 32 + p;
      work[192 + {n[0], n[1], n[2], n[3], n[4], n[5]}] = {field(block, 1, 2 * p + 1), field(block, 1, 2 * p)};
    end
    rx_block_slot = slot;
  endtask

  task automatic check_block(int block);
    logic [15:0] expected_shift;
    logic [31:0] expected_word;
    expected_shift = vectors[base(block) + 1 + 4 * 64];
    if (error_shift !== 4'(expected_shift))
      fail($sformatf("error_shift is %0d, expected %0d", error_shift, expected_shift));
    if (cancel_index != 64) fail($sformatf("%0d cancelled samples, expected 64", cancel_index));
    for (int i = 0; i < 32; i++) begin
      expected_word = {field(block, 3, 2 * i + 1), field(block, 3, 2 * i)};
      if (work[224 + i] !== expected_word)
        fail($sformatf("error word %0d is %08h, expected %08h", 224 + i, work[224 + i], expected_word));
    end
  endtask

  initial begin
    string path;
    int gap;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=FILE");
    $readmemh(path, vectors);
    block_count = int'(vectors[0]);
    if (block_count == 0 || block_count > MAX_BLOCKS) $fatal(1, "bad block count %0d in %s", block_count, path);
    $display("%0d blocks from %s", block_count, path);

    repeat (5) @(negedge clk);
    reset_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int b = 0; b < block_count; b++) begin
      current = b;
      load_block(b);
      expected_set = vectors[base(b) + 2 + 4 * 64][0];
      flagged += expected_set;
      cancel_index = 0;

      // The error step loads error_shift SET_DELAY cycles after start
      start = 1'b1;
      set_cycle = cycle + SET_DELAY;
      @(negedge clk);
      start = 1'b0;
      while (done !== 1'b1 && cycle < set_cycle + 8) @(negedge clk);
      if (done !== 1'b1) fail("no done");
      if (cycle != set_cycle + 1) fail($sformatf("done in cycle %0d, expected %0d", cycle, set_cycle + 1));
      repeat (2) @(negedge clk);
      check_block(b);

      // Idle for a while so that a held pulse shows
      gap = (b % 4 == 0) ? 40 : b % 3;
      repeat (gap) @(negedge clk);
      if (b % 10 == 9) $display("%0d of %0d blocks checked, %0d errors", b + 1, block_count, errors);
    end

    if (checked_pulses != block_count) fail($sformatf("%0d set cycles checked of %0d", checked_pulses, block_count));
    $display("%0d blocks, %0d with overrange, %0d set cycles checked", block_count, flagged, checked_pulses);
    if (errors == 0) begin
      $display("PASS: error unit, overrange pulse and error_shift match the model");
      $finish;
    end else begin
      $display("FAIL: %0d checks failed", errors);
      $fatal(1, "error unit test failed");
    end
  end

endmodule
