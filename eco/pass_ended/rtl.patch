--- a/rtl/ecr_regs.sv
+++ b/rtl/ecr_regs.sv
@@ -118,7 +118,7 @@
   localparam logic [15:0] ADDR_TAP_IM        = 16'h042;
   localparam logic [15:0] ADDR_MU            = 16'h048;
 
-  localparam logic [31:0] ID_VALUE = {16'h0EC7, 8'h02, 8'(TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h0EC7, 8'h03, 8'(TAPS)};
 
   typedef enum logic [3:0] {
     S_IDLE,
@@ -204,6 +204,7 @@
   logic [15:0]           us_overflow_count;
   logic [2:0]            pass_step;
   logic [15:0]           pass_done_count;
+  logic                  pass_ended;
 
   // ==========================================================================
   // Handshake with the reg_clk side
@@ -721,6 +722,31 @@
     .count  (pass_done_count)
   );
 
+  // Set with the count and cleared with it, so that it reads 1 exactly while
+  // PASS_DONE is not 0. The clear wins, as in the counter.
+  always_ff @(posedge clk) begin
+    if (!srst_n || (plain_write && (req_addr == ADDR_PASS_DONE))) begin
+      pass_ended <= 1'b0;
+    end else if (pass_step != '0) begin
+      pass_ended <= 1'b1;
+    end
+  end
+
+  // A simulation starts the flag and the count from random values. The first
+  // edge with srst_n low clears both, so the check starts after it.
+  logic count_check_armed = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!srst_n) begin
+      count_check_armed <= 1'b1;
+    end
+  end
+
+  pass_ended_is_count: assert property (
+    @(posedge clk) disable iff (!(srst_n && count_check_armed))
+    pass_ended == (pass_done_count != '0)
+  );
+
   // ==========================================================================
   // Read data
   // ==========================================================================
@@ -729,7 +755,7 @@
     case (req_addr)
       ADDR_ID:            plain_data = ID_VALUE;
       ADDR_CTRL:          plain_data = {31'd0, capture_en};
-      ADDR_STATUS:        plain_data = {11'd0, offs_busy || (|dirty), replay_pending, release_pending,
+      ADDR_STATUS:        plain_data = {10'd0, pass_ended, offs_busy || (|dirty), replay_pending, release_pending,
                                         running, frozen, 2'b00, us_running, ds_running};
       ADDR_START_DELTA:   plain_data = {start_delta_valid, 15'd0, start_delta};
       ADDR_DROP_HELD:     plain_data = {16'd0, drop_held_count};
