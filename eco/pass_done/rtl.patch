--- a/rtl/ecr_regs.sv
+++ b/rtl/ecr_regs.sv
@@ -54,6 +54,7 @@
   input  logic [2:0]               reject_step,
   input  logic                     ds_overflow,
   input  logic                     us_overflow,
+  input  logic [3:0]               pass_done,
 
   // Read side
   output logic                     read_wake,
@@ -102,6 +103,7 @@
   localparam logic [15:0] ADDR_WINDOW_CANCEL = 16'h00B;
   localparam logic [15:0] ADDR_REPLAY_REJECT = 16'h00C;
   localparam logic [15:0] ADDR_FIFO_OVERFLOW = 16'h00D;
+  localparam logic [15:0] ADDR_PASS_DONE     = 16'h00E;
   localparam logic [15:0] ADDR_TAG_MISMATCH  = 16'h010;
   localparam logic [15:0] ADDR_ECC_CORR      = 16'h011;
   localparam logic [15:0] ADDR_ECC_UNCORR    = 16'h012;
@@ -116,7 +118,7 @@
   localparam logic [15:0] ADDR_TAP_IM        = 16'h042;
   localparam logic [15:0] ADDR_MU            = 16'h048;
 
-  localparam logic [31:0] ID_VALUE = {16'h0EC7, 8'h01, 8'(TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h0EC7, 8'h02, 8'(TAPS)};
 
   typedef enum logic [3:0] {
     S_IDLE,
@@ -200,6 +202,8 @@
   logic [15:0]           reject_count;
   logic [15:0]           ds_overflow_count;
   logic [15:0]           us_overflow_count;
+  logic [2:0]            pass_step;
+  logic [15:0]           pass_done_count;
 
   // ==========================================================================
   // Handshake with the reg_clk side
@@ -699,6 +703,24 @@
     .count  (us_overflow_count)
   );
 
+  // The passes that ended at one edge are added up in a register first, so that
+  // the wires from the partitions end at a flop. A pass is counted one cycle later.
+  always_ff @(posedge clk) begin
+    if (!srst_n) begin
+      pass_step <= '0;
+    end else begin
+      pass_step <= 3'(pass_done[0]) + 3'(pass_done[1]) + 3'(pass_done[2]) + 3'(pass_done[3]);
+    end
+  end
+
+  ecr_ctrl_counter #(.WIDTH(16), .STEP_W(3)) u_pass_done (
+    .clk    (clk),
+    .srst_n (srst_n),
+    .clear  (plain_write && (req_addr == ADDR_PASS_DONE)),
+    .step   (pass_step),
+    .count  (pass_done_count)
+  );
+
   // ==========================================================================
   // Read data
   // ==========================================================================
@@ -716,6 +738,7 @@
       ADDR_WINDOW_CANCEL: plain_data = {16'd0, cancel_count};
       ADDR_REPLAY_REJECT: plain_data = {16'd0, reject_count};
       ADDR_FIFO_OVERFLOW: plain_data = {us_overflow_count, ds_overflow_count};
+      ADDR_PASS_DONE:     plain_data = {16'd0, pass_done_count};
       ADDR_ECC_INJECT:    plain_data = {15'd0, inject_double, inject_bit_b, inject_bit_a, inject_ring, inject_arm};
       ADDR_RB_ADDR:       plain_data = {17'd0, rb_ring, 1'b0, rb_addr};
       ADDR_RB_STATUS:     plain_data = {22'd0, rb_status_double, rb_status_single, 1'b0, rb_status_check};
--- a/rtl/ecr_top.sv
+++ b/rtl/ecr_top.sv
@@ -632,6 +632,7 @@
     .reject_step       (reject_step),
     .ds_overflow       (ds_overflow),
     .us_overflow       (us_overflow),
+    .pass_done         (pass_done),
     .read_wake         (read_wake),
     .count_clear       (count_clear),
     .tag_count         (tag_count),
