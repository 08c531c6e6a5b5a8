diff -ruN a/model/ec_arith.py b/model/ec_arith.py
--- a/model/ec_arith.py	2026-12-25 16:00:22.946634204 +0000
+++ b/model/ec_arith.py	2026-12-25 16:00:38.069927525 +0000
@@ -190,11 +190,20 @@
     return cancelled, errors
 
 
-def normalize_shift(errors):
+def error_magnitude(errors):
     magnitude = 0
     for value in errors:
         magnitude |= value ^ (value >> 15)
-    return max(0, 14 - magnitude.bit_length())
+    return magnitude
+
+
+def normalize_shift(errors):
+    return max(0, 14 - error_magnitude(errors).bit_length())
+
+
+def error_overrange(errors):
+    """True when an error word needs all 15 magnitude bits (e >= 16384 or e <= -16385)."""
+    return bool(error_magnitude(errors) >> 14 & 1)
 
 
 def error_signs(errors):
diff -ruN a/model/ec_model.py b/model/ec_model.py
--- a/model/ec_model.py	2026-12-25 16:00:22.946798932 +0000
+++ b/model/ec_model.py	2026-12-25 16:19:27.704477303 +0000
@@ -4,7 +4,7 @@
 from dataclasses import dataclass
 
 from ec_arith import (channel_forward, channel_inverse, constrain, echo_estimate,
-                      error_block, error_signs, sample_word, update)
+                      error_block, error_overrange, error_signs, sample_word, update)
 
 CHANNELS = 4
 BLOCK_SAMPLES = 64
@@ -68,6 +68,10 @@
         return (0, 608)
 
     @property
+    def error_end(self):
+        return self.error_transform[0]
+
+    @property
     def job_cycles(self):
         return self.write_back_end - self.fetch_offset
 
@@ -118,6 +122,7 @@
     step_shift: int = 0
     freeze: bool = False
     error_shift: int = 0
+    overrange: bool = False
     receive_power: float = 0.0
     residual_power: float = 0.0
 
@@ -136,6 +141,8 @@
         self.active = Control()
         self.underrun = False
         self.overflow = False
+        self.overrange = False
+        self.overrange_due = None
         self.frames = 0
         self.last_processed = -1
         self.transmit_fifo = deque()
@@ -265,11 +272,16 @@
         cancelled, errors = error_block(receive, echo)
         self.signs, shift, _ = error_signs(errors)
 
+        # the flag sets when the error step ends, not at the frame start
+        overrange = error_overrange(errors)
+        if overrange:
+            self.overrange_due = cycle + table.error_end
+
         self.cancelled.extend(cancelled)
         self.last_processed = block
         self.frames = (self.frames + 1) & 0xFFFF
         self.records.append(FrameRecord(
-            cycle, block, True, self.active.step_shift, self.active.freeze, shift,
+            cycle, block, True, self.active.step_shift, self.active.freeze, shift, overrange,
             sum(r * r for r in receive) / BLOCK_SAMPLES,
             sum(c * c for c in cancelled) / BLOCK_SAMPLES))
 
@@ -286,7 +298,7 @@
         if address == CONTROL:
             return self.staging.word()
         if address == STATUS:
-            return int(self.underrun) | int(self.overflow) << 1
+            return int(self.underrun) | int(self.overflow) << 1 | int(self.overrange) << 2
         return self.frames
 
     def write(self, address, data):
@@ -297,6 +309,12 @@
                 self.underrun = False
             if data & 2:
                 self.overflow = False
+            if data & 4:
+                self.overrange = False
+
+    def end_error_step(self, cycle):
+        if self.overrange_due == cycle:
+            self.overrange = True
 
 
 @dataclass
@@ -378,6 +396,15 @@
                 if start - self.margin < cycle < start + self.table.job_cycles + self.margin:
                     raise ScenarioError(f"packet at cycle {cycle} inside the slot from {start}")
 
+    def check_status_timing(self, event):
+        # overrange sets at a nominal offset, so a STATUS access near a set can't be predicted
+        target = event.header >> 11 & 7
+        if target < CHANNELS and event.header & 3 == STATUS:
+            due = self.channels[target].overrange_due
+            if due is not None and abs(due - event.cycle) < self.margin:
+                raise ScenarioError(f"STATUS packet at cycle {event.cycle} within {self.margin} "
+                                    f"cycles of an overrange set of channel {target}")
+
     # stimulus and run
 
     def run(self, transmit, receive, first, offsets, period, events, end):
