// ============================================================================
// ecr_reset_sync.sv : reset release into one clock domain
// ============================================================================

module ecr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic srst_n
);

  logic [1:0] release_chain;
  logic       settle;

  // Synchronizer with asynchronous clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_chain <= 2'b00;
    end else begin
      release_chain <= {release_chain[0], 1'b1};
    end
  end

  // Two plain flops keep the asynchronous edge of rst_n away from the
  // synchronous reset logic, which then sees srst_n change only on an edge.
  always_ff @(posedge clk) begin
    settle <= release_chain[1];
    srst_n <= settle;
  end

endmodule
