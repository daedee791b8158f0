// ============================================================================
// ecr_canc_fifo.sv : two-entry queue with a registered head
// ============================================================================

module ecr_canc_fifo #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             srst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             pop_empties,
  output logic             stays_full
);

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             head_load;
  logic             tail_load;

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  // Both flags ignore this cycle's push, so a late push reaches only the
  // valid bits and the caller's ready register.
  assign pop_empties = !tail_valid && (pop || !head_valid);
  assign stays_full  = tail_valid && !pop;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= !pop_empties || push;
      tail_valid <= stays_full || (push && head_valid && (tail_valid == pop));
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  // The registers load whether or not a word is pushed, and the valid bits
  // tell which words count.
  assign head_load = pop || !head_valid;
  assign tail_load = head_valid && (tail_valid == pop);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= tail_valid ? tail_data : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_load) begin
      tail_data <= push_data;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A simulation may start from a random state, in which the reset
  // synchronizers and srst_n can read low for up to three edges before a
  // reset arrives. The checks therefore start after four consecutive edges
  // with srst_n low, and stay on from then.
  logic [2:0] reset_edges  = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reset_edges <= (reset_edges == 3'd4) ? reset_edges : reset_edges + 3'd1;
    end else begin
      reset_edges <= 3'd0;
    end
    if (!srst_n && (reset_edges == 3'd3)) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (srst_n && checks_armed) begin
      no_overflow : assert (!(push && stays_full));
      no_underflow : assert (!(pop && !head_valid));
    end
  end

endmodule
