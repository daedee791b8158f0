// ============================================================================
// ecr_canc_taps.sv : tap register file, two reads, one write
// ============================================================================

module ecr_canc_taps
  import ecr_pkg::*;
(
  input  logic               clk,
  input  logic               srst_n,

  input  logic [5:0]         filter_index,
  output logic [2*TAP_W-1:0] filter_tap,

  input  logic [5:0]         update_index,
  output logic [2*TAP_W-1:0] update_tap,

  input  logic               write_valid,
  input  logic [5:0]         write_index,
  input  logic [2*TAP_W-1:0] write_data
);

  logic [TAPS-1:0][2*TAP_W-1:0] taps;
  logic [TAPS-1:0]              entry_write;
  logic [2*TAP_W-1:0]           write_bus;
  logic [2*TAP_W-1:0]           filter_word;
  logic [2*TAP_W-1:0]           update_word;

  // ==========================================================================
  // Write port
  // ==========================================================================

  // Reset writes zeros into every entry at once through the write port, so no
  // tap bit needs a reset gate of its own.
  assign write_bus = srst_n ? write_data : '0;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      entry_write[k] = !srst_n || (write_valid && (write_index == 6'(k)));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      if (entry_write[k]) begin
        taps[k] <= write_bus;
      end
    end
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  // An index of TAPS or more selects no entry and reads 0.
  always_comb begin
    filter_word = '0;
    update_word = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (filter_index == 6'(k)) begin
        filter_word = filter_word | taps[k];
      end
      if (update_index == 6'(k)) begin
        update_word = update_word | taps[k];
      end
    end
  end

  // The filter port is registered at the multiplier's input.
  assign filter_tap = filter_word;

  always_ff @(posedge clk) begin
    update_tap <= update_word;
  end

endmodule
