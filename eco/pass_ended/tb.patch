--- a/tb/ecr_tb.sv
+++ b/tb/ecr_tb.sv
@@ -597,11 +597,23 @@
       fail($sformatf("write of 0x%03h did not complete", addr));
   endtask
 
+  // Every read of STATUS checks pass_ended against the model of PASS_DONE.
+  // The flag allowed before the access counts too where core_rst_n met it,
+  // because the read may complete with its value from before the reset.
   task automatic csr_read(input logic [15:0] addr, output logic [31:0] value);
     bit done;
+    bit allowed_before [2];
+    int extra_before;
+    if (addr == A_STATUS) begin
+      extra_before = passes_ending();
+      for (int flag = 0; flag < 2; flag++)
+        allowed_before[flag] = pass_model.flag_allows(1'(flag), passes_settling(core_edges), extra_before);
+    end
     csr_access(1'b0, addr, '0, value, done);
     if (!done)
       fail($sformatf("read of 0x%03h did not complete", addr));
+    else if (addr == A_STATUS)
+      check_pass_ended(value, allowed_before, extra_before);
   endtask
 
   // Bits that a register defines; every other bit reads 0
@@ -609,7 +621,7 @@
     case (addr)
       A_ID, A_FIFO_OVERFLOW, A_RB_DATA, A_TAP_RE, A_TAP_IM: return 32'hFFFFFFFF;
       A_CTRL:                                               return 32'h00000001;
-      A_STATUS:                                             return 32'h001FFFF3;
+      A_STATUS:                                             return 32'h003FFFF3;
       A_START_DELTA:                                        return 32'h8000FFFF;
       A_DROP_HELD, A_DROP_STALE, A_DROP_OVERRUN, A_WINDOW_CANCEL, A_REPLAY_REJECT, A_PASS_DONE,
       A_TAG_MISMATCH, A_ECC_CORR, A_ECC_UNCORR:             return 32'h0000FFFF;
@@ -707,6 +719,35 @@
       fail($sformatf("PASS_DONE %s reads %0d, the model gives %s", what, value, pass_model.text()));
   endtask
 
+  function automatic void check_pass_ended(logic [31:0] word, bit allowed_before [2], int extra_before);
+    int missing;
+    int extra;
+    extra   = (passes_ending() > extra_before) ? passes_ending() : extra_before;
+    missing = passes_settling(csr_req_edge);
+    if (word[31:22] !== 10'h0)
+      fail($sformatf("STATUS reads 0x%08h, with bits 31:22 set", word));
+    else if (word[21] !== 1'b0 && word[21] !== 1'b1)
+      fail($sformatf("STATUS reads 0x%08h, with pass_ended unknown", word));
+    else if (!pass_model.flag_allows(word[21], missing, extra) && !(core_reset_seen && allowed_before[word[21]]))
+      fail($sformatf("STATUS.pass_ended reads %b, PASS_DONE may hold %s (%0d passes may not show, %0d may show early)",
+                     word[21], pass_model.text(), missing, extra));
+    else if (!core_reset_seen && (word[21] || (missing == 0 && extra == 0)))
+      pass_model.observe_flag(word[21]);
+  endfunction
+
+  task automatic read_pass_ended(output bit flag);
+    logic [31:0] word;
+    csr_read(A_STATUS, word);
+    flag = word[21];
+  endtask
+
+  task automatic pass_ended_check(bit expected_flag, string what = "");
+    bit flag;
+    read_pass_ended(flag);
+    if (flag !== expected_flag)
+      fail($sformatf("STATUS.pass_ended %s reads %b, expected %b", what, flag, expected_flag));
+  endtask
+
   // A clear while a pass can end is a race, which only the pass count test aims at
   task automatic clear_pass_done(logic [31:0] value = 32'h0);
     if (passes_ending() > 0 || passes_settling(core_edges) > 0)
@@ -1411,6 +1452,15 @@
     csr_check(A_TAP_IM, 32'h0, '1, "(TAP_IM)");
   endtask
 
+  // ID and STATUS once more at the end of every run, then the verdict
+  task automatic end_run();
+    logic [31:0] word;
+    phase = "end of the run";
+    csr_check(A_ID, ID_VALUE, '1, "(ID at the end of the run)");
+    csr_read(A_STATUS, word);
+    finish_run();
+  endtask
+
   // A window on every channel, ending behind both streams
   task automatic freeze_all(int behind, logic [3:0] mask = 4'hF);
     for (int c = 0; c < 4; c++)
@@ -1489,12 +1539,13 @@
       "alignment":       limit_ns = 300000.0;
       "wrap":            limit_ns = 250000.0;
       "reset_alone":     limit_ns = 450000.0;
-      "reset_handshake": limit_ns = 300000.0;
+      "reset_handshake": limit_ns = 900000.0;
       "reset_start":     limit_ns = 200000.0;
       "acceptance":      limit_ns = 300000.0;
       "start_reset":     limit_ns = 200000.0;
       "cancel":          limit_ns = 300000.0;
       "pass_count":      limit_ns = 700000.0;
+      "pass_ended":      limit_ns = 600000.0;
       default:           limit_ns = 1000.0;
     endcase
     fork
@@ -1504,7 +1555,7 @@
     $display("test %s, seed %0d, TAPS %0d", test_name, seed, TAPS);
     if (!(test_name inside {"workload", "registers", "freeze", "release", "alignment", "wrap", "reset_alone",
                             "reset_handshake", "reset_start", "acceptance", "start_reset", "cancel",
-                            "pass_count"})) begin
+                            "pass_count", "pass_ended"})) begin
       fail($sformatf("no test named %s", test_name));
       finish_run();
     end
@@ -1512,7 +1563,7 @@
   end
 
   // One process for each test keeps the simulator's build of each small
-  initial begin wait (setup_done); if (test_name == "workload")        begin test_workload();        finish_run(); end end
+  initial begin wait (setup_done); if (test_name == "workload")        begin test_workload();        end_run(); end end
   // The pass counter's test follows the register test in its run, because
   // the bench may hold at most twelve runs.
   initial begin
@@ -1525,19 +1576,34 @@
         begin #1; model_core_reset(); end
       join
       test_pass_count();
-      finish_run();
+      end_run();
+    end
+  end
+  initial begin wait (setup_done); if (test_name == "freeze")          begin test_freeze();          end_run(); end end
+  initial begin wait (setup_done); if (test_name == "release")         begin test_release();         end_run(); end end
+  initial begin wait (setup_done); if (test_name == "alignment")       begin test_alignment();       end_run(); end end
+  initial begin wait (setup_done); if (test_name == "wrap")            begin test_wrap();            end_run(); end end
+  initial begin wait (setup_done); if (test_name == "reset_alone")     begin test_reset_alone();     end_run(); end end
+  // The pass ended test follows the reset handshake test in its run, for the
+  // same reason.
+  initial begin
+    wait (setup_done);
+    if (test_name == "reset_handshake") begin
+      test_reset_handshake();
+      phase = "core reset before the pass ended flag";
+      fork
+        reset_pulse(0, CORE_RESET_NS);
+        begin #1; model_core_reset(); end
+      join
+      test_pass_ended();
+      end_run();
     end
   end
-  initial begin wait (setup_done); if (test_name == "freeze")          begin test_freeze();          finish_run(); end end
-  initial begin wait (setup_done); if (test_name == "release")         begin test_release();         finish_run(); end end
-  initial begin wait (setup_done); if (test_name == "alignment")       begin test_alignment();       finish_run(); end end
-  initial begin wait (setup_done); if (test_name == "wrap")            begin test_wrap();            finish_run(); end end
-  initial begin wait (setup_done); if (test_name == "reset_alone")     begin test_reset_alone();     finish_run(); end end
-  initial begin wait (setup_done); if (test_name == "reset_handshake") begin test_reset_handshake(); finish_run(); end end
-  initial begin wait (setup_done); if (test_name == "reset_start")     begin test_reset_start();     finish_run(); end end
-  initial begin wait (setup_done); if (test_name == "acceptance")      begin test_acceptance();      finish_run(); end end
-  initial begin wait (setup_done); if (test_name == "start_reset")     begin test_start_reset();     finish_run(); end end
-  initial begin wait (setup_done); if (test_name == "cancel")          begin test_cancel();          finish_run(); end end
-  initial begin wait (setup_done); if (test_name == "pass_count")      begin test_pass_count();      finish_run(); end end
+  initial begin wait (setup_done); if (test_name == "reset_start")     begin test_reset_start();     end_run(); end end
+  initial begin wait (setup_done); if (test_name == "acceptance")      begin test_acceptance();      end_run(); end end
+  initial begin wait (setup_done); if (test_name == "start_reset")     begin test_start_reset();     end_run(); end end
+  initial begin wait (setup_done); if (test_name == "cancel")          begin test_cancel();          end_run(); end end
+  initial begin wait (setup_done); if (test_name == "pass_count")      begin test_pass_count();      end_run(); end end
+  initial begin wait (setup_done); if (test_name == "pass_ended")      begin test_pass_ended();      end_run(); end end
 
 endmodule
--- a/tb/ecr_tb_tests.svh
+++ b/tb/ecr_tb_tests.svh
@@ -1614,6 +1614,7 @@
   // One replay with a clear requested offset ns after the time at which the
   // calibration saw the last output, then the count once the passes are over
   task automatic clear_try(logic [3:0] channels, real offset, output int value);
+    bit      flag;
     int      timing;
     int      ends [$];
     real     stretch;
@@ -1643,7 +1644,11 @@
       if (channels[c])
         ends.push_back(1);
     pass_model.clear_against(ends);
+    read_pass_ended(flag);
     read_pass_done(value, $sformatf("(clear at %0.1f ns against the last output)", offset));
+    if (flag != (value != 0))
+      fail($sformatf("STATUS.pass_ended reads %b and PASS_DONE then %0d, after a clear at %0.1f ns against the last output",
+                     flag, value, offset));
     pass_model.observe(value);
   endtask
 
@@ -1825,3 +1830,93 @@
     read_pass_done(value, "(after the cut pass would have ended)");
     check_counters();
   endtask
+
+  // ==========================================================================
+  // Pass ended flag
+  // ==========================================================================
+
+  // Delays from the request of a PASS_DONE write to core_rst_n. The write
+  // takes effect about 9.5 ns after its request, and its acknowledge reaches
+  // the port about 25 ns later.
+  localparam int  CUT_WRITES = 8;
+  localparam real CUT_DELAYS [CUT_WRITES] = '{0.2, 6.2, 7.2, 8.2, 9.2, 10.2, 11.2, 24.2};
+
+  task automatic test_pass_ended();
+    logic [15:0] address;
+    logic [31:0] rdata;
+    bit          done;
+    bit          flag;
+    int          value;
+    int          reads [2];
+    power_on_reset();
+
+    phase = "pass ended at reset";
+    stream_gap[0] = 0;
+    stream_gap[1] = 0;
+    csr_check(A_ID, ID_VALUE, '1, "(ID)");
+    pass_ended_check(1'b0, "(after reset)");
+    setup_after_core_reset();
+    wait_count(700);
+    freeze_all(40);
+
+    // Four passes between two reads of STATUS, which is polled meanwhile
+    phase = "pass ended, four channels";
+    pass_ended_check(1'b0, "(before four passes)");
+    command(4'hF, 4'h0);
+    reads = '{0, 0};
+    while (!all_done()) begin
+      read_pass_ended(flag);
+      reads[flag]++;
+    end
+    wait_passes();
+    pass_ended_check(1'b1, "(after four passes)");
+    read_pass_done(value, "(after four passes)");
+    if (value != 4)
+      fail($sformatf("PASS_DONE reads %0d after four passes from a clear", value));
+    $display("pass ended: STATUS polled during four passes, %0d reads of 0 and %0d of 1", reads[0], reads[1]);
+    if (reads[0] == 0)
+      fail("bench: no poll saw pass_ended clear during the passes");
+
+    // Writes one address bit away from PASS_DONE, two of them counters that
+    // the write clears, leave the flag set
+    phase = "pass ended, writes near PASS_DONE";
+    for (int b = 0; b < 16; b++) begin
+      address = A_PASS_DONE ^ (16'h1 << b);
+      csr_write(address, draw.next());
+      for (int i = 0; i < N_COUNTERS; i++)
+        if (COUNTERS[i] == address)
+          expected[address] = 0;
+    end
+    pass_ended_check(1'b1, "(after writes near PASS_DONE)");
+    check_counters();
+
+    // Any value written clears it
+    phase = "pass ended, clear";
+    clear_pass_done(draw.next() | 32'h1);
+    pass_ended_check(1'b0, "(after a clear)");
+    read_pass_done(value, "(after a clear)");
+    pass_ended_check(1'b0, "(after a read of PASS_DONE)");
+
+    // core_rst_n at several points of a PASS_DONE write, each time with the
+    // flag set by four passes
+    phase = "core reset in a PASS_DONE write";
+    for (int k = 0; k < CUT_WRITES; k++) begin
+      if (k > 0) begin
+        setup_after_core_reset();
+        wait_count(700);
+        freeze_all(40);
+      end
+      command(4'hF, 4'h0);
+      wait_passes();
+      pass_ended_check(1'b1, "(before a PASS_DONE write)");
+      cut_access(1'b1, A_PASS_DONE, draw.next(), 0, CUT_DELAYS[k], CORE_RESET_NS, rdata, done);
+      model_core_reset();
+      if (!done)
+        fail($sformatf("a PASS_DONE write with core_rst_n %0.1f ns after its request did not complete", CUT_DELAYS[k]));
+      pass_ended_check(1'b0, $sformatf("(after core_rst_n %0.1f ns into a PASS_DONE write)", CUT_DELAYS[k]));
+      read_pass_done(value, $sformatf("(after core_rst_n %0.1f ns into a PASS_DONE write)", CUT_DELAYS[k]));
+      if (value != 0)
+        fail($sformatf("PASS_DONE reads %0d after core_rst_n %0.1f ns into its write", value, CUT_DELAYS[k]));
+    end
+    check_reset_values();
+  endtask
