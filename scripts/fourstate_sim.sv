// ============================================================================
// fourstate_sim.sv : unknown control outputs after reset, from X
// ============================================================================

`timescale 1ns/1ps

module ecr_fourstate_sim;
  import ecr_pkg::*;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  real core_reset_ns = 40.0;
  real ds_reset_ns   = 10.0;
  real us_reset_ns   = 10.0;
  real reg_reset_ns  = 40.0;
  real capture_ns    = 7000.0;
  real replay_ns     = 32000.0;
  int  seed          = 1;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic ds_clk   = 1'b0;
  logic us_clk   = 1'b0;
  logic reg_clk  = 1'b0;

  // Every reset is asserted from time zero, so that no reset synchronizer
  // shifts a release out of the unknown start state.
  logic core_rst_n = 1'b0;
  logic ds_rst_n   = 1'b0;
  logic us_rst_n   = 1'b0;
  logic reg_rst_n  = 1'b0;

  real core_phase;
  real ds_phase;
  real us_phase;
  real reg_phase;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_phase = $urandom_range(999) / 1000.0;
    ds_phase   = $urandom_range(2441) / 1000.0;
    us_phase   = $urandom_range(2441) / 1000.0;
    reg_phase  = $urandom_range(9999) / 1000.0;
  end

  initial begin #(core_phase); forever #0.5         core_clk = ~core_clk; end
  initial begin #(ds_phase);   forever #1.220703125 ds_clk   = ~ds_clk;   end
  initial begin #(us_phase);   forever #1.220703125 us_clk   = ~us_clk;   end
  initial begin #(reg_phase);  forever #5.0         reg_clk  = ~reg_clk;  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        dsin_valid = 1'b0;
  logic [1:0]  dsin_chan  = '0;
  logic [23:0] dsin_data  = '0;
  logic        usin_valid = 1'b0;
  logic [1:0]  usin_chan  = '0;
  logic [23:0] usin_data  = '0;
  logic        usin_zero;
  logic        csr_req    = 1'b0;
  logic        csr_we     = 1'b0;
  logic [15:0] csr_addr   = '0;
  logic [31:0] csr_wdata  = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        bf_valid   = 1'b0;
  logic [31:0] bf_report  = '0;
  logic        rp_valid;
  logic [25:0] rp_data;
  logic        rp_ready   = 1'b1;
  logic        scan_en    = 1'b0;
  logic [SCAN_TOP-1:0] scan_in = '0;
  logic [SCAN_TOP-1:0] scan_out;

  ecr_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ds_clk     (ds_clk),
    .ds_rst_n   (ds_rst_n),
    .us_clk     (us_clk),
    .us_rst_n   (us_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .dsin_valid (dsin_valid),
    .dsin_chan  (dsin_chan),
    .dsin_data  (dsin_data),
    .usin_valid (usin_valid),
    .usin_chan  (usin_chan),
    .usin_data  (usin_data),
    .usin_zero  (usin_zero),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .bf_valid   (bf_valid),
    .bf_report  (bf_report),
    .rp_valid   (rp_valid),
    .rp_data    (rp_data),
    .rp_ready   (rp_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control signals watched
  // --------------------------------------------------------------------------

  // The partitions' handshakes are read at their ports, which keep their
  // names in RTL and in the netlist.
  localparam int PART_SIGNALS = 8;
  localparam int CORE_SIGNALS = 1 + 4 * PART_SIGNALS;

  string core_names [CORE_SIGNALS];
  logic [CORE_SIGNALS-1:0] core_watch;

  `define PART_PORTS(p) \
    assign core_watch[1 + p * PART_SIGNALS + 0] = dut.u_canceller_``p.smp_valid;  \
    assign core_watch[1 + p * PART_SIGNALS + 1] = dut.u_canceller_``p.smp_ready;  \
    assign core_watch[1 + p * PART_SIGNALS + 2] = dut.u_canceller_``p.pass_start; \
    assign core_watch[1 + p * PART_SIGNALS + 3] = dut.u_canceller_``p.pass_done;  \
    assign core_watch[1 + p * PART_SIGNALS + 4] = dut.u_canceller_``p.cfg_req;    \
    assign core_watch[1 + p * PART_SIGNALS + 5] = dut.u_canceller_``p.cfg_ack;    \
    assign core_watch[1 + p * PART_SIGNALS + 6] = dut.u_canceller_``p.out_valid;  \
    assign core_watch[1 + p * PART_SIGNALS + 7] = dut.u_canceller_``p.out_ready;

  assign core_watch[0] = rp_valid;
  `PART_PORTS(0)
  `PART_PORTS(1)
  `PART_PORTS(2)
  `PART_PORTS(3)

  initial begin
    static string ports [PART_SIGNALS] = '{"smp_valid", "smp_ready", "pass_start", "pass_done",
                                    "cfg_req", "cfg_ack", "out_valid", "out_ready"};
    core_names[0] = "rp_valid";
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < PART_SIGNALS; i++)
        core_names[1 + p * PART_SIGNALS + i] = $sformatf("u_canceller_%0d.%s", p, ports[i]);
  end

  // --------------------------------------------------------------------------
  // Unknown values at the sampling edges
  // --------------------------------------------------------------------------

  bit checking = 1'b0;
  int core_samples;
  int core_unknown [CORE_SIGNALS];
  int reg_samples;
  int reg_unknown;
  int us_samples;
  int us_unknown;
  int reports;

  task automatic report_unknown(string name, string clock);
    if (reports < 20)
      $display("unknown: %s at %0.3f ns (%s edge)", name, $realtime, clock);
    reports++;
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      core_samples++;
      for (int i = 0; i < CORE_SIGNALS; i++)
        if ($isunknown(core_watch[i])) begin
          core_unknown[i]++;
          report_unknown(core_names[i], "core_clk");
        end
    end
  end

  always @(posedge reg_clk) begin
    if (checking) begin
      reg_samples++;
      if ($isunknown(csr_ack)) begin
        reg_unknown++;
        report_unknown("csr_ack", "reg_clk");
      end
    end
  end

  always @(posedge us_clk) begin
    if (checking) begin
      us_samples++;
      if ($isunknown(usin_zero)) begin
        us_unknown++;
        report_unknown("usin_zero", "us_clk");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Traffic seen
  // --------------------------------------------------------------------------

  // A run with too little traffic fails, so that a quiet design cannot pass.
  int replayed;
  int passes;
  int zero_pulses;
  int accesses;

  always @(posedge core_clk) begin
    if (checking) begin
      if (rp_valid === 1'b1 && rp_ready === 1'b1)
        replayed++;
      for (int p = 0; p < 4; p++)
        if (core_watch[1 + p * PART_SIGNALS + 3] === 1'b1)
          passes++;
    end
  end

  always @(posedge us_clk)
    if (checking && usin_zero === 1'b1)
      zero_pulses++;

  // --------------------------------------------------------------------------
  // Sample streams, full rate in channel order
  // --------------------------------------------------------------------------

  bit streams_on = 1'b0;

  always @(posedge ds_clk) begin
    #0.3;
    dsin_valid <= streams_on;
    if (streams_on) begin
      dsin_chan <= dsin_chan + 2'd1;
      dsin_data <= 24'($urandom);
    end
  end

  always @(posedge us_clk) begin
    #0.3;
    usin_valid <= streams_on;
    if (streams_on) begin
      usin_chan <= usin_chan + 2'd1;
      usin_data <= 24'($urandom);
    end
  end

  // Replay link back-pressure, about one cycle in four
  always @(posedge core_clk) begin
    #0.2;
    rp_ready <= ($urandom_range(3) != 0);
  end

  // --------------------------------------------------------------------------
  // Register port and burst reports
  // --------------------------------------------------------------------------

  localparam logic [15:0] A_CTRL   = 16'h001;
  localparam logic [15:0] A_STATUS = 16'h002;
  localparam logic [15:0] A_CMD    = 16'h004;
  localparam logic [15:0] A_MU     = 16'h048;

  task automatic csr_access(bit write, logic [15:0] address, logic [31:0] value);
    int waited = 0;
    @(negedge reg_clk);
    csr_req   = 1'b1;
    csr_we    = write;
    csr_addr  = address;
    csr_wdata = value;
    while (csr_ack !== 1'b1 && waited < 2000) begin
      @(negedge reg_clk);
      waited++;
    end
    if (csr_ack === 1'b1)
      accesses++;
    csr_req = 1'b0;
    while (csr_ack !== 1'b0 && waited < 2000) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= 2000)
      $error("no csr_ack for address 0x%03h", address);
  endtask

  task automatic burst_report(int channel, int count);
    @(negedge core_clk);
    bf_valid  = 1'b1;
    bf_report = {2'(channel), 11'b0, CNT_W'(count)};
    @(negedge core_clk);
    bf_valid  = 1'b0;
    bf_report = '0;
  endtask

  task automatic pulse_reset(ref logic reset_n, input real length_ns);
    #($urandom_range(2000) / 1000.0);
    reset_n = 1'b0;
    #(length_ns);
    reset_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin : run
    real settle_ns;
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("ds_reset_ns=%f", ds_reset_ns));
    void'($value$plusargs("us_reset_ns=%f", us_reset_ns));
    void'($value$plusargs("reg_reset_ns=%f", reg_reset_ns));
    void'($value$plusargs("capture_ns=%f", capture_ns));
    void'($value$plusargs("replay_ns=%f", replay_ns));
    $display("four-state run: seed %0d, resets core %0.1f ds %0.1f us %0.1f reg %0.1f ns",
             seed, core_reset_ns, ds_reset_ns, us_reset_ns, reg_reset_ns);

    // Power-up: each reset for its minimum length
    fork
      begin #(core_reset_ns); core_rst_n = 1'b1; end
      begin #(ds_reset_ns);   ds_rst_n   = 1'b1; end
      begin #(us_reset_ns);   us_rst_n   = 1'b1; end
      begin #(reg_reset_ns);  reg_rst_n  = 1'b1; end
    join
    checking = 1'b1;
    $display("resets released at %0.3f ns, checking from here", $realtime);

    // Capture, then a window frozen on every channel and replayed
    csr_access(1'b0, A_STATUS, '0);
    for (int c = 0; c < 4; c++)
      csr_access(1'b1, A_MU + 16'(c), 32'd12);
    csr_access(1'b1, A_CTRL, 32'h1);
    streams_on = 1'b1;
    #(capture_ns);
    for (int c = 0; c < 4; c++)
      burst_report(c, WIN_LEN + 60 + 5 * c);
    csr_access(1'b1, A_CMD, 32'h0000000F);
    settle_ns = $realtime + replay_ns;
    while ($realtime < settle_ns) begin
      #(2000.0);
      csr_access(1'b0, A_STATUS, '0);
    end

    // Each reset alone, in mid-traffic, then an access right after it
    pulse_reset(ds_rst_n, ds_reset_ns);
    csr_access(1'b0, A_STATUS, '0);
    #(1000.0);
    pulse_reset(us_rst_n, us_reset_ns);
    csr_access(1'b0, A_STATUS, '0);
    #(1000.0);
    pulse_reset(reg_rst_n, reg_reset_ns);
    csr_access(1'b0, A_STATUS, '0);
    #(1000.0);
    pulse_reset(core_rst_n, core_reset_ns);
    csr_access(1'b0, A_STATUS, '0);
    #(1000.0);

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
    int total = reg_unknown + us_unknown;
    foreach (core_unknown[i])
      total += core_unknown[i];
    $display("");
    $display("%s %s %9s %9s", pad("signal", 28), pad("clock", 9), "samples", "unknown");
    $display("%s %s %9d %9d", pad("csr_ack", 28), pad("reg_clk", 9), reg_samples, reg_unknown);
    $display("%s %s %9d %9d", pad("usin_zero", 28), pad("us_clk", 9), us_samples, us_unknown);
    foreach (core_names[i])
      $display("%s %s %9d %9d", pad(core_names[i], 28), pad("core_clk", 9), core_samples, core_unknown[i]);
    $display("");
    $display("traffic: %0d register accesses, %0d usin_zero pulses, %0d passes ended, %0d samples replayed",
             accesses, zero_pulses, passes, replayed);
    $display("FIGURE fourstate_unknown_samples %0d (limit 0)", total);
    if (total != 0)
      $error("FOURSTATE FAIL: %0d unknown samples of control outputs after reset", total);
    else if (passes < 4 || replayed < 4 * WIN_OUT || zero_pulses == 0 || accesses < 10)
      $error("FOURSTATE FAIL: too little traffic to judge");
    else
      $display("FOURSTATE PASS");
  endtask

endmodule
