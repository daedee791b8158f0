// ============================================================================
// ecr_canceller.sv : delayed-LMS canceller partition of one channel
// ============================================================================

module ecr_canceller
  import ecr_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_srst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [23:0] smp_ref,
  input  logic [23:0] smp_rx,
  input  logic        pass_start,
  output logic        pass_done,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic        cfg_sel,
  input  logic [5:0]  cfg_addr,
  input  logic [35:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [35:0] cfg_rdata,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [23:0] out_data,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Pass counters reach WIN_LEN, below 1024 for any tap count that the 6-bit
  // index can address.
  localparam int COUNT_W   = 10;
  localparam int OUT_DEPTH = 2;

  // Boundary registers
  logic               srst_n;
  logic               pass_request;

  // Pass state
  logic               running;
  logic               pass_begin;
  logic               pass_end;
  logic [COUNT_W-1:0] pairs_taken;
  logic               pairs_open;
  logic               pairs_open_after;
  logic [5:0]         fill_count;
  logic               filling;
  logic [COUNT_W-1:0] slots_started;
  logic               slots_left;
  logic [COUNT_W-1:0] outputs_sent;
  logic               last_output;
  logic [1:0]         reserved;

  // Input queue
  logic               pair_push;
  logic               pair_pop;
  logic               pair_valid;
  logic [2*SMP_W-1:0] pair_data;
  logic               pair_empties;
  logic               pair_stays_full;
  logic               fill_pop;

  // Tap issue and first pipeline stage
  logic               slot_start;
  logic               issue_valid;
  logic               issue_first;
  logic               issue_last;
  logic               issue_update;
  logic [5:0]         issue_index;
  logic               tap_valid;
  logic               tap_first;
  logic               tap_last;
  logic               tap_update;
  logic [5:0]         tap_index;

  // Datapath
  logic [2*TAP_W-1:0] filter_tap;
  logic [2*TAP_W-1:0] update_tap;
  logic [SMP_W-1:0]   filter_sample;
  logic [SMP_W-1:0]   update_sample;
  logic               error_valid;
  logic [SMP_W-1:0]   error;
  logic [5:0]         read_index;
  logic               write_valid;
  logic [5:0]         write_index;
  logic [2*TAP_W-1:0] write_data;
  logic               out_pop;

  // Configuration access
  logic               cfg_start;
  logic               cfg_go;
  logic               cfg_read;
  logic               cfg_result;
  logic               cfg_kind_write;
  logic               cfg_kind_mu;
  logic [4:0]         mu;

  // ==========================================================================
  // Boundary
  // ==========================================================================

  // The synchronous reset is registered once more here for its fanout. The
  // pass_start register clears on the reset pin itself, so a pulse in the
  // first cycle after reset is kept.
  always_ff @(posedge core_clk) begin
    srst_n       <= core_srst_n;
    pass_request <= core_srst_n && pass_start;
  end

  // ==========================================================================
  // Pass protocol
  // ==========================================================================

  assign pass_begin = pass_request && !running;
  assign out_pop    = out_valid && out_ready;
  assign pass_end   = out_pop && last_output;

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      running   <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      running   <= pass_begin || (running && !pass_end);
      pass_done <= pass_end;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      outputs_sent <= '0;
      last_output  <= 1'b0;
    end else if (pass_begin) begin
      outputs_sent <= '0;
      last_output  <= 1'b0;
    end else if (out_pop) begin
      outputs_sent <= outputs_sent + 1'b1;
      last_output  <= (outputs_sent == COUNT_W'(WIN_OUT - 2));
    end
  end

  // ==========================================================================
  // Sample pairs
  // ==========================================================================

  // smp_valid enters only the last gate before smp_ready and the queue's
  // valid bits. Both outcomes of the handshake are prepared from registers.
  assign pair_push        = smp_valid && smp_ready;
  assign pairs_open       = running && (pairs_taken != COUNT_W'(WIN_LEN));
  assign pairs_open_after = running && (pairs_taken != COUNT_W'(WIN_LEN - 1));

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      pairs_taken <= '0;
    end else if (pass_begin) begin
      pairs_taken <= '0;
    end else if (pair_push) begin
      pairs_taken <= pairs_taken + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      smp_ready <= 1'b0;
    end else if (pass_begin) begin
      smp_ready <= 1'b1;
    end else if (pair_push) begin
      smp_ready <= pairs_open_after && pair_empties;
    end else begin
      smp_ready <= pairs_open && !pair_stays_full;
    end
  end

  ecr_canc_fifo #(
    .WIDTH (2 * SMP_W)
  ) u_pairs (
    .clk         (core_clk),
    .srst_n      (srst_n),
    .push        (pair_push),
    .push_data   ({smp_ref, smp_rx}),
    .pop         (pair_pop),
    .head_valid  (pair_valid),
    .head_data   (pair_data),
    .pop_empties (pair_empties),
    .stays_full  (pair_stays_full)
  );

  // The first TAPS - 1 pairs only fill the delay line, one per cycle. After
  // that each slot takes its pair as its first tap enters the multipliers.
  assign fill_pop = filling && pair_valid;
  assign pair_pop = fill_pop || (tap_valid && tap_first);

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      filling    <= 1'b0;
      fill_count <= '0;
    end else if (pass_begin) begin
      filling    <= 1'b1;
      fill_count <= '0;
    end else if (fill_pop) begin
      filling    <= (fill_count != 6'(TAPS - 2));
      fill_count <= fill_count + 1'b1;
    end
  end

  // ==========================================================================
  // Slot sequencer
  // ==========================================================================

  // A slot starts when its pair is queued and an output entry is free for its
  // result, so back-pressure only ever stretches the gap between slots and
  // never stalls a slot midway.
  assign slot_start = running && !filling && slots_left && pair_valid
                      && (reserved != 2'(OUT_DEPTH)) && (!issue_valid || issue_last);

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      slots_started <= '0;
      slots_left    <= 1'b0;
    end else if (pass_begin) begin
      slots_started <= '0;
      slots_left    <= 1'b1;
    end else if (slot_start) begin
      slots_started <= slots_started + 1'b1;
      slots_left    <= (slots_started != COUNT_W'(WIN_OUT - 1));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 2'(slot_start) - 2'(out_pop);
    end
  end

  // Taps are issued from TAPS - 1 down to 0, oldest sample first.
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last  <= 1'b0;
    end else if (slot_start) begin
      issue_valid <= 1'b1;
      issue_first <= 1'b1;
      issue_last  <= 1'b0;
    end else if (issue_valid && !issue_last) begin
      issue_first <= 1'b0;
      issue_last  <= (issue_index == 6'd1);
    end else begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last  <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (slot_start) begin
      issue_index  <= 6'(TAPS - 1);
      issue_update <= (slots_started >= COUNT_W'(ERR_DELAY));
    end else if (issue_valid && !issue_last) begin
      issue_index  <= issue_index - 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= issue_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    tap_first  <= issue_first;
    tap_last   <= issue_last;
    tap_update <= issue_update;
    tap_index  <= issue_index;
  end

  // ==========================================================================
  // Tap file, delay line, filter and update
  // ==========================================================================

  ecr_canc_taps u_taps (
    .clk          (core_clk),
    .srst_n       (srst_n),
    .filter_index (tap_index),
    .filter_tap   (filter_tap),
    .update_index (read_index),
    .update_tap   (update_tap),
    .write_valid  (write_valid),
    .write_index  (write_index),
    .write_data   (write_data)
  );

  ecr_canc_history u_history (
    .clk           (core_clk),
    .step          (fill_pop || tap_valid),
    .insert        (pair_pop),
    .sample        (pair_data[2*SMP_W-1:SMP_W]),
    .next_first    (issue_valid && issue_first),
    .filter_sample (filter_sample),
    .update_sample (update_sample)
  );

  ecr_canc_filter u_filter (
    .clk         (core_clk),
    .srst_n      (srst_n),
    .tap_valid   (tap_valid),
    .tap_first   (tap_first),
    .tap_last    (tap_last),
    .tap         (filter_tap),
    .sample      (filter_sample),
    .rx          (pair_data[SMP_W-1:0]),
    .error_valid (error_valid),
    .error       (error)
  );

  ecr_canc_update u_update (
    .clk          (core_clk),
    .srst_n       (srst_n),
    .tap_valid    (tap_valid && tap_update),
    .slot_last    (tap_valid && tap_last),
    .tap_index    (tap_index),
    .sample       (update_sample),
    .error_valid  (error_valid),
    .error        (error),
    .shift        (mu),
    .read_index   (read_index),
    .tap          (update_tap),
    .write_valid  (write_valid),
    .write_index  (write_index),
    .write_data   (write_data),
    .access_valid (cfg_go && !cfg_kind_mu),
    .access_write (cfg_kind_write),
    .access_index (cfg_addr),
    .access_data  (cfg_wdata)
  );

  // ==========================================================================
  // Cancelled samples
  // ==========================================================================

  ecr_canc_fifo #(
    .WIDTH (SMP_W)
  ) u_outputs (
    .clk         (core_clk),
    .srst_n      (srst_n),
    .push        (error_valid),
    .push_data   (error),
    .pop         (out_pop),
    .head_valid  (out_valid),
    .head_data   (out_data),
    .pop_empties (),
    .stays_full  ()
  );

  // ==========================================================================
  // Tap and step-size access
  // ==========================================================================

  // A request is taken only between passes. The start is registered before
  // it steers the update read port and the write stage. Address and data are
  // read from the pins, which hold them until cfg_ack.
  assign cfg_start = cfg_req && !running && !pass_request && !pass_start
                     && !cfg_go && !cfg_read && !cfg_result && !cfg_ack;

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      cfg_go     <= 1'b0;
      cfg_read   <= 1'b0;
      cfg_result <= 1'b0;
      cfg_ack    <= 1'b0;
    end else begin
      cfg_go     <= cfg_start;
      cfg_read   <= cfg_go;
      cfg_result <= cfg_read;
      cfg_ack    <= cfg_result;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_start) begin
      cfg_kind_write <= cfg_we;
      cfg_kind_mu    <= cfg_sel;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      mu <= 5'(MU_RESET);
    end else if (cfg_go && cfg_kind_write && cfg_kind_mu) begin
      mu <= cfg_wdata[4:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_result && !cfg_kind_write) begin
      cfg_rdata <= cfg_kind_mu ? {31'd0, mu} : update_tap;
    end
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A simulation may start from a random state, in which the reset
  // synchronizers and srst_n can read low for up to three edges before a
  // reset arrives. The checks therefore start after four consecutive edges
  // with srst_n low, and stay on from then.
  logic [2:0] reset_edges  = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      reset_edges <= (reset_edges == 3'd4) ? reset_edges : reset_edges + 3'd1;
    end else begin
      reset_edges <= 3'd0;
    end
    if (!srst_n && (reset_edges == 3'd3)) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (srst_n && checks_armed) begin
      start_when_idle : assert (!(pass_request && running));
      taps_written_before_done : assert (!(pass_done && write_valid));
    end
  end

endmodule
