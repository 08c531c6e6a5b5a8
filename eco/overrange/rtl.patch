diff -ruN a/rtl/ec_chain_node.sv b/rtl/ec_chain_node.sv
--- a/rtl/ec_chain_node.sv	2026-12-25 16:00:22.943944347 +0000
+++ b/rtl/ec_chain_node.sv	2026-12-25 16:00:27.107451266 +0000
@@ -12,6 +12,7 @@
 
   input  logic        underrun_set,
   input  logic        overflow_set,
+  input  logic        overrange_set,
   input  logic        frame_processed,
 
   output logic [3:0]  step_shift_staging,
@@ -31,8 +32,8 @@
   logic        local_message;
   logic        control_write;
   logic        status_write;
-  logic [1:0]  status;
-  logic [1:0]  status_next;
+  logic [2:0]  status;
+  logic [2:0]  status_next;
   logic [15:0] frames;
   logic        frames_clk;
   logic [15:0] read_value;
@@ -75,14 +76,14 @@
   always_comb begin
     status_next = status;
     if (status_write) begin
-      status_next = status & ~message_data[1:0];
+      status_next = status & ~message_data[2:0];
     end
-    status_next = status_next | {overflow_set, underrun_set};
+    status_next = status_next | {overrange_set, overflow_set, underrun_set};
   end
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      status <= 2'b00;
+      status <= 3'b000;
     end else begin
       status <= status_next;
     end
@@ -108,7 +109,7 @@
   always_comb begin
     case (message_address)
       CONTROL_ADDRESS: read_value = {11'd0, freeze_staging, step_shift_staging};
-      STATUS_ADDRESS:  read_value = {14'd0, status};
+      STATUS_ADDRESS:  read_value = {13'd0, status};
       FRAMES_ADDRESS:  read_value = frames;
       default:         read_value = 16'd0;
     endcase
diff -ruN a/rtl/ec_channel.sv b/rtl/ec_channel.sv
--- a/rtl/ec_channel.sv	2026-12-25 16:00:22.943990974 +0000
+++ b/rtl/ec_channel.sv	2026-12-25 16:00:27.108016995 +0000
@@ -44,6 +44,7 @@
   logic         underrun_set;
   logic         frame_overflow_set;
   logic         sample_overflow_set;
+  logic         overrange_set;
   logic         frame_processed;
 
   logic         accept;
@@ -189,6 +190,7 @@
     .chain_out_data     (chain_out_data),
     .underrun_set       (underrun_set),
     .overflow_set       (frame_overflow_set | sample_overflow_set),
+    .overrange_set      (overrange_set),
     .frame_processed    (frame_processed),
     .step_shift_staging (step_shift_staging),
     .freeze_staging     (freeze_staging)
@@ -403,6 +405,7 @@
     .cancel_valid  (cancel_valid),
     .cancel_sample (cancel_sample),
     .error_shift   (error_shift),
+    .overrange_set (overrange_set),
     .sign_capture  (sign_capture),
     .result_valid  (result_valid),
     .result_bin    (result_bin),
diff -ruN a/rtl/ec_error.sv b/rtl/ec_error.sv
--- a/rtl/ec_error.sv	2026-12-25 16:00:22.944412022 +0000
+++ b/rtl/ec_error.sv	2026-12-25 16:00:27.107715621 +0000
@@ -19,6 +19,7 @@
   output logic         cancel_valid,
   output logic [13:0]  cancel_sample,
   output logic [3:0]   error_shift,
+  output logic         overrange_set,
 
   input  logic         sign_capture,
   input  logic         result_valid,
@@ -220,6 +221,9 @@
     end
   end
 
+  // Flag a block with an error word beyond 14 magnitude bits
+  assign overrange_set = active & (cycle == LAST_CYCLE) & magnitude[14];
+
   // Hold the deferred odd error words
   always_comb begin
     error_deferred = 1'b0;
