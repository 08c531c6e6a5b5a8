diff -ruN a/tests/unit/channel/channel_model.py b/tests/unit/channel/channel_model.py
--- a/tests/unit/channel/channel_model.py	2026-12-25 16:00:22.951411039 +0000
+++ b/tests/unit/channel/channel_model.py	2026-12-25 16:07:03.675769182 +0000
@@ -20,8 +20,8 @@
 
 def frame_table(multipliers):
     if multipliers == 1:
-        return {"block_cycles": 3072, "fetch": 1152, "writeback_end": 2160}
-    return {"block_cycles": 2048, "fetch": 896, "writeback_end": 1904}
+        return {"block_cycles": 3072, "fetch": 1152, "cancel": 1616, "writeback_end": 2160}
+    return {"block_cycles": 2048, "fetch": 896, "cancel": 1360, "writeback_end": 1904}
 
 
 def pack_coefficient(word):
@@ -40,6 +40,7 @@
         self.spectra = [[(0, 0)] * 64 for _ in range(8)]
         self.signs = [(0, 0)] * 64
         self.frames = 0
+        self.overrange = False
 
     def process(self, block, tx_blocks, rx_blocks, step_shift, freeze):
         if not freeze:
@@ -53,6 +54,7 @@
         echo = ec_arith.channel_inverse(estimate)
         cancelled, errors = ec_arith.error_block(rx_blocks[block], echo)
         self.signs, _, _ = ec_arith.error_signs(errors)
+        self.overrange = ec_arith.error_overrange(errors)
         self.frames = (self.frames + 1) & 0xFFFF
         return cancelled
 
@@ -122,7 +124,8 @@
 
     model = Channel()
     staging = {"step_shift": 8, "freeze": 0}
-    status = {"underrun": 0, "overflow": 0}
+    status = {"underrun": 0, "overflow": 0, "overrange": 0}
+    overrange_due = False
     last_processed = -1
     armed = False
     cancel_expect = []
@@ -130,6 +133,11 @@
     chain_expect = []
     frame_log = []
     for frame, start in enumerate(frame_cycles):
+        # Set overrange of the last frame; its error step ended after that frame's accesses
+        if overrange_due:
+            status["overrange"] = 1
+            overrange_due = False
+
         # Apply the staged control and decide the frame
         active = dict(staging)
         complete = sum(1 for done in sample_done if done + 40 < start)
@@ -140,6 +148,7 @@
                 status["overflow"] = 1
             cancelled = model.process(block, tx_blocks, rx_blocks, active["step_shift"], active["freeze"])
             cancel_expect.extend(cancelled)
+            overrange_due = model.overrange
             last_processed = block
             residual = sum(c * c for c in cancelled) / 64
             echo = sum(r * r for r in rx_blocks[block]) / 64
@@ -168,6 +177,7 @@
             if event_frame != frame:
                 continue
             cycle = start + offset
+            assert offset < table["cancel"]
             if kind == "pass":
                 put(cycle, "chain", chain_word(1, 1, address, data))
                 chain_expect.append(chain_word(1, 0, address, data))
@@ -179,12 +189,13 @@
                 elif address == 1:
                     status["underrun"] &= ~data & 1
                     status["overflow"] &= ~(data >> 1) & 1
+                    status["overrange"] &= ~(data >> 2) & 1
             else:
                 put(cycle, "chain", chain_word(0, 0, address, 0))
                 if address == 0:
                     value = (staging["freeze"] << 4) | staging["step_shift"]
                 elif address == 1:
-                    value = (status["overflow"] << 1) | status["underrun"]
+                    value = (status["overrange"] << 2) | (status["overflow"] << 1) | status["underrun"]
                 elif address == 2:
                     value = model.frames
                 else:
