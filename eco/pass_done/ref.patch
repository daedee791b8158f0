--- a/tb/ecr_ref_pkg.sv
+++ b/tb/ecr_ref_pkg.sv
@@ -275,6 +275,82 @@
   endclass
 
   // ==========================================================================
+  // Identity and pass counter
+  // ==========================================================================
+
+  localparam logic [15:0] ID_BLOCK      = 16'h0EC7;
+  localparam logic [7:0]  ID_VERSION    = 8'h02;
+  localparam logic [31:0] ID_VALUE      = {ID_BLOCK, ID_VERSION, 8'(TAPS)};
+  localparam int          COUNTER_LIMIT = 65535;
+
+  // PASS_DONE, kept as the set of values that it may hold. A clear that meets
+  // pass ends leaves more than one value, and a read narrows the set again.
+  class ecr_pass_done_model;
+    bit values [int];
+
+    function new();
+      reset();
+    endfunction
+
+    // core_rst_n, or a write of any value
+    function void reset();
+      values.delete();
+      values[0] = 1'b1;
+    endfunction
+
+    function void clear();
+      reset();
+    endfunction
+
+    // Passes that ended in one cycle, up to four
+    function void count(int passes);
+      bit next [int];
+      foreach (values[value])
+        next[(value + passes > COUNTER_LIMIT) ? COUNTER_LIMIT : value + passes] = 1'b1;
+      values = next;
+    endfunction
+
+    // A clear whose cycle against the pass ends is not known. Each entry of
+    // ends is the number of passes that ended in one cycle, in order. The
+    // clear lands before every end, after every end, between two cycles or in
+    // one of them, where that cycle's passes count all or not at all.
+    function void clear_against(int ends [$]);
+      int after;
+      values.delete();
+      after = ends.sum();
+      values[after] = 1'b1;
+      foreach (ends[i]) begin
+        after -= ends[i];
+        values[after + ends[i]] = 1'b1;
+        values[after]           = 1'b1;
+      end
+    endfunction
+
+    // A read that may miss up to missing of the newest passes, or already
+    // count up to extra passes that the bench has not seen end
+    function bit allows(int value, int missing = 0, int extra = 0);
+      foreach (values[known])
+        for (int step = -missing; step <= extra; step++)
+          if (value == ((known + step > COUNTER_LIMIT) ? COUNTER_LIMIT : known + step))
+            return 1'b1;
+      return 1'b0;
+    endfunction
+
+    function void observe(int value);
+      values.delete();
+      values[value] = 1'b1;
+    endfunction
+
+    function string text();
+      string line;
+      line = "";
+      foreach (values[value])
+        line = (line == "") ? $sformatf("%0d", value) : $sformatf("%s or %0d", line, value);
+      return line;
+    endfunction
+  endclass
+
+  // ==========================================================================
   // Release and cancel bound monitor
   // ==========================================================================
 