@@ -415,7 +442,11 @@
                 self.channels[c].arrive(cycle, transmit[c][i], receive[c][i])
             if cycle in event_at:
                 event = event_at[cycle]
+                self.check_status_timing(event)
                 self.responses.append(self.decode(event.header, event.data))
+            # set after the packet, so that a set wins over a clear in the same cycle
+            for channel in self.channels:
+                channel.end_error_step(cycle)
             while self.pending_jobs and self.pending_jobs[0] <= cycle:
                 self.pending_jobs.pop(0)
                 self.jobs = (self.jobs + 1) & 0xFFFF
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 16:00:22.946865878 +0000
+++ b/model/gen_cases.py	2026-12-25 16:00:44.513916709 +0000
@@ -445,8 +445,8 @@
         lines.append(f"  channel {channel.index}: gain DC {dc:+.2f} Nyquist {nyquist:+.2f}, "
                      f"ERLE {erle(channel, 0, 8):.1f} to {erle(channel, -8, None):.1f} dB, "
                      f"{channel.frames} frames, underrun {int(channel.underrun)}, "
-                     f"overflow {int(channel.overflow)}, FIFO depth {channel.deepest}, "
-                     f"wait {channel.longest_wait}")
+                     f"overflow {int(channel.overflow)}, overrange {int(channel.overrange)}, "
+                     f"FIFO depth {channel.deepest}, wait {channel.longest_wait}")
     return "\n".join(lines)
 
 
diff -ruN a/model/tests/test_model.py b/model/tests/test_model.py
--- a/model/tests/test_model.py	2026-12-25 16:00:22.947321080 +0000
+++ b/model/tests/test_model.py	2026-12-25 16:19:54.543900290 +0000
@@ -7,8 +7,8 @@
 
 import ec_model as model
 import gen_cases
-from ec_arith import (STEP_ALIGN, channel_forward, error_signs, normalize_shift, sign, step,
-                      update)
+from ec_arith import (STEP_ALIGN, channel_forward, error_block, error_overrange, error_signs,
+                      normalize_shift, sign, step, update)
 from ec_model import CONTROL, OPCODE_READ, OPCODE_WRITE, STATUS, TARGET_TOP, Event, header
 
 TABLE = model.FrameTable.for_multipliers(2)
@@ -268,6 +268,50 @@
     system.check_event(Event(start - 64, header(OPCODE_WRITE, 2, CONTROL), 1))
 
 
+# overrange
+
+@pytest.mark.parametrize("error, flag", [(16383, False), (16384, True), (-16384, False),
+                                         (-16385, True), (32767, True), (-32768, True)])
+def test_overrange_needs_bit_14_of_the_magnitude(error, flag):
+    assert error_overrange([5, -7] * 31 + [error, 0]) == flag
+
+
+def test_no_estimate_never_sets_overrange():
+    _, errors = error_block([-2048, 2047] * 32, [0] * 128)
+    assert min(errors) == -16384
+    assert not error_overrange(errors)
+
+
+def overrange_after_clear(offset, margin=0):
+    system = model.System(margin=margin)
+    channel = system.channels[0]
+    due = TABLE.frame_base(0) + TABLE.error_end
+    channel.overrange_due = due
+    events = [Event(due + offset, header(OPCODE_WRITE, 0, STATUS), 0x4)]
+    empty = [[] for _ in range(4)]
+    system.run(empty, empty, model.SUPERFRAME_START, [0] * 4, 32, events, due + max(offset, 0) + 10)
+    return system.decode(header(OPCODE_READ, 0, STATUS), 0)[1]
+
+
+@pytest.mark.parametrize("offset, value", [(-1, 0x4), (0, 0x4), (1, 0x0)])
+def test_overrange_set_wins_over_a_clear_in_its_cycle(offset, value):
+    assert overrange_after_clear(offset) == value
+
+
+def test_status_packet_near_an_overrange_set_is_refused():
+    with pytest.raises(model.ScenarioError):
+        overrange_after_clear(10, margin=model.MARGIN)
+    assert overrange_after_clear(model.MARGIN, margin=model.MARGIN) == 0x0
+
+
+def test_status_write_of_low_bits_keeps_overrange():
+    system = model.System()
+    channel = system.channels[3]
+    channel.overrange = True
+    system.decode(header(OPCODE_WRITE, 3, STATUS), 0x3)
+    assert system.decode(header(OPCODE_READ, 3, STATUS), 0)[1] == 0x4
+
+
 # frame timer
 
 @pytest.mark.parametrize("multipliers", [1, 2])
