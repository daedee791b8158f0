// ============================================================================
// ecr_regs_port.sv : register port registers on reg_clk
// ============================================================================

module ecr_regs_port (
  input  logic        reg_clk,
  input  logic        reg_srst_n,
  input  logic        core_alive,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [17:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        req_held,
  output logic        we_held,
  output logic [15:0] addr_held,
  output logic [17:0] wdata_held,
  input  logic        ack_core,
  input  logic [31:0] hold_data
);

  logic ack_sync;

  // ==========================================================================
  // Request
  // ==========================================================================

  // The port is registered here, so its budget ends on reg_clk and only held
  // registers cross into core_clk.
  always_ff @(posedge reg_clk) begin
    if (!reg_srst_n) begin
      req_held <= 1'b0;
    end else begin
      req_held <= csr_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (csr_req && !req_held) begin
      we_held    <= csr_we;
      addr_held  <= csr_addr;
      wdata_held <= csr_wdata;
    end
  end

  // ==========================================================================
  // Acknowledge and read data
  // ==========================================================================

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
