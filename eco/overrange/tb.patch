diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-25 17:12:56.530184458 +0000
+++ b/tb/README.rst	2026-12-25 17:13:03.202056579 +0000
@@ -31,8 +31,8 @@
   transmit transform, echo estimate, error, signs, constraint jobs, STATUS,
   FRAMES, JOBS). Each frame is scored 1,480 cycles after its nominal start,
   when its cancel burst is complete.
-* The stream stress at the end of ``underrun_overflow`` compares the four
-  channels with each other (see *Stream stress*).
+* The stream stress in ``underrun_overflow`` compares the four channels with
+  each other (see *Stream stress*).
 
 Add ``+model_check`` to a case run to compare the testbench's frame model with
 the case as well. It must agree on every scenario, and it is the check that
@@ -100,12 +100,12 @@
                                  separated by 1 to 300 cycles of random inputs, and two
                                  resets 2 cycles apart during a burst, then seven blocks
                                  scored.
-``underrun_overflow``  63,000    Channel 0 starts late (no underrun before its first
+``underrun_overflow``  96,000    Channel 0 starts late (no underrun before its first
                                  block) and pauses (underrun); channel 1 gets three blocks
                                  at four times the rate (overflow); W1C clears only the
                                  bits written as 1. Channel 2 is scored throughout and
                                  channel 3 never sets a flag. Then, after a reset, the
-                                 stream stress.
+                                 stream stress, and after another, the echo turn.
 ``random_start``       37,000    Random power-up state and random inputs before the first
                                  reset, then twelve blocks scored.
 ``overflow``           56,000    Case ``overflow``: blocks faster than frames, so each
@@ -144,6 +144,43 @@
 start. You can rely on the comparison there, because every channel sees each
 block end at the same offset.
 
+Echo turn
+---------
+
+The last part of ``underrun_overflow`` sets ``overrange``. Every channel
+adapts with step shift 3 to a strong echo (7/8 of the transmit sample two
+samples back) for ten blocks, and then the echo changes its sign, with
+full-scale transmit samples. The estimate now adds to the receive sample, so
+the error words leave the 14-bit range and the flag sets in the frames that
+the model predicts. In the frames after the turn the testbench checks, in every
+channel:
+
+* STATUS before the turn reads 0, and after the first turned block reads
+  ``overrange``. A W1C of bit 2 then clears it.
+* A W1C that reaches the register one cycle after the set clears the flag.
+* A W1C that reaches the register in the cycle of the set leaves it set.
+* Channel 3 gets three blocks fewer than the others, so an idle frame sets its
+  ``underrun``. A W1C of bit 2 alone then clears ``overrange`` and leaves
+  ``underrun`` set.
+* A reset alone, while samples still arrive, clears it. The first packet
+  accepted after the reset reads STATUS of channel 0.
+
+The two timed clears need latencies that the specification leaves open, so
+the testbench holds them as constants read off the RTL:
+
+==================  =====  ====================================================
+constant            value  cycles
+==================  =====  ====================================================
+``CHAIN_DELAY``     4      from the acceptance of a data word to the write of
+                           channel 0's register
+``CHAIN_HOP``       3      added for each further channel on the chain
+``OVERRANGE_LEAD``  2      from the set to the last cancelled sample of the
+                           burst at the port
+==================  =====  ====================================================
+
+If a constant no longer matches the design, the clear in the cycle of the set
+lands one cycle off and one of the two timed checks fails.
+
 Checks in every run
 -------------------
 
diff -ruN a/tb/dahlgren_ec_tb.sv b/tb/dahlgren_ec_tb.sv
--- a/tb/dahlgren_ec_tb.sv	2026-12-25 17:12:56.530625213 +0000
+++ b/tb/dahlgren_ec_tb.sv	2026-12-25 17:13:03.202141117 +0000
@@ -22,6 +22,13 @@
   localparam int QUIET_CYCLES = SUPERFRAME_START - 8;
   localparam int JOB_DONE_CYCLES = 1100;
 
+  // Latencies of the design that only the same-cycle STATUS test relies on: from the
+  // acceptance of a data word to the write of channel 0's register, per further channel,
+  // and from the overrange set to the last cancelled sample of its burst at the port
+  localparam int CHAIN_DELAY = 4;
+  localparam int CHAIN_HOP = 3;
+  localparam int OVERRANGE_LEAD = 2;
+
   // Scoring times within a frame
   localparam int EVALUATE_OFFSET = CANCEL_OFFSET + BURST_LATENCY_MAX + BURST_LENGTH + 16;
   localparam int WINDOW_OFFSET = EVALUATE_OFFSET + 80;
@@ -168,10 +175,10 @@
   logic [4:0] control_staging[4];
   int control_time[4][MAX_EVENTS], w1c_time[4][MAX_EVENTS], schedule_time[MAX_EVENTS];
   logic [4:0] control_value[4][MAX_EVENTS];
-  logic [1:0] w1c_bits[4][MAX_EVENTS];
+  logic [2:0] w1c_bits[4][MAX_EVENTS];
   logic [3:0] schedule_value[MAX_EVENTS];
   int control_count[4] = '{default: 0}, control_applied[4] = '{default: 0};
-  int w1c_count[4] = '{default: 0}, w1c_applied[4] = '{default: 0};
+  int w1c_count[4] = '{default: 0}, w1c_applied[4] = '{default: 0}, overrange_applied[4] = '{default: 0};
   int schedule_count = 0;
   logic [3:0] schedule_mask = 4'hf;
 
@@ -292,6 +299,7 @@
       control_applied[c] = 0;
       w1c_count[c] = 0;
       w1c_applied[c] = 0;
+      overrange_applied[c] = 0;
       model_reset(c);
     end
     junk_count = 0;
@@ -445,7 +453,7 @@
       end else if (target < 3'd4 && address == 2'd1) begin
         if (w1c_count[target] < MAX_EVENTS) begin
           w1c_time[target][w1c_count[target]] = when;
-          w1c_bits[target][w1c_count[target]] = data[1:0];
+          w1c_bits[target][w1c_count[target]] = data[2:0];
           w1c_count[target]++;
         end
       end else if (target == 3'd4 && address == 2'd0) begin
@@ -462,7 +470,7 @@
     if (target < 3'd4 && address == 2'd0) word1 = {11'd0, control_staging[target]};
     else if (target < 3'd4) begin
       if (computed) check_read_window(target, when);
-      if (address == 2'd1) word1 = {14'd0, status_at(target, when)};
+      if (address == 2'd1) word1 = {13'd0, status_at(target, when)};
       else word1 = 16'(frame_count[target]);
     end else if (address == 2'd0) word1 = {12'd0, schedule_mask};
     else word1 = 16'(jobs_at(when, computed));
@@ -477,14 +485,37 @@
       fail($sformatf("bench: read of channel %0d at frame offset %0d, outside its window", channel, offset));
   endfunction
 
-  function automatic logic [1:0] status_at(int channel, int when);
-    logic [1:0] flags;
-    flags = {overflow_flag[channel], underrun_flag[channel]};
+  function automatic logic [2:0] status_at(int channel, int when);
+    logic [2:0] flags;
+    flags = {overrange_flag[channel], overflow_flag[channel], underrun_flag[channel]};
     for (int e = w1c_applied[channel]; e < w1c_count[channel]; e++)
-      if (w1c_time[channel][e] < when) flags &= ~w1c_bits[channel][e];
+      if (w1c_time[channel][e] < when) flags[1:0] &= ~w1c_bits[channel][e][1:0];
+    for (int e = overrange_applied[channel]; e < w1c_count[channel]; e++)
+      if (w1c_time[channel][e] < when) flags[2] &= ~w1c_bits[channel][e][2];
     return flags;
   endfunction
 
+  // Cycle in which the error step of a frame sets overrange, from the channel's burst offset
+  function automatic int overrange_set_cycle(int channel, int frame);
+    return frame_start(channel, frame) + CANCEL_OFFSET + burst_latency[channel] + BURST_LENGTH - 1 - OVERRANGE_LEAD;
+  endfunction
+
+  // Apply the overrange clears that reach the channel's register by a cycle
+  function automatic void clear_overrange(int channel, int last);
+    while (overrange_applied[channel] < w1c_count[channel]
+           && w1c_time[channel][overrange_applied[channel]] + CHAIN_DELAY + CHAIN_HOP * channel <= last) begin
+      if (w1c_bits[channel][overrange_applied[channel]][2]) overrange_flag[channel] = 0;
+      overrange_applied[channel]++;
+    end
+  endfunction
+
+  // Set overrange after the clears up to its own cycle, so a set wins over a clear
+  function automatic void set_overrange(int channel, int frame);
+    clear_overrange(channel, overrange_set_cycle(channel, frame));
+    overrange_flag[channel] = 1;
+    overrange_frame[channel] = frame;
+  endfunction
+
   function automatic logic [3:0] schedule_at(int when);
     logic [3:0] mask;
     mask = 4'hf;
@@ -672,6 +703,7 @@
       if (w1c_bits[channel][w1c_applied[channel]][1]) overflow_flag[channel] = 0;
       w1c_applied[channel]++;
     end
+    clear_overrange(channel, start - 1);
     for (int e = 0; e < control_count[channel]; e++)
       if (control_time[channel][e] > start - CONFIG_WINDOW && control_time[channel][e] < start + CONFIG_WINDOW)
         fail($sformatf("bench: CONTROL write of channel %0d at cycle %0d too close to its frame start", channel, control_time[channel][e]));
@@ -702,6 +734,7 @@
         block = (low - 1 > next_block) ? low - 1 : next_block;
         if (block > next_block) overflow_flag[channel] = 1;
         process_block(channel, block);
+        if (model_overrange) set_overrange(channel, frame);
         compare_block(channel, block);
         last_block[channel] = block;
         frame_count[channel]++;
diff -ruN a/tb/dahlgren_ec_tb_model.svh b/tb/dahlgren_ec_tb_model.svh
--- a/tb/dahlgren_ec_tb_model.svh	2026-12-25 17:12:56.530729328 +0000
+++ b/tb/dahlgren_ec_tb_model.svh	2026-12-25 17:13:03.202273305 +0000
@@ -28,12 +28,14 @@
   longint spectrum_re[4][8][64], spectrum_im[4][8][64];
   int sign_re[4][64], sign_im[4][64];
   int last_block[4];
-  bit underrun_flag[4], overflow_flag[4];
+  bit underrun_flag[4], overflow_flag[4], overrange_flag[4];
+  int overrange_frame[4];
   int frame_count[4];
   int active_step[4];
   bit active_freeze[4];
   logic [13:0] model_cancel[64];
   longint model_error[64];
+  bit model_overrange;
 
   function automatic longint saturate(longint value, int bits);
     longint top;
@@ -251,6 +253,8 @@
     last_block[channel] = -1;
     underrun_flag[channel] = 0;
     overflow_flag[channel] = 0;
+    overrange_flag[channel] = 0;
+    overrange_frame[channel] = -1;
     frame_count[channel] = 0;
     active_step[channel] = 8;
     active_freeze[channel] = 0;
@@ -319,6 +323,14 @@
     return (length > 14) ? 0 : 14 - length;
   endfunction
 
+  // Find an error word that needs bit 14 of the magnitude
+  function automatic bit error_overrange();
+    longint magnitude;
+    magnitude = 0;
+    for (int i = 0; i < bin_count; i++) magnitude |= (model_error[i] < 0) ? ~model_error[i] : model_error[i];
+    return magnitude[14];
+  endfunction
+
   // Process block m; transmit and receive samples come from the stimulus plan
   function automatic void process_block(int channel, int block);
     int shift;
@@ -346,6 +358,7 @@
     end
 
     // Keep the error signs for the next update
+    model_overrange = error_overrange();
     shift = normalize_shift();
     for (int i = 0; i < bin_count; i++) begin
       time_samples[i] = 0;
diff -ruN a/tb/dahlgren_ec_tb_runs.svh b/tb/dahlgren_ec_tb_runs.svh
--- a/tb/dahlgren_ec_tb_runs.svh	2026-12-25 17:12:56.530781706 +0000
+++ b/tb/dahlgren_ec_tb_runs.svh	2026-12-25 17:13:03.202397397 +0000
@@ -86,8 +86,8 @@
     when = next_window(channel);
     transact_at(when, header_of(OP_READ, channel, REG_STATUS), 16'h0);
     transact(header_of(OP_READ, channel, REG_FRAMES), 16'h0);
-    $display("cycle %0d: channel %0d STATUS %0b FRAMES %0d (model)", cycle, channel,
-             {overflow_flag[channel], underrun_flag[channel]}, frame_count[channel]);
+    $display("cycle %0d: channel %0d STATUS %03b FRAMES %0d (model)", cycle, channel,
+             status_at(channel, cycle + 1), frame_count[channel]);
   endtask
 
   task automatic write_channel(int channel, int address, logic [15:0] data);
@@ -409,11 +409,11 @@
 
     // Channel 1 after its fast blocks
     wait_cycle(fast_end + BLOCK_CYCLES);
-    transact_expect(next_window(1), header_of(OP_READ, 1, REG_STATUS), 16'h0, 16'h0002, 16'h0002);
+    transact_expect(next_window(1), header_of(OP_READ, 1, REG_STATUS), 16'h0, 16'h0002, 16'h0006);
     wait_cycle(fast_end + 3 * BLOCK_CYCLES);
     write_channel(1, REG_STATUS, 16'h0003);
     wait_cycle(cycle + BLOCK_CYCLES);
-    transact_expect(next_window(1), header_of(OP_READ, 1, REG_STATUS), 16'h0, 16'h0000, 16'h0003);
+    transact_expect(next_window(1), header_of(OP_READ, 1, REG_STATUS), 16'h0, 16'h0000, 16'h0007);
 
     // Channel 0 after its pause; W1C clears only the bits written as 1
     wait_cycle(frame_start(0, 9));
@@ -433,6 +433,7 @@
     if (frame_count[3] != 0) fail("bench: model processed a frame on channel 3");
 
     run_stream_stress();
+    run_echo_turn();
   endtask
 
   // Stress of both sample streams, the same in every channel's own frames
@@ -525,26 +526,26 @@
   endfunction
 
   // Read STATUS of every channel at the same offset of one frame; all must agree
-  task automatic compare_status(int frame, logic [1:0] expected, logic [1:0] mask, bit clear);
-    logic [1:0] status[4];
+  task automatic compare_status(int frame, logic [2:0] expected, logic [2:0] mask, bit clear);
+    logic [2:0] status[4];
     string action;
     foreach (frame_order[i]) begin
       int c;
       c = frame_order[i];
       wait_cycle(frame_start(c, frame) + WINDOW_OFFSET - 1);
       transact_expect(frame_start(c, frame) + WINDOW_OFFSET, header_of(OP_READ, c, REG_STATUS), 16'h0,
-                      {14'd0, expected}, {14'd0, mask});
-      status[c] = last_response[1:0];
+                      {13'd0, expected}, {13'd0, mask});
+      status[c] = last_response[2:0];
       if (clear) begin
         transact_expect(cycle + 1, header_of(OP_WRITE, c, REG_STATUS), 16'h0003, 16'h0000, 16'hffff);
-        transact_expect(cycle + 1, header_of(OP_READ, c, REG_STATUS), 16'h0, 16'h0000, 16'h0003);
+        transact_expect(cycle + 1, header_of(OP_READ, c, REG_STATUS), 16'h0, 16'h0000, 16'h0007);
       end
     end
     for (int c = 1; c < 4; c++)
       if (status[c] !== status[0])
-        fail($sformatf("frame %0d: channel %0d STATUS %02b, channel 0 %02b", frame, c, status[c], status[0]));
+        fail($sformatf("frame %0d: channel %0d STATUS %03b, channel 0 %03b", frame, c, status[c], status[0]));
     action = clear ? ", then cleared" : "";
-    $display("frame %0d: STATUS of channels 0 to 3 %02b %02b %02b %02b%s", frame,
+    $display("frame %0d: STATUS of channels 0 to 3 %03b %03b %03b %03b%s", frame,
              status[0], status[1], status[2], status[3], action);
   endtask
 
@@ -621,9 +622,9 @@
     wait_responses();
 
     // Check overflow and its W1C after each stress, and STATUS at the end
-    compare_status(STRESS_FRAME[0], 2'b10, 2'b10, 1);
-    compare_status(STRESS_FRAME[1], 2'b10, 2'b10, 1);
-    compare_status(STRESS_LAST_FRAME - 1, 2'b00, 2'b00, 0);
+    compare_status(STRESS_FRAME[0], 3'b010, 3'b110, 1);
+    compare_status(STRESS_FRAME[1], 3'b010, 3'b110, 1);
+    compare_status(STRESS_LAST_FRAME - 1, 3'b000, 3'b100, 0);
 
     // Wait for the comparison of the last frame
     wait_cycle(latest_frame_start(STRESS_LAST_FRAME) + EVALUATE_OFFSET + 1);
@@ -632,6 +633,123 @@
     differential = 0;
   endtask
 
+  // Echo path that turns its sign: overrange, its clears and a reset
+
+  localparam int TURN_STEP_SHIFT = 3;
+  localparam int TURN_ADAPT_BLOCKS = 10;
+  localparam int TURN_BLOCKS = 18;
+  localparam int TURN_SHORT_BLOCKS = 15;
+  localparam int TURN_FRAME = TURN_ADAPT_BLOCKS + 2;
+
+  // Strong echo, 7/8 of the transmit sample two samples back, with noise
+  function automatic logic [11:0] strong_echo_of(int channel, int index, bit turned);
+    longint value;
+    value = 0;
+    if (index >= 2) value = (7 * longint'($signed(tx_value[channel][index - 2]))) >>> 3;
+    if (turned) value = -value;
+    value += random_below(31) - 15;
+    return 12'(saturate(value, 12));
+  endfunction
+
+  // Send a STATUS write of overrange that reaches the channel's register in a given cycle
+  task automatic clear_overrange_at(int channel, int arrival);
+    int accept;
+    accept = arrival - CHAIN_DELAY - CHAIN_HOP * channel;
+    if (accept - 1 <= cycle + 1) fail($sformatf("bench: clear of channel %0d planned too late", channel));
+    queue_packet(accept - 1, header_of(OP_WRITE, channel, REG_STATUS), 16'h0004);
+    wait_responses();
+    if (w1c_count[channel] == 0 || w1c_time[channel][w1c_count[channel] - 1] != accept)
+      fail($sformatf("bench: clear of channel %0d not accepted in cycle %0d", channel, accept));
+  endtask
+
+  function automatic void expect_overrange(int channel, int frame, bit flag);
+    if (overrange_frame[channel] != frame)
+      fail($sformatf("bench: model sets no overrange on channel %0d in frame %0d", channel, frame));
+    if (status_at(channel, cycle + 1)[2] != flag)
+      fail($sformatf("bench: model overrange of channel %0d is %0b after frame %0d", channel, !flag, frame));
+  endfunction
+
+  // The filter adapts to a strong echo whose sign then turns, so the error leaves the
+  // receive range for some frames. Clears in those frames come before, in and after the
+  // set; then a reset alone must clear the flag.
+  task automatic run_echo_turn();
+    int start, index, frame;
+    bit turned;
+    watchdog_edges = edge_count + 50000;
+    apply_reset(16);
+    for (int c = 0; c < 4; c++) begin
+      model_enabled[c] = 1;
+      start = aligned_start(c, MID_FRAME, frame_start(c, 0) + 64);
+      for (int i = 0; i < 64 * (c == 3 ? TURN_SHORT_BLOCKS : TURN_BLOCKS); i++) begin
+        index = tx_count[c];
+        turned = (i >= 64 * TURN_ADAPT_BLOCKS);
+        add_tx(c, start + SAMPLE_PERIOD * i, turned ? 12'(random_below(4095) - 2047) : random_sample());
+        add_rx(c, start + SAMPLE_PERIOD * i, strong_echo_of(c, index, turned));
+      end
+    end
+    foreach (frame_order[i])
+      queue_packet(frame_start(frame_order[i], 0) + WINDOW_OFFSET, header_of(OP_WRITE, frame_order[i], REG_CONTROL),
+                   16'(TURN_STEP_SHIFT));
+    wait_responses();
+    $display("echo turn: step shift %0d, the echo turns its sign in the block of frame %0d",
+             TURN_STEP_SHIFT, TURN_FRAME);
+
+    // Before the turn the flag stays clear
+    foreach (frame_order[i]) begin
+      int c;
+      c = frame_order[i];
+      wait_cycle(frame_start(c, TURN_FRAME - 1));
+      read_channel(c);
+      if (overrange_flag[c]) fail($sformatf("bench: model sets overrange on channel %0d before the turn", c));
+    end
+
+    // Set by the turned block, then cleared by a write
+    foreach (frame_order[i]) begin
+      int c;
+      c = frame_order[i];
+      wait_cycle(frame_start(c, TURN_FRAME));
+      read_channel(c);
+      expect_overrange(c, TURN_FRAME, 1);
+      transact(header_of(OP_WRITE, c, REG_STATUS), 16'h0004);
+      transact(header_of(OP_READ, c, REG_STATUS), 16'h0);
+    end
+
+    // A clear one cycle after the set clears it
+    frame = TURN_FRAME + 1;
+    foreach (frame_order[i]) begin
+      int c;
+      c = frame_order[i];
+      clear_overrange_at(c, overrange_set_cycle(c, frame) + 1);
+      read_channel(c);
+      expect_overrange(c, frame, 0);
+    end
+
+    // A set wins over a clear in the same cycle
+    frame = TURN_FRAME + 2;
+    foreach (frame_order[i]) begin
+      int c;
+      c = frame_order[i];
+      clear_overrange_at(c, overrange_set_cycle(c, frame));
+      read_channel(c);
+      expect_overrange(c, frame, 1);
+    end
+
+    // Channel 3 runs out of blocks first; clearing overrange alone keeps its underrun
+    for (frame = TURN_FRAME + 3; frame < TURN_FRAME + 8 && !underrun_flag[3]; frame++)
+      wait_cycle(frame_start(3, frame) + 64);
+    if (!underrun_flag[3]) fail("bench: model sets no underrun on channel 3 after its last block");
+    transact(header_of(OP_WRITE, 3, REG_STATUS), 16'h0004);
+    read_channel(3);
+    if (status_at(3, cycle + 1) != 3'b001) fail("bench: model STATUS of channel 3 is not underrun alone after clearing overrange");
+
+    // Reset alone in mid-traffic; the first read after it finds the flag clear
+    $display("cycle %0d: reset with overrange set in every channel and samples still arriving", cycle);
+    apply_reset(RESET_CYCLES_MIN);
+    transact_at(0, header_of(OP_READ, 0, REG_STATUS), 16'h0);
+    $display("cycle %0d: STATUS of channel 0 read in cycle %0d, the first after the reset", cycle, header_cycle);
+    for (int c = 1; c < 4; c++) transact(header_of(OP_READ, c, REG_STATUS), 16'h0);
+  endtask
+
   // Random state and inputs before the first reset
   task automatic run_random_start();
     watchdog_edges = 60000;
