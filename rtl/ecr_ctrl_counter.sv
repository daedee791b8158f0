// ============================================================================
// ecr_ctrl_counter.sv : saturating event counter with clear
// ============================================================================

module ecr_ctrl_counter #(
  parameter int WIDTH  = 16,
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              srst_n,
  input  logic              clear,
  input  logic [STEP_W-1:0] step,
  output logic [WIDTH-1:0]  count
);

  logic [WIDTH:0] sum;

  assign sum = {1'b0, count} + (WIDTH + 1)'(step);

  // A clear in the same cycle as an event wins
  always_ff @(posedge clk) begin
    if (!srst_n || clear) begin
      count <= '0;
    end else if (step != '0) begin
      count <= sum[WIDTH] ? '1 : sum[WIDTH-1:0];
    end
  end

endmodule
