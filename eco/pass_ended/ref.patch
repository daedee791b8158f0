--- a/tb/ecr_ref_pkg.sv
+++ b/tb/ecr_ref_pkg.sv
@@ -279,7 +279,7 @@
   // ==========================================================================
 
   localparam logic [15:0] ID_BLOCK      = 16'h0EC7;
-  localparam logic [7:0]  ID_VERSION    = 8'h02;
+  localparam logic [7:0]  ID_VERSION    = 8'h03;
   localparam logic [31:0] ID_VALUE      = {ID_BLOCK, ID_VERSION, 8'(TAPS)};
   localparam int          COUNTER_LIMIT = 65535;
 
@@ -341,6 +341,27 @@
       values[value] = 1'b1;
     endfunction
 
+    // STATUS.pass_ended, with the margins of a read of PASS_DONE: the flag
+    // may read 1 where some allowed value is not 0, and 0 where one is 0
+    function bit flag_allows(bit flag, int missing = 0, int extra = 0);
+      foreach (values[known])
+        for (int step = -missing; step <= extra; step++)
+          if (known + step >= 0 && ((known + step != 0) == flag))
+            return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // A flag read narrows the set as a read of PASS_DONE does. A set that the
+    // flag contradicts is kept, since the read has already failed.
+    function void observe_flag(bit flag);
+      bit next [int];
+      foreach (values[value])
+        if ((value != 0) == flag)
+          next[value] = 1'b1;
+      if (next.size() > 0)
+        values = next;
+    endfunction
+
     function string text();
       string line;
       line = "";
