--- a/tb/ecr_tb.sv
+++ b/tb/ecr_tb.sv
@@ -90,6 +90,7 @@
   localparam logic [15:0] A_WINDOW_CANCEL = 16'h00B;
   localparam logic [15:0] A_REPLAY_REJECT = 16'h00C;
   localparam logic [15:0] A_FIFO_OVERFLOW = 16'h00D;
+  localparam logic [15:0] A_PASS_DONE     = 16'h00E;
   localparam logic [15:0] A_TAG_MISMATCH  = 16'h010;
   localparam logic [15:0] A_ECC_CORR      = 16'h011;
   localparam logic [15:0] A_ECC_UNCORR    = 16'h012;
@@ -104,10 +105,10 @@
   localparam logic [15:0] A_TAP_IM        = 16'h042;
   localparam logic [15:0] A_MU            = 16'h048;
 
-  localparam int N_COUNTERS = 9;
+  localparam int N_COUNTERS = 10;
   localparam logic [15:0] COUNTERS [N_COUNTERS] = '{
     A_DROP_HELD, A_DROP_STALE, A_DROP_OVERRUN, A_WINDOW_CANCEL, A_REPLAY_REJECT,
-    A_FIFO_OVERFLOW, A_TAG_MISMATCH, A_ECC_CORR, A_ECC_UNCORR};
+    A_FIFO_OVERFLOW, A_PASS_DONE, A_TAG_MISMATCH, A_ECC_CORR, A_ECC_UNCORR};
 
   // ==========================================================================
   // Constants
@@ -121,6 +122,12 @@
   // the real figure is below two, so this keeps clear of every boundary
   localparam int  LAG        = 4;
 
+  // A pass is taken to show in PASS_DONE this many core_clk cycles after its
+  // last output on the link, and not to end while more outputs than the merge
+  // can hold are still to come
+  localparam int  PASS_SETTLE = 16;
+  localparam int  LINK_DEPTH  = 4;
+
   // Minimum reset lengths of the specification
   localparam real CORE_RESET_NS = 40.0;
   localparam real DS_RESET_NS   = 10.0;
@@ -146,6 +153,7 @@
   ecr_random          ready_draw;
   ecr_stimulus        stim;
   ecr_canceller_model canceller;
+  ecr_pass_done_model pass_model;
 
   // ==========================================================================
   // Window and scoreboard state
@@ -169,6 +177,7 @@
   int          outputs         [4];
   bit          stray           [4];     // outputs seen with no pass expected
   int          passes          [4];
+  longint      pass_end_edge   [4];
   longint      last_output_edge = 0;
   realtime     last_output_time = 0.0;
   bit          hold_valid       = 1'b0;
@@ -238,6 +247,7 @@
   real    us_period   = 2.44140625;
   real    reg_period  = 10.0;
   real    us_stretch  = 0.0;
+  real    reg_stretch = 0.0;
   longint core_edges  = 0;
   longint reg_edges   = 0;
 
@@ -271,11 +281,15 @@
     end
   end
 
+  // reg_stretch delays the next falling edge, to move the phase against core_clk
   initial begin
     #2.23;
     forever begin
       #(reg_period / 2.0);
-      reg_clk = ~reg_clk;
+      reg_clk = 1'b1;
+      #(reg_period / 2.0 + reg_stretch);
+      reg_stretch = 0.0;
+      reg_clk = 1'b0;
     end
   end
 
@@ -477,8 +491,9 @@
   // Register port
   // ==========================================================================
 
-  bit     csr_lock      = 1'b0;
-  longint csr_req_edge  = 0;      // core_clk edges counted when csr_req last rose
+  bit      csr_lock      = 1'b0;
+  longint  csr_req_edge  = 0;      // core_clk edges counted when csr_req last rose
+  realtime csr_req_time  = 0.0;
 
   // The master sits in reg_clk and is reset with it
   always @(negedge reg_rst_n)
@@ -540,6 +555,7 @@
     csr_addr        = addr;
     csr_wdata       = wdata;
     csr_req_edge    = core_edges;