diff -ruN a/tests/unit/error/gen_vectors.py b/tests/unit/error/gen_vectors.py
--- a/tests/unit/error/gen_vectors.py	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/unit/error/gen_vectors.py	2026-12-25 16:07:10.591513283 +0000
@@ -0,0 +1,112 @@
+#!/usr/bin/env python3
+"""Write error unit vectors from the arithmetic model."""
+
+import argparse
+import pathlib
+import random
+import sys
+
+sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
+
+import ec_arith  # noqa: E402
+
+SAMPLE_LIMIT = 2047
+ESTIMATE_LIMIT = 32767
+
+# Error words at the edges of 14 magnitude bits; the second and fourth set overrange
+BOUNDARIES = [16383, 16384, -16384, -16385]
+
+# Word positions for a boundary: first, last, an odd word of a deferred pair, an even word
+POSITIONS = [0, 63, 7, 30]
+
+
+def pair_for(error, rng):
+    """A receive sample and an estimate word whose difference is the error."""
+    while True:
+        sample = rng.randint(-SAMPLE_LIMIT - 1, SAMPLE_LIMIT)
+        estimate = (sample << ec_arith.SAMPLE_ALIGN) - error
+        if -ESTIMATE_LIMIT - 1 <= estimate <= ESTIMATE_LIMIT:
+            return sample, estimate
+
+
+def ordinary_block(rng, level):
+    """Errors of up to level in magnitude."""
+    receive, estimate = [], []
+    for _ in range(64):
+        sample, word = pair_for(rng.randint(-level, level), rng)
+        receive.append(sample)
+        estimate.append(word)
+    return receive, estimate
+
+
+def boundary_block(rng, error, position):
+    receive, estimate = ordinary_block(rng, 12000)
+    receive[position], estimate[position] = pair_for(error, rng)
+    return receive, estimate
+
+
+def blocks(rng):
+    cases = []
+
+    # Each boundary word alone in a block, at each position
+    for error in BOUNDARIES:
+        for position in POSITIONS:
+            cases.append((f"e = {error} at word {position}", *boundary_block(rng, error, position)))
+
+    # Both edges that stay below the flag in one block
+    receive, estimate = ordinary_block(rng, 9000)
+    receive[10], estimate[10] = pair_for(16383, rng)
+    receive[41], estimate[41] = pair_for(-16384, rng)
+    cases.append(("e = 16383 and -16384", receive, estimate))
+
+    # No estimate: full-scale receive samples never set the flag
+    receive = [rng.choice([-SAMPLE_LIMIT - 1, SAMPLE_LIMIT]) for _ in range(64)]
+    cases.append(("no estimate, full scale", receive, [0] * 64))
+
+    # Saturated errors in both directions
+    receive = [SAMPLE_LIMIT if i % 2 else -SAMPLE_LIMIT - 1 for i in range(64)]
+    estimate = [-ESTIMATE_LIMIT - 1 if i % 2 else ESTIMATE_LIMIT for i in range(64)]
+    cases.append(("saturated", receive, estimate))
+
+    # A zero block and ordinary blocks of every normalization shift
+    cases.append(("zero", [0] * 64, [0] * 64))
+    for bits in range(1, 16):
+        cases.append((f"ordinary, {bits} bits", *ordinary_block(rng, (1 << bits) - 1)))
+    for index in range(12):
+        level = rng.choice([300, 4000, 16000, 20000, 32767])
+        cases.append((f"random {index}", *ordinary_block(rng, level)))
+    return cases
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--out", required=True, help="vector file to write")
+    parser.add_argument("--seed", type=int, default=1)
+    arguments = parser.parse_args()
+
+    rng = random.Random(arguments.seed)
+    lines = []
+    flagged = 0
+    cases = blocks(rng)
+    for index, (name, receive, estimate) in enumerate(cases):
+        echo = [0] * 64 + estimate
+        cancelled, errors = ec_arith.error_block(receive, echo)
+        shift = ec_arith.normalize_shift(errors)
+        overrange = ec_arith.error_overrange(errors)
+        flagged += overrange
+        lines.append(f"{index % 3:04x}")
+        lines += [f"{(sample << ec_arith.SAMPLE_ALIGN) & 0xFFFF:04x}" for sample in receive]
+        lines += [f"{word & 0xFFFF:04x}" for word in estimate]
+        lines += [f"{value & 0x3FFF:04x}" for value in cancelled]
+        lines += [f"{value & 0xFFFF:04x}" for value in errors]
+        lines += [f"{shift:04x}", f"{int(overrange):04x}"]
+        print(f"block {index}: {name}, shift {shift}, overrange {int(overrange)}")
+
+    path = pathlib.Path(arguments.out)
+    path.parent.mkdir(parents=True, exist_ok=True)
+    path.write_text(f"{len(cases):04x}\n" + "\n".join(lines) + "\n")
+    print(f"{len(cases)} blocks, {flagged} with overrange, written to {path}")
+
+
+if __name__ == "__main__":
+    main()
diff -ruN a/tests/unit/error/tb_error.sv b/tests/unit/error/tb_error.sv
--- a/tests/unit/error/tb_error.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/unit/error/tb_error.sv	2026-12-25 16:05:39.658825337 +0000
@@ -0,0 +1,187 @@
+// Error unit testbench
+
+module tb_error;
+
+  localparam int MAX_BLOCKS = 64;
+  localparam int BLOCK_WORDS = 1 + 4 * 64 + 2;
+  localparam int SET_DELAY = 68;
+
+  logic clk = 1'b0;
+
+  always #5 clk = ~clk;
+
+  logic         reset_n = 1'b0;
+  logic         start = 1'b0;
+  logic [1:0]   rx_block_slot = 2'd0;
+  logic         done;
+  logic         read_enable;
+  logic [7:0]   read_address;
+  logic [31:0]  read_data;
+  logic         write_enable;
+  logic [7:0]   write_address;
+  logic [31:0]  write_data;
+  logic         cancel_valid;
+  logic [13:0]  cancel_sample;
+  logic [3:0]   error_shift;
+  logic         overrange_set;
+  logic [255:0] signs;
+
+  ec_error u_error (
+    .clk           (clk),
+    .reset_n       (reset_n),
+    .scan_en       (1'b0),
+    .start         (start),
+    .rx_block_slot (rx_block_slot),
+    .done          (done),
+    .read_enable   (read_enable),
+    .read_address  (read_address),
+    .read_data     (read_data),
+    .write_enable  (write_enable),
+    .write_address (write_address),
+    .write_data    (write_data),
+    .cancel_valid  (cancel_valid),
+    .cancel_sample (cancel_sample),
+    .error_shift   (error_shift),
+    .overrange_set (overrange_set),
+    .sign_capture  (1'b0),
+    .result_valid  (1'b0),
+    .result_bin    (6'd0),
+    .result_re     (16'd0),
+    .result_im     (16'd0),
+    .signs         (signs)
+  );
+
+  // Workspace with the read latency of the SRAM, two cycles
+  logic [31:0] work [256];
+  logic [31:0] read_stage;
+
+  always @(posedge clk) begin
+    if (read_enable) read_stage <= work[read_address];
+    read_data <= read_stage;
+    if (write_enable) work[write_address] <= write_data;
+  end
+
+  // Vectors
+  logic [15:0] vectors [1 + MAX_BLOCKS * BLOCK_WORDS];
+  int block_count;
+  int errors = 0;
+  int checked_pulses = 0;
+  int flagged = 0;
+
+  // Expectations of the running block
+  int cycle = 0;
+  int set_cycle = -1;
+  bit expected_set = 1'b0;
+  int current = -1;
+  int cancel_index = 0;
+
+  function automatic int base(int block);
+    return 1 + block * BLOCK_WORDS;
+  endfunction
+
+  function automatic logic [15:0] field(int block, int part, int index);
+    return vectors[base(block) + 1 + 64 * part + index];
+  endfunction
+
+  task automatic fail(string message);
+    errors++;
+    if (errors <= 20) $display("FAIL cycle %0d block %0d: %s", cycle, current, message);
+  endtask
+
+  // Check the pulse in every cycle and the cancelled samples as they leave
+  always @(posedge clk) begin
+    if (reset_n) begin
+      if (cycle == set_cycle) begin
+        checked_pulses++;
+        if (overrange_set !== expected_set)
+          fail($sformatf("overrange_set is %b in the cycle that loads error_shift, expected %b", overrange_set, expected_set));
+      end else if (overrange_set !== 1'b0) begin
+        fail("overrange_set is high outside the cycle that loads error_shift");
+      end
+      if (cancel_valid === 1'b1 && current >= 0) begin
+        if (cancel_index >= 64) fail("more than 64 cancelled samples");
+        else if (cancel_sample !== 14'(field(current, 2, cancel_index)))
+          fail($sformatf("cancelled sample %0d is %04h, expected %04h", cancel_index, cancel_sample, field(current, 2, cancel_index)));
+        cancel_index++;
+      end
+    end
+    cycle++;
+  end
+
+  // Load a block into the receive slot and the estimate words
+  task automatic load_block(int block);
+    logic [1:0] slot;
+    slot = 2'(vectors[base(block)]);
+    for (int a = 0; a < 256; a++) work[a] = {$urandom};
+    for (int p = 0; p < 32; p++) begin
+      int n;
+      n = 32 + p;
+      work[96 + 32 * slot + p] = {field(block, 0, 2 * p + 1), field(block, 0, 2 * p)};
+      work[192 + {n[0], n[1], n[2], n[3], n[4], n[5]}] = {field(block, 1, 2 * p + 1), field(block, 1, 2 * p)};
+    end
+    rx_block_slot = slot;
+  endtask
+
+  task automatic check_block(int block);
+    logic [15:0] expected_shift;
+    logic [31:0] expected_word;
+    expected_shift = vectors[base(block) + 1 + 4 * 64];
+    if (error_shift !== 4'(expected_shift))
+      fail($sformatf("error_shift is %0d, expected %0d", error_shift, expected_shift));
+    if (cancel_index != 64) fail($sformatf("%0d cancelled samples, expected 64", cancel_index));
+    for (int i = 0; i < 32; i++) begin
+      expected_word = {field(block, 3, 2 * i + 1), field(block, 3, 2 * i)};
+      if (work[224 + i] !== expected_word)
+        fail($sformatf("error word %0d is %08h, expected %08h", 224 + i, work[224 + i], expected_word));
+    end
+  endtask
+
+  initial begin
+    string path;
+    int gap;
+    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=FILE");
+    $readmemh(path, vectors);
+    block_count = int'(vectors[0]);
+    if (block_count == 0 || block_count > MAX_BLOCKS) $fatal(1, "bad block count %0d in %s", block_count, path);
+    $display("%0d blocks from %s", block_count, path);
+
+    repeat (5) @(negedge clk);
+    reset_n = 1'b1;
+    repeat (3) @(negedge clk);
+
+    for (int b = 0; b < block_count; b++) begin
+      current = b;
+      load_block(b);
+      expected_set = vectors[base(b) + 2 + 4 * 64][0];
+      flagged += expected_set;
+      cancel_index = 0;
+
+      // The error step loads error_shift SET_DELAY cycles after start
+      start = 1'b1;
+      set_cycle = cycle + SET_DELAY;
+      @(negedge clk);
+      start = 1'b0;
+      while (done !== 1'b1 && cycle < set_cycle + 8) @(negedge clk);
+      if (done !== 1'b1) fail("no done");
+      if (cycle != set_cycle + 1) fail($sformatf("done in cycle %0d, expected %0d", cycle, set_cycle + 1));
+      repeat (2) @(negedge clk);
+      check_block(b);
+
+      // Idle for a while so that a held pulse shows
+      gap = (b % 4 == 0) ? 40 : b % 3;
+      repeat (gap) @(negedge clk);
+      if (b % 10 == 9) $display("%0d of %0d blocks checked, %0d errors", b + 1, block_count, errors);
+    end
+
+    if (checked_pulses != block_count) fail($sformatf("%0d set cycles checked of %0d", checked_pulses, block_count));
+    $display("%0d blocks, %0d with overrange, %0d set cycles checked", block_count, flagged, checked_pulses);
+    if (errors == 0) begin
+      $display("PASS: error unit, overrange pulse and error_shift match the model");
+      $finish;
+    end else begin
+      $display("FAIL: %0d checks failed", errors);
+      $fatal(1, "error unit test failed");
+    end
+  end
+
+endmodule
