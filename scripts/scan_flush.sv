// ============================================================================
// scan_flush.sv : shift pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module ecr_scan_flush;

`ifdef FLUSH_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif

  // Shift at 100 MHz on every clock pin
  localparam real PERIOD_NS = 10.0;

  int cycles     = 0;
  int flops      = 0;
  int seed       = 1;
  int max_length = 0;

  logic              clock    = 1'b0;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = 'x;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clock = ~clock;

  // --------------------------------------------------------------------------
  // Design, functional inputs held low and resets held inactive
  // --------------------------------------------------------------------------

`ifdef FLUSH_TOP
  ecr_top dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .ds_clk     (clock),
    .ds_rst_n   (1'b1),
    .us_clk     (clock),
    .us_rst_n   (1'b1),
    .reg_clk    (clock),
    .reg_rst_n  (1'b1),
    .dsin_valid (1'b0),
    .dsin_chan  (2'b0),
    .dsin_data  (24'b0),
    .usin_valid (1'b0),
    .usin_chan  (2'b0),
    .usin_data  (24'b0),
    .usin_zero  (),
    .csr_req    (1'b0),
    .csr_we     (1'b0),
    .csr_addr   (16'b0),
    .csr_wdata  (32'b0),
    .csr_ack    (),
    .csr_rdata  (),
    .bf_valid   (1'b0),
    .bf_report  (32'b0),
    .rp_valid   (),
    .rp_data    (),
    .rp_ready   (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  ecr_canceller dut (
    .core_clk    (clock),
    .core_srst_n (1'b1),
    .smp_valid   (1'b0),
    .smp_ready   (),
    .smp_ref     (24'b0),
    .smp_rx      (24'b0),
    .pass_start  (1'b0),
    .pass_done   (),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_sel     (1'b0),
    .cfg_addr    (6'b0),
    .cfg_wdata   (36'b0),
    .cfg_ack     (),
    .cfg_rdata   (),
    .out_valid   (),
    .out_ready   (1'b0),
    .out_data    (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // sent[i][k] is driven after falling edge k and taken at the next rising
  // edge. seen[i][k] is scan_out at falling edge k, ahead of that drive.
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  initial begin : shift
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("flops=%d", flops));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_length=%d", max_length));
    void'($urandom(seed));
    if (cycles <= 0 || flops <= 0) begin
      $error("FLUSH FAIL: +cycles and +flops are needed");
      $finish;
    end
    $display("scan flush: %0d chains, %0d scan flops in the netlist, %0d shift cycles",
             CHAINS, flops, cycles);

    for (int k = 0; k < cycles; k++) begin
      @(negedge clock);
      for (int i = 0; i < CHAINS; i++) begin
        logic bit_in;
        bit_in = 1'($urandom);
        seen[i].push_back(scan_out[i]);
        sent[i].push_back(bit_in);
        scan_in[i] = bit_in;
      end
    end
    judge();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Lengths and data
  // --------------------------------------------------------------------------

  // Every flop starts unknown, so a chain of L flops shows its first known
  // bit at falling edge L. SDFH has only QN, so that bit is inverted when L
  // is odd.
  task automatic judge();
    int total    = 0;
    int failures = 0;
    $display("");
    $display("chain  length  inverted  errors  result");
    for (int i = 0; i < CHAINS; i++) begin
      int    length = -1;
      int    errors = 0;
      bit    invert;
      string result;
      for (int k = 1; k < cycles && length < 0; k++)
        if (!$isunknown(seen[i][k]))
          length = k;
      if (length < 0) begin
        result = "no known bit at scan_out";
        errors = cycles;
      end else begin
        invert = length[0];
        for (int k = length; k < cycles; k++)
          if (seen[i][k] !== (sent[i][k - length] ^ invert))
            errors++;
        result = errors ? "data differs" : "ok";
        total += length;
      end
      if (max_length > 0 && length > max_length) begin
        result = $sformatf("%s, longer than %0d flops", result, max_length);
        failures++;
      end
      if (errors)
        failures++;
      $display("%5d  %6d  %8s  %6d  %s", i, length, length < 0 ? "-" : (invert ? "yes" : "no"),
               errors, result);
      $display("FIGURE scan_chain_%0d_length %0d", i, length);
    end
    $display("");
    $display("FIGURE scan_chained_flops %0d (scan flops in the netlist %0d)", total, flops);
    if (total != flops) begin
      $display("chains hold %0d flops, the netlist %0d", total, flops);
      failures++;
    end
    if (failures)
      $error("FLUSH FAIL: %0d faults", failures);
    else
      $display("FLUSH PASS");
  endtask

endmodule