+    csr_req_time    = $realtime;
     waited          = 0;
     forever begin
       @(negedge reg_clk);
@@ -595,7 +611,7 @@
       A_CTRL:                                               return 32'h00000001;
       A_STATUS:                                             return 32'h001FFFF3;
       A_START_DELTA:                                        return 32'h8000FFFF;
-      A_DROP_HELD, A_DROP_STALE, A_DROP_OVERRUN, A_WINDOW_CANCEL, A_REPLAY_REJECT,
+      A_DROP_HELD, A_DROP_STALE, A_DROP_OVERRUN, A_WINDOW_CANCEL, A_REPLAY_REJECT, A_PASS_DONE,
       A_TAG_MISMATCH, A_ECC_CORR, A_ECC_UNCORR:             return 32'h0000FFFF;
       A_ECC_INJECT:                                         return 32'h0001FFFF;
       A_RB_ADDR:                                            return 32'h000077FF;
@@ -646,6 +662,7 @@
     for (int i = 0; i < N_COUNTERS; i++)
       expected[COUNTERS[i]] = 0;
     canceller.reset();
+    pass_model.reset();
   endfunction
 
   function automatic void count(logic [15:0] addr, int amount = 1);
@@ -654,8 +671,59 @@
       expected[addr] = 16'hFFFF;
   endfunction
 
