// ============================================================================
// fourstate_canceller.sv : unknown partition control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module ecr_fourstate_canceller;
  import ecr_pkg::*;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  // Sixteen edges cover the partition's reset distribution. Full passes come
  // before the pass that a reset cuts, and one more follows it.
  int reset_cycles = 16;
  int passes       = 2;
  int seed         = 1;

  localparam int PASS_LIMIT = 2 * WIN_OUT * TAPS;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  // The reset is asserted from time zero, so that every flop with a reset
  // leaves the unknown start state before checking begins.
  logic core_clk    = 1'b0;
  logic core_srst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        smp_valid  = 1'b0;
  logic        smp_ready;
  logic [23:0] smp_ref    = '0;
  logic [23:0] smp_rx     = '0;
  logic        pass_start = 1'b0;
  logic        pass_done;
  logic        cfg_req    = 1'b0;
  logic        cfg_we     = 1'b0;
  logic        cfg_sel    = 1'b0;
  logic [5:0]  cfg_addr   = '0;
  logic [35:0] cfg_wdata  = '0;
  logic        cfg_ack;
  logic [35:0] cfg_rdata;
  logic        out_valid;
  logic        out_ready  = 1'b0;
  logic [23:0] out_data;
  logic        scan_en    = 1'b0;
  logic [3:0]  scan_in    = '0;
  logic [3:0]  scan_out;

  ecr_canceller dut (
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_ref     (smp_ref),
    .smp_rx      (smp_rx),
    .pass_start  (pass_start),
    .pass_done   (pass_done),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_sel     (cfg_sel),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs watched
  // --------------------------------------------------------------------------

  localparam int SIGNALS = 4;

  string names [SIGNALS] = '{"smp_ready", "pass_done", "cfg_ack", "out_valid"};
  logic [SIGNALS-1:0] watch;

  assign watch = {out_valid, cfg_ack, pass_done, smp_ready};

  // --------------------------------------------------------------------------
  // Unknown values and transfers
  // --------------------------------------------------------------------------

  // Inputs change a quarter period after the rising edge and outputs settle
  // at it, so the falling edge sees what the next rising edge takes. Sampling
  // there avoids racing the netlist's zero-delay flops.
  bit checking = 1'b0;
  int samples;
  int unknown [SIGNALS];
  int reports;
  int pairs_owed;
  int pairs_taken;
  int outputs_taken;
  int passes_ended;
  int accesses;
  bit pair_moves;

  always @(negedge core_clk) begin
    pair_moves = (smp_valid === 1'b1 && smp_ready === 1'b1);
    if (checking) begin
      samples++;
      for (int i = 0; i < SIGNALS; i++)
        if ($isunknown(watch[i])) begin
          unknown[i]++;
          if (reports < 20)
            $display("unknown: %s at %0.3f ns (core_clk edge)", names[i], $realtime);
          reports++;
        end
      if (pair_moves) begin
        pairs_taken++;
        pairs_owed--;
      end
      if (out_valid === 1'b1 && out_ready === 1'b1)
        outputs_taken++;
      if (pass_done === 1'b1)
        passes_ended++;
      if (cfg_ack === 1'b1)
        accesses++;
    end
  end

  task automatic step();
    @(posedge core_clk);
    #0.25;
  endtask

  // --------------------------------------------------------------------------
  // Sample pairs and output back-pressure
  // --------------------------------------------------------------------------

  // A pair is held until taken, then the next one is offered about three
  // cycles in four. Outputs are taken about three cycles in four.
  always begin
    step();
    if (pair_moves)
      smp_valid = 1'b0;
    if (!smp_valid && pairs_owed > 0 && $urandom_range(3) != 0) begin
      smp_valid = 1'b1;
      smp_ref   = 24'($urandom);
      smp_rx    = 24'($urandom);
    end
    out_ready = ($urandom_range(3) != 0);
  end

  // --------------------------------------------------------------------------
  // Passes, accesses and reset
  // --------------------------------------------------------------------------

  task automatic cfg_access(bit write, bit shift, logic [5:0] index, logic [35:0] value);
    int waited = 0;
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_sel   = shift;
    cfg_addr  = index;
    cfg_wdata = value;
    do begin
      step();
      waited++;
    end while (cfg_ack !== 1'b1 && waited < PASS_LIMIT);
    cfg_req = 1'b0;
    if (waited >= PASS_LIMIT)
      $error("no cfg_ack for %s %0d", shift ? "shift" : "tap", index);
  endtask

  task automatic pass();
    int waited = 0;
    pass_start = 1'b1;
    step();
    pass_start = 1'b0;
    pairs_owed = WIN_LEN;
    do begin
      step();
      waited++;
    end while (pass_done !== 1'b1 && waited < PASS_LIMIT);
    if (waited >= PASS_LIMIT)
      $error("no pass_done within %0d cycles", PASS_LIMIT);
  endtask

  // A request raised during a pass waits for the pass to end.
  task automatic pass_with_access(logic [5:0] index);
    fork
      pass();
      begin
        repeat (1000) step();
        cfg_access(1'b0, 1'b0, index, '0);
      end
    join
    step();
  endtask

  task automatic reset_partition();
    core_srst_n = 1'b0;
    pairs_owed  = 0;
    smp_valid   = 1'b0;
    pass_start  = 1'b0;
    cfg_req     = 1'b0;
    repeat (reset_cycles) step();
    core_srst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin : run
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("passes=%d", passes));
    void'($urandom(seed));
    $display("four-state run: seed %0d, reset %0d cycles, %0d full passes before the reset",
             seed, reset_cycles, passes);

    // Power-up reset, then an access in the first cycle after it
    repeat (reset_cycles) step();
    core_srst_n = 1'b1;
    checking    = 1'b1;
    $display("reset released at %0.3f ns, checking from here", $realtime);
    cfg_access(1'b1, 1'b1, '0, 36'd12);

    // Tap and shift accesses between passes
    cfg_access(1'b1, 1'b0, 6'd7, 36'($urandom));
    cfg_access(1'b0, 1'b0, 6'd7, '0);
    cfg_access(1'b0, 1'b1, '0, '0);
    step();

    // Full passes, each with an access that waits for its end
    for (int p = 0; p < passes; p++)
      pass_with_access(6'(p));

    // A pass cut by the reset, an access right after it, and a last pass
    fork
      pass();
      repeat (2000) step();
    join_any
    disable fork;
    reset_partition();
    cfg_access(1'b0, 1'b1, '0, '0);
    step();
    pass_with_access(6'(TAPS - 1));
    repeat (20) step();

    summary();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------

  function automatic string pad(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  task automatic summary();
    int total = 0;
    foreach (unknown[i])
      total += unknown[i];
    $display("");
    $display("%s %s %9s %9s", pad("signal", 28), pad("clock", 9), "samples", "unknown");
    foreach (names[i])
      $display("%s %s %9d %9d", pad(names[i], 28), pad("core_clk", 9), samples, unknown[i]);
    $display("");
    $display("traffic: %0d cfg accesses, %0d passes ended, %0d pairs taken, %0d outputs taken",
             accesses, passes_ended, pairs_taken, outputs_taken);
    $display("FIGURE fourstate_unknown_samples %0d (limit 0)", total);
    if (total != 0)
      $error("FOURSTATE FAIL: %0d unknown samples of control outputs after reset", total);
    else if (passes_ended < 2 || outputs_taken < 2 * WIN_OUT || accesses < 4)
      $error("FOURSTATE FAIL: too little traffic to judge");
    else
      $display("FOURSTATE PASS");
  endtask

endmodule
