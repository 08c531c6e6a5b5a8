// Frame timer testbench

module tb_frame_timer;

  localparam int SLOT_CYCLES = 1536;
  localparam int START_DELAY = 512;
  localparam int SLOTS = 40;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic       reset_n;
  logic [3:0] frame_start;
  logic       slot_start;
  logic [1:0] slot_channel;
  logic [2:0] slot_block;
  logic       started;

  ec_frame_timer u_frame_timer (
    .clk          (clk),
    .reset_n      (reset_n),
    .frame_start  (frame_start),
    .slot_start   (slot_start),
    .slot_channel (slot_channel),
    .slot_block   (slot_block),
    .started      (started)
  );

  int multipliers;
  int block_cycles;
  int fetch_offset;
  int cycle;
  int release_cycle;
  int errors;
  int checked_frames;
  int checked_slots;

  logic reset_sampled;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_sampled <= reset_n;
  end

  function automatic int frame_offset(input int channel);
    return ((SLOT_CYCLES * channel - fetch_offset) % block_cycles + block_cycles) % block_cycles;
  endfunction

  // Compare every output cycle with the schedule from the reset release
  always @(negedge clk) begin
    int t;
    int slot;
    bit expect_slot;
    bit expect_frame;
    if (reset_n && (release_cycle >= 0)) begin
      t = cycle - (release_cycle + START_DELAY);
      if (started !== (t >= 0)) begin
        $error("cycle %0d (T0 + %0d): started %b", cycle, t, started);
        errors = errors + 1;
      end
      expect_slot = (t + 1 >= 0) && ((t + 1) % SLOT_CYCLES == 0);
      if (slot_start !== expect_slot) begin
        $error("cycle %0d (T0 + %0d): slot_start %b, expected %b", cycle, t, slot_start, expect_slot);
        errors = errors + 1;
      end
      if (expect_slot) begin
        slot = (t + 1) / SLOT_CYCLES;
        checked_slots = checked_slots + 1;
        if ((slot_channel != 2'(slot % 4)) || (slot_block != 3'((slot / 4) % 8))) begin
          $error("slot %0d: channel %0d block %0d", slot, slot_channel, slot_block);
          errors = errors + 1;
        end
      end
      for (int c = 0; c < 4; c++) begin
        expect_frame = (t >= frame_offset(c)) && ((t - frame_offset(c)) % block_cycles == 0);
        if (frame_start[c] !== expect_frame) begin
          $error("cycle %0d (T0 + %0d): frame_start[%0d] %b, expected %b", cycle, t, c, frame_start[c], expect_frame);
          errors = errors + 1;
        end
        if (expect_frame) begin
          checked_frames = checked_frames + 1;
        end
      end
    end else if (!reset_sampled && ({frame_start, slot_start, started} !== 6'd0)) begin
      $error("cycle %0d: outputs active in reset", cycle);
      errors = errors + 1;
    end
  end

  // Check that every slot's fetch lands at offset F of its channel's frame
  int last_frame [4];

  always @(negedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (frame_start[c]) begin
        last_frame[c] = cycle;
      end
    end
    if (slot_start && (last_frame[slot_channel] >= 0)) begin
      if (cycle + 1 - last_frame[slot_channel] != fetch_offset) begin
        $error("slot for channel %0d opens %0d cycles after its frame start", slot_channel,
               cycle + 1 - last_frame[slot_channel]);
        errors = errors + 1;
      end
    end
  end

  task automatic reset_for(input int cycles);
    @(negedge clk);
    reset_n <= 1'b0;
    release_cycle = -1;
    for (int c = 0; c < 4; c++) begin
      last_frame[c] = -1;
    end
    repeat (cycles) @(negedge clk);
    reset_n <= 1'b1;
    release_cycle = cycle;
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    checked_frames = 0;
    checked_slots = 0;
    release_cycle = -1;
    reset_n = 1'b0;
    if (!$value$plusargs("multipliers=%d", multipliers)) begin
      multipliers = 2;
    end
    block_cycles = (multipliers == 2) ? 2048 : 3072;
    fetch_offset = (multipliers == 2) ? 896 : 1152;
    $display("frame timer test: %0d multipliers, block %0d cycles, fetch offset %0d",
             multipliers, block_cycles, fetch_offset);
    for (int c = 0; c < 4; c++) begin
      $display("  channel %0d frame start at T0 + %0d + %0d i", c, frame_offset(c), block_cycles);
    end

    $display("reset of 8 cycles, %0d slots", SLOTS);
    reset_for(8);
    repeat (START_DELAY + SLOTS * SLOT_CYCLES) @(negedge clk);
    $display("  %0d frame starts and %0d slots checked", checked_frames, checked_slots);

    $display("reset in mid-run, %0d slots", SLOTS / 4);
    repeat (777) @(negedge clk);
    reset_for(8);
    repeat (START_DELAY + (SLOTS / 4) * SLOT_CYCLES) @(negedge clk);
    $display("  %0d frame starts and %0d slots checked", checked_frames, checked_slots);

    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "frame timer test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
