// ============================================================================
// ecr_canc_history.sv : reference delay line for the filter and update
// ============================================================================

module ecr_canc_history
  import ecr_pkg::*;
(
  input  logic             clk,
  input  logic             step,
  input  logic             insert,
  input  logic [SMP_W-1:0] sample,
  input  logic             next_first,
  output logic [SMP_W-1:0] filter_sample,
  output logic [SMP_W-1:0] update_sample
);

  localparam int DEPTH = TAPS - 1;

  logic [DEPTH-1:0][SMP_W-1:0] ring;
  logic [1:0][SMP_W-1:0]       slot_head;
  logic                        slot_first;
  logic                        slot_second;
  logic                        use_older;
  logic                        use_newer;

  // ==========================================================================
  // Ring
  // ==========================================================================

  // The ring holds TAPS - 1 samples and turns once per tap, so a slot of TAPS
  // taps ends one sample further on. The filter reads the oldest sample of its
  // slot first. The newest sample replaces the head sample as it leaves the
  // head in the first cycle of a slot, and one per cycle during the fill.
  always_ff @(posedge clk) begin
    if (step) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        ring[i] <= ring[i + 1];
      end
      ring[DEPTH-1] <= insert ? sample : ring[0];
    end
  end

  assign filter_sample = ring[0];

  // ==========================================================================
  // Update samples
  // ==========================================================================

  // The update reads ERR_DELAY = 2 samples behind the filter, which within a
  // slot is the ring two steps back. The first three taps of a slot need the head
  // samples of this slot and the two before it, which the ring has replaced.
  always_ff @(posedge clk) begin
    if (slot_first) begin
      slot_head[0] <= ring[0];
      slot_head[1] <= slot_head[0];
    end
  end

  // The selects are registered a cycle ahead from the issue stage, so they
  // reach the multiplier straight from flops.
  always_ff @(posedge clk) begin
    slot_first  <= next_first;
    slot_second <= slot_first;
    use_older   <= next_first || slot_first;
    use_newer   <= slot_second;
  end

  always_comb begin
    if (use_older) begin
      update_sample = slot_head[1];
    end else if (use_newer) begin
      update_sample = slot_head[0];
    end else begin
      update_sample = ring[DEPTH-2];
    end
  end

endmodule
