// ============================================================================
// fakeram7_2048x39.sv : simulation model of the ring macro
// ============================================================================

// The kit's model ORs each write into the stored word. This one writes the
// word plainly and returns the old contents on a write, as the macro does.
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] mem [2048];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

endmodule
