// ============================================================================
// ecr_regs_port.sv : register port acknowledge and read data on reg_clk
// ============================================================================

module ecr_regs_port (
  input  logic        reg_clk,
  input  logic        reg_srst_n,
  input  logic        core_alive,
  input  logic        ack_core,
  input  logic [31:0] hold_data,
  output logic        csr_ack,
  output logic [31:0] csr_rdata
);

  logic ack_sync;

  ecr_sync #(.WIDTH(1)) u_ack_sync (
    .clk (reg_clk),
    .d   (ack_core),
    .q   (ack_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_srst_n) begin
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= ack_sync && core_alive;
    end
  end

  // hold_data is steady from before ack_core rose, so it is taken here
  // without a synchronizer. No reset, like the core's holding register.
  always_ff @(posedge reg_clk) begin
    if (ack_sync && !csr_ack) begin
      csr_rdata <= hold_data;
    end
  end

endmodule