+  // Passes that can end inside an access starting now, and passes whose end
+  // may not show yet
+  function automatic int passes_ending();
+    int ending;
+    ending = 0;
+    for (int c = 0; c < 4; c++)
+      if (exp_queue[c].size() > 0 && exp_queue[c].size() <= LINK_DEPTH)
+        ending++;
+    return ending;
+  endfunction
+
+  function automatic int passes_settling(longint from_edge);
+    int settling;
+    settling = 0;
+    for (int c = 0; c < 4; c++)
+      if (passes[c] > 0 && pass_end_edge[c] + PASS_SETTLE > from_edge)
+        settling++;
+    return settling;
+  endfunction
+
+  task automatic read_pass_done(output int value, input string what = "");
+    logic [31:0] word;
+    int          missing;
+    int          extra;
+    extra = passes_ending();
+    csr_read(A_PASS_DONE, word);
+    if (passes_ending() > extra)
+      extra = passes_ending();
+    missing = passes_settling(csr_req_edge);
+    value   = int'(word[15:0]);
+    if (word[31:16] !== 16'h0)
+      fail($sformatf("PASS_DONE %s reads 0x%08h, with bits set outside its field", what, word));
+    else if (!pass_model.allows(value, missing, extra))
+      fail($sformatf("PASS_DONE %s reads %0d, the model gives %s", what, value, pass_model.text()));
+  endtask
+
+  // A clear while a pass can end is a race, which only the pass count test aims at
+  task automatic clear_pass_done(logic [31:0] value = 32'h0);
+    if (passes_ending() > 0 || passes_settling(core_edges) > 0)
+      fail("bench: PASS_DONE cleared while a pass can end");
+    csr_write(A_PASS_DONE, value);
+    pass_model.clear();
+  endtask
+
   task automatic check_counters(bit clear = 1'b0);
+    int passes_counted;
     for (int i = 0; i < N_COUNTERS; i++) begin
+      if (COUNTERS[i] == A_PASS_DONE) begin
+        read_pass_done(passes_counted, "(counter)");
+        if (clear)
+          clear_pass_done();
+        continue;
+      end
       csr_check(COUNTERS[i], 32'(expected[COUNTERS[i]]), (COUNTERS[i] == A_FIFO_OVERFLOW) ? 32'hFFFFFFFF : 32'h0000FFFF,
                 "counter");
       if (clear) begin
@@ -1152,6 +1220,8 @@
     passes[c]++;
     last_output_edge = core_edges + 1;
     last_output_time = $realtime;
+    pass_end_edge[c] = last_output_edge;
+    pass_model.count(1);
     note($sformatf("pass %0d on channel %0d ends", passes[c], c));
     if (release_pending[c]) begin
       release_pending[c] = 1'b0;
@@ -1322,7 +1392,7 @@
 
   // Reset values of every readable register
   task automatic check_reset_values();
-    csr_check(A_ID, {16'h0EC7, 8'h01, 8'(TAPS)}, '1, "(ID)");
+    csr_check(A_ID, ID_VALUE, '1, "(ID)");
     csr_check(A_CTRL, 32'h0, 32'h1, "(CTRL)");
     csr_check(A_STATUS, 32'h0, 32'h001FFFF0, "(STATUS)");
     csr_check(A_START_DELTA, 32'h0, '1, "(START_DELTA)");
@@ -1364,6 +1434,7 @@
     ready_draw = new(seed + 2);
     stim       = new(seed);
     canceller  = new();
+    pass_model = new();
     for (int s = 0; s < 2; s++) begin
       stream_run[s]   = 1'b0;
       stream_turns[s] = 0;
@@ -1399,6 +1470,7 @@
       outputs[c]         = 0;
       stray[c]           = 1'b0;
       passes[c]          = 0;
+      pass_end_edge[c]   = 0;
       off_applied[c]     = 0;
       win_end[c]         = 0;
       win_offset[c]      = 0;
@@ -1411,7 +1483,7 @@
 
     case (test_name)
       "workload":        limit_ns = 150000.0;
-      "registers":       limit_ns = 700000.0;
+      "registers":       limit_ns = 1200000.0;
       "freeze":          limit_ns = 300000.0;
       "release":         limit_ns = 300000.0;
       "alignment":       limit_ns = 300000.0;
@@ -1422,6 +1494,7 @@
       "acceptance":      limit_ns = 300000.0;
       "start_reset":     limit_ns = 200000.0;
       "cancel":          limit_ns = 300000.0;
+      "pass_count":      limit_ns = 700000.0;
       default:           limit_ns = 1000.0;
     endcase
     fork
@@ -1430,7 +1503,8 @@
 
     $display("test %s, seed %0d, TAPS %0d", test_name, seed, TAPS);
     if (!(test_name inside {"workload", "registers", "freeze", "release", "alignment", "wrap", "reset_alone",
-                            "reset_handshake", "reset_start", "acceptance", "start_reset", "cancel"})) begin
+                            "reset_handshake", "reset_start", "acceptance", "start_reset", "cancel",
+                            "pass_count"})) begin
       fail($sformatf("no test named %s", test_name));
       finish_run();
     end
@@ -1439,7 +1513,21 @@
 
   // One process for each test keeps the simulator's build of each small
   initial begin wait (setup_done); if (test_name == "workload")        begin test_workload();        finish_run(); end end
-  initial begin wait (setup_done); if (test_name == "registers")       begin test_registers();       finish_run(); end end
+  // The pass counter's test follows the register test in its run, because
+  // the bench may hold at most twelve runs.
+  initial begin
+    wait (setup_done);
+    if (test_name == "registers") begin
+      test_registers();
+      phase = "core reset before the pass count";
+      fork
+        reset_pulse(0, CORE_RESET_NS);
+        begin #1; model_core_reset(); end
+      join
+      test_pass_count();
+      finish_run();
+    end
+  end
   initial begin wait (setup_done); if (test_name == "freeze")          begin test_freeze();          finish_run(); end end
   initial begin wait (setup_done); if (test_name == "release")         begin test_release();         finish_run(); end end
   initial begin wait (setup_done); if (test_name == "alignment")       begin test_alignment();       finish_run(); end end
@@ -1450,5 +1538,6 @@
   initial begin wait (setup_done); if (test_name == "acceptance")      begin test_acceptance();      finish_run(); end end
   initial begin wait (setup_done); if (test_name == "start_reset")     begin test_start_reset();     finish_run(); end end
   initial begin wait (setup_done); if (test_name == "cancel")          begin test_cancel();          finish_run(); end end
+  initial begin wait (setup_done); if (test_name == "pass_count")      begin test_pass_count();      finish_run(); end end
 
 endmodule
--- a/tb/ecr_tb_tests.svh
+++ b/tb/ecr_tb_tests.svh
@@ -82,7 +82,7 @@
   endtask
 
   task automatic test_registers();
-    logic [15:0] unmapped [10] = '{16'h005, 16'h007, 16'h00E, 16'h013, 16'h019, 16'h028,
+    logic [15:0] unmapped [10] = '{16'h005, 16'h007, 16'h00F, 16'h013, 16'h019, 16'h028,
                                    16'h033, 16'h043, 16'h04C, 16'hFFFF};
     logic [31:0] value;
     logic [38:0] word;
@@ -132,7 +132,7 @@
     for (int c = 0; c < 4; c++)
       csr_write(A_WINDOW + 16'(c), 32'hFFFFFFFF);
     csr_write(A_RB_STATUS, 32'hFFFFFFFF);
-    csr_check(A_ID, {16'h0EC7, 8'h01, 8'(TAPS)}, '1, "(ID)");
+    csr_check(A_ID, ID_VALUE, '1, "(ID)");
     csr_check(A_STATUS, 32'h0, 32'h001FFFF3, "(STATUS)");
     csr_check(A_START_DELTA, 32'h0, 32'h80000000, "(START_DELTA)");
     for (int c = 0; c < 4; c++)
@@ -910,7 +910,7 @@
       end
       if (k % 10 == 5) begin
         reset_pulse(0, CORE_RESET_NS);
-        csr_check(A_ID, {16'h0EC7, 8'h01, 8'(TAPS)}, '1, "(first access after core_rst_n)");
+        csr_check(A_ID, ID_VALUE, '1, "(first access after core_rst_n)");
       end
     end
     check_reset_values();
@@ -1575,3 +1575,253 @@
     wait_passes();
     check_counters(1'b1);
   endtask
+
+  // ==========================================================================
+  // Pass counter
+  // ==========================================================================
+
+  // Clears against one pass end start at this offset from its last output,
+  // and must meet the end within CLEAR_TRIES
+  localparam real CLEAR_FIRST_NS = -10.0;
+  localparam int  CLEAR_TRIES    = 8;
+
+  // From the request of a replay command to the last output, with capture
+  // stopped, for one channel and for four
+  realtime pass_time   [2];
+  longint  pass_cycles [2];
+
+  // A clear of PASS_DONE whose request rises at the given time. One high
+  // phase of reg_clk is stretched so that a falling edge lands there.
+  task automatic clear_at(realtime when, output real stretch);
+    real since;
+    int  cycles;
+    @(negedge reg_clk);
+    since   = when - $realtime - reg_period;
+    cycles  = int'($floor(since / reg_period));
+    stretch = $floor((since - cycles * reg_period) * 1000.0 + 0.5) / 1000.0;
+    if (stretch >= reg_period) begin
+      stretch -= reg_period;
+      cycles++;
+    end
+    reg_stretch = stretch;
+    repeat (cycles)
+      @(negedge reg_clk);
+    csr_write(A_PASS_DONE, draw.next());
+    if (csr_req_time < when - 0.001 || csr_req_time > when + 0.001)
+      fail($sformatf("bench: the clear was requested at %0.3f ns, aimed at %0.3f ns", csr_req_time, when));
+  endtask
+
+  // One replay with a clear requested offset ns after the time at which the
+  // calibration saw the last output, then the count once the passes are over
+  task automatic clear_try(logic [3:0] channels, real offset, output int value);
+    int      timing;
+    int      ends [$];
+    real     stretch;
+    realtime when;
+    longint  start_edge;
+    timing = (channels == 4'hF) ? 1 : 0;
+    command(channels, 4'h0);
+    start_edge = csr_req_edge;
+    when       = csr_req_time + pass_time[timing] + offset;
+    #(when - $realtime - 3.0 * reg_period);
+    clear_at(when, stretch);
+    wait_passes();
+    if (last_output_edge - start_edge != pass_cycles[timing])
+      fail($sformatf("bench: the passes took %0d cycles, the calibration %0d", last_output_edge - start_edge,
+                     pass_cycles[timing]));
+
+    // Put the phase of reg_clk against core_clk back
+    if (stretch > 0.0) begin
+      @(negedge reg_clk);
+      reg_stretch = reg_period - stretch;
+      @(negedge reg_clk);
+    end
+
+    // The interface does not say which passes end in one cycle, so each is
+    // taken to end alone, which allows every split
+    for (int c = 0; c < 4; c++)
+      if (channels[c])
+        ends.push_back(1);
+    pass_model.clear_against(ends);
+    read_pass_done(value, $sformatf("(clear at %0.1f ns against the last output)", offset));
+    pass_model.observe(value);
+  endtask
+
+  // Clears one nanosecond apart, moved from the first offset towards the end
+  // of one pass until the outcome turns, and one try beyond. A later clear
+  // must leave no more passes counted: every pass takes the same number of
+  // cycles, and reg_clk keeps its phase against core_clk, so the clear lands
+  // a fixed number of cycles after its request. boundary is the earliest
+  // offset at which the pass was not counted.
+  task automatic clear_search(int c, output real boundary);
+    int    value;
+    int    first_value;
+    int    beyond;
+    int    tries;
+    real   offset;
+    real   step;
+    string line;
+    offset = CLEAR_FIRST_NS;
+    clear_try(4'(1 << c), offset, first_value);
+    step  = (first_value != 0) ? 1.0 : -1.0;
+    value = first_value;
+    tries = 1;
+    line  = $sformatf(" %0d at %0.1f ns", value, offset);
+    while (value == first_value && tries < CLEAR_TRIES) begin
+      offset += step;
+      clear_try(4'(1 << c), offset, value);
+      tries++;
+      line = {line, $sformatf(", %0d at %0.1f ns", value, offset)};
+    end
+    if (value == first_value) begin
+      fail($sformatf("bench: %0d clears from %0.1f ns met no pass end", tries, CLEAR_FIRST_NS));
+      boundary = offset;
+      return;
+    end
+    boundary = (step > 0.0) ? offset : offset - step;
+    offset += step;
+    clear_try(4'(1 << c), offset, beyond);
+    line = {line, $sformatf(", %0d at %0.1f ns", beyond, offset)};
+    if (beyond != value)
+      fail($sformatf("a clear at %0.1f ns left %0d passes counted, and one at %0.1f ns left %0d",
+                     offset, beyond, offset - step, value));
+    $display("clear against one pass end, passes counted:%s", line);
+  endtask
+
+  // Four channels, with clears from one nanosecond past the boundary of one
+  // pass, where none counts, to before the first of the four ends, where all
+  // count. An earlier clear must leave no fewer passes counted.
+  task automatic clear_sweep(real boundary, int spread);
+    int    value;
+    int    previous;
+    int    lowest;
+    int    highest;
+    real   offset;
+    real   step;
+    string line;
+    step    = -(spread + 3) / 2.0;
+    lowest  = 4;
+    highest = 0;
+    line    = "";
+    for (int i = 0; i < 3; i++) begin
+      offset = boundary + 1.0 + i * step;
+      clear_try(4'hF, offset, value);
+      if (i > 0 && value < previous)
+        fail($sformatf("a clear at %0.1f ns left %0d passes counted, and a later one at %0.1f ns left %0d",
+                       offset, value, offset - step, previous));
+      previous = value;
+      lowest   = (value < lowest) ? value : lowest;
+      highest  = (value > highest) ? value : highest;
+      line     = {line, (i == 0) ? " " : ", ", $sformatf("%0d at %0.1f ns", value, offset)};
+    end
+    $display("clear against four pass ends, passes counted:%s", line);
+    if (lowest != 0 || highest != 4)
+      fail($sformatf("bench: the clears against four pass ends did not span them:%s", line));
+  endtask
+
+  task automatic test_pass_count();
+    int      value;
+    int      spread;
+    real     boundary;
+    realtime start_time;
+    longint  start_edge;
+    power_on_reset();
+
+    phase = "pass count at reset";
+    csr_check(A_ID, ID_VALUE, '1, "(ID)");
+    read_pass_done(value, "(after reset)");
+    clear_pass_done(32'hFFFFFFFF);
+    read_pass_done(value, "(after a clear at reset)");
+
+    // Windows closed on every channel, then capture stopped, so that every
+    // pass takes the same number of cycles
+    phase = "pass count setup";
+    for (int c = 0; c < 4; c++) begin
+      set_mu(c, 12);
+      random_taps(c, 2, 4000);
+    end
+    capture_start();
+    wait_count(700);
+    freeze_all(40);
+    streams_pause();
+    csr_write(A_CTRL, 32'h0);
+    ctrl_capture = 1'b0;
+    #500;
+    status_check(status_windows(), 32'h001FFFF3);
+
+    // Four channels from one command: the count rises by four
+    phase = "pass count, four channels";
+    read_pass_done(value, "(before four passes)");
+    command(4'hF, 4'h0);
+    start_time = csr_req_time;
+    start_edge = csr_req_edge;
+    #10000;
+    read_pass_done(value, "(during four passes)");
+    wait_passes();
+    read_pass_done(value, "(after four passes)");
+    if (value != 4)
+      fail($sformatf("PASS_DONE reads %0d after four passes from reset", value));
+    pass_time[1]   = last_output_time - start_time;
+    pass_cycles[1] = last_output_edge - start_edge;
+
+    // One channel through a reset of each other domain, which keeps the
+    // count, and through a clear
+    phase = "pass count, one channel through resets";
+    read_pass_done(value, "(between passes)");
+    command(4'b0001, 4'h0);
+    start_time = csr_req_time;
+    start_edge = csr_req_edge;
+    #3000;
+    reset_pulse(1, DS_RESET_NS);
+    read_pass_done(value, "(first access after ds_rst_n)");
+    #2000;
+    reset_pulse(2, US_RESET_NS);
+    read_pass_done(value, "(first access after us_rst_n)");
+    #2000;
+    reset_pulse(3, REG_RESET_NS);
+    read_pass_done(value, "(first access after reg_rst_n)");
+    #2000;
+    clear_pass_done(draw.next());
+    read_pass_done(value, "(after a clear in mid-pass)");
+    wait_passes();
+    read_pass_done(value, "(after the pass)");
+    pass_time[0]   = last_output_time - start_time;
+    pass_cycles[0] = last_output_edge - start_edge;
+    spread         = int'(pass_cycles[1] - pass_cycles[0]);
+    $display("pass count: one pass %0d cycles, four passes %0d cycles from the command's request to the last output",
+             pass_cycles[0], pass_cycles[1]);
+
+    phase = "pass count, resets at idle";
+    reset_pulse(1, DS_RESET_NS);
+    read_pass_done(value, "(first access after ds_rst_n)");
+    reset_pulse(2, US_RESET_NS);
+    read_pass_done(value, "(first access after us_rst_n)");
+    reset_pulse(3, REG_RESET_NS);
+    read_pass_done(value, "(first access after reg_rst_n)");
+    check_counters();
+
+    // Clears aimed at the end of one pass, then at the ends of four, the
+    // latter from late to early so that all four passes count in the end
+    phase = "clear against one pass end";
+    clear_search(1, boundary);
+    phase = "clear against four pass ends";
+    clear_sweep(boundary, spread);
+    check_counters();
+
+    // core_rst_n clears the count, and the pass that it cuts is never counted
+    phase = "pass count through core reset";
+    read_pass_done(value, "(before core_rst_n)");
+    if (value == 0)
+      fail("bench: PASS_DONE is 0 ahead of core_rst_n, so its clear would not show");
+    command(4'b1000, 4'h0);
+    #3000;
+    fork
+      reset_pulse(0, CORE_RESET_NS);
+      begin #1; model_core_reset(); end
+    join
+    read_pass_done(value, "(first access after core_rst_n)");
+    check_reset_values();
+    #(pass_time[0]);
+    read_pass_done(value, "(after the cut pass would have ended)");
+    check_counters();
+  endtask
