// ============================================================================
// guard_arming.sv : assertion guard arming from reset start values
// ============================================================================

`timescale 1ns/1ps

module ecr_guard_arming;

  // --------------------------------------------------------------------------
  // Start values
  // --------------------------------------------------------------------------

  // The testbench holds core_rst_n low from time zero without a falling
  // edge, so the first release stage keeps its start value until the first
  // edge, and only its second bit reaches settle.
  int first_stage;
  int settle;
  int top_srst_n;
  int partition_srst_n;

  initial begin
    void'($value$plusargs("first_stage=%d", first_stage));
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("top_srst_n=%d", top_srst_n));
    void'($value$plusargs("partition_srst_n=%d", partition_srst_n));
    ecr_tb.dut.u_rst_core.release_chain = {first_stage[0], 1'b0};
    ecr_tb.dut.u_rst_core.settle        = settle[0];
    ecr_tb.dut.u_rst_core.srst_n        = top_srst_n[0];
    ecr_tb.dut.u_canceller_0.srst_n     = partition_srst_n[0];
  end

  // --------------------------------------------------------------------------
  // Partition gate
  // --------------------------------------------------------------------------

  // Every edge reaches the partition at first, as the specification's bound
  // assumes. Its gate enable and latch have no start value of their own here.
  int edges = 0;

  initial force ecr_tb.dut.u_cg_part_0.en = 1'b1;

  always @(posedge ecr_tb.dut.core_clk) begin
    edges <= edges + 1;
    if (edges == 12) begin
      release ecr_tb.dut.u_cg_part_0.en;
    end
  end

  // --------------------------------------------------------------------------
  // Arming edges
  // --------------------------------------------------------------------------

  int    top_armed       = 0;
  int    partition_armed = 0;
  string levels          = "";

  always @(posedge ecr_tb.dut.core_clk) begin
    if (ecr_tb.dut.checks_armed === 1'b1 && top_armed == 0) begin
      top_armed <= edges;
    end
    if (ecr_tb.dut.u_canceller_0.checks_armed === 1'b1 && partition_armed == 0) begin
      partition_armed <= edges;
    end
    if (edges < 6) begin
      levels = {levels, $sformatf("%b", ecr_tb.dut.u_canceller_0.srst_n)};
    end
    if (edges == 20) begin
      $display("ARMING first_stage=%0d settle=%0d top_srst_n=%0d partition_srst_n=%0d levels=%s top=%0d partition=%0d",
               first_stage, settle, top_srst_n, partition_srst_n, levels, top_armed, partition_armed);
      $finish;
    end
  end

endmodule
