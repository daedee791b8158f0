// ============================================================================
// ecr_replay_ctrl.sv : burst reports, freeze, release, replay and clock gates
// ============================================================================

module ecr_replay_ctrl
  import ecr_pkg::*;
(
  input  logic                     clk,
  input  logic                     srst_n,

  // Burst-fail reports
  input  logic                     bf_valid,
  input  logic [1:0]               bf_chan,
  input  logic [CNT_W-1:0]         bf_count,

  // Write pipeline, index 0 downstream and 1 upstream
  input  logic                     capture_live,
  input  logic [1:0]               pop_valid,
  input  logic [1:0][1:0]          pop_chan,
  input  logic [1:0][CNT_W-1:0]    pop_count,
  input  logic [1:0]               wr_valid,
  input  logic [1:0]               wr_first,
  input  logic [1:0][1:0]          wr_chan,
  input  logic [1:0][CNT_W-1:0]    wr_count,
  input  logic [1:0][CNT_W-1:0]    wr_count_next,
  input  logic [OFFS_W-1:0]        wr_offset,
  input  logic [1:0]               wr_reached_end,
  input  logic                     next_valid,
  input  logic [1:0]               next_chan,
  input  logic [OFFS_W-1:0]        next_offset,

  // Commands and pass end
  input  logic                     capture_stop,
  input  logic                     cmd_valid,
  input  logic [3:0]               cmd_replay,
  input  logic [3:0]               cmd_release,
  input  logic [3:0]               pass_done,

  // Window state
  output logic [3:0]               frozen,
  output logic [1:0][3:0]          closed,
  output logic [3:0][CNT_W-1:0]    win_end,
  output logic [3:0][CNT_W-1:0]    win_first,
  output logic                     cand_valid,
  output logic [1:0]               cand_chan,
  output logic [CNT_W-1:0]         cand_end,
  output logic [RING_AW-1:0]       cand_first_addr,
  output logic [3:0]               running,
  output logic [3:0]               release_pending,
  output logic [3:0]               replay_pending,
  output logic [3:0]               pass_go,
  output logic [3:0]               cmd_start,
  output logic [3:0]               cancel,

  // Events for the counters
  output logic                     drop_held,
  output logic                     drop_stale,
  output logic                     drop_overrun,
  output logic [2:0]               cancel_step,
  output logic [2:0]               reject_step,

  // Regional clock gates
  input  logic [3:0]               cfg_wake,
  input  logic                     read_wake,
  input  logic                     read_busy,
  input  logic                     link_busy,
  output logic [3:0]               part_enable,
  output logic                     read_enable
);

  localparam int RING_WORDS = 1 << RING_AW;

  localparam logic [CNT_W-1:0]        WINDOW_BACK = CNT_W'(WIN_LEN - 1);
  localparam logic signed [CNT_W-1:0] AHEAD_MAX   = CNT_W'(RING_WORDS - 1);
  localparam logic signed [CNT_W-1:0] AHEAD_MIN   = CNT_W'(WIN_LEN - RING_WORDS);

  // Per stream and channel bookkeeping
  logic [1:0][3:0][CNT_W-1:0]  head;
  logic [1:0][3:0][CNT_W-1:0]  after;
  logic [1:0][3:0]             present;
  logic [1:0][3:0][CNT_W-1:0]  bound;
  logic [1:0][3:0]             bound_active;
  logic [1:0][3:0][10:0]       bound_age;
  logic [1:0][3:0][CNT_W-1:0]  head_next;
  logic [1:0][3:0][CNT_W-1:0]  after_next;
  logic [1:0][3:0]             present_next;
  logic [1:0][3:0][CNT_W-1:0]  bound_next;
  logic [1:0][3:0]             active_next;
  logic [3:0][OFFS_W-1:0]      offset;
  logic                        offset_change;

  // Report pipeline
  logic                        rep_valid;
  logic [1:0]                  rep_chan;
  logic [CNT_W-1:0]            rep_raw;
  logic                        sel_valid;
  logic [1:0]                  sel_chan;
  logic [CNT_W-1:0]            sel_raw;
  logic [CNT_W-1:0]            sel_raw_first;
  logic [OFFS_W-1:0]           sel_offset;
  logic [CNT_W-1:0]            sel_shift;
  logic                        acc_valid;
  logic [1:0]                  acc_chan;
  logic [CNT_W-1:0]            acc_end;
  logic [CNT_W-1:0]            acc_first;
  logic [1:0][CNT_W-1:0]       acc_head;
  logic [1:0][CNT_W-1:0]       acc_after;
  logic [1:0]                  acc_present;
  logic [1:0][CNT_W-1:0]       acc_bound;
  logic [1:0]                  acc_active;

  // Acceptance
  logic [1:0]                  acc_stale;
  logic [1:0]                  acc_overrun;
  logic [1:0]                  acc_closed;
  logic                        held;
  logic                        stale;
  logic                        overrun;
  logic                        accept;

  // Window events
  logic [3:0]                  freeze;
  logic [3:0]                  realign;
  logic [3:0]                  stop;
  logic [3:0]                  finish;
  logic [3:0]                  release_cmd;
  logic [3:0]                  release_now;
  logic [3:0]                  release_later;
  logic [3:0]                  unfreeze;
  logic [3:0]                  window_kept;
  logic [3:0]                  replay_ok;
  logic [3:0]                  replay_reject;
  logic [3:0]                  pending_start;
  logic [3:0]                  start;

  // ==========================================================================
  // Report input and window arithmetic
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rep_valid <= 1'b0;
    end else begin
      rep_valid <= bf_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bf_valid) begin
      rep_chan <= bf_chan;
      rep_raw  <= bf_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sel_valid <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      sel_valid <= rep_valid;
      acc_valid <= sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rep_valid) begin
      sel_chan      <= rep_chan;
      sel_raw       <= rep_raw;
      sel_raw_first <= rep_raw - WINDOW_BACK;
    end
  end

  // Reports carry raw upstream counts, so the applied offset is added here.
  // It must be the offset that the acceptance cycle's upstream word at the
  // write stage leaves behind. That word is one stage earlier now, so the
  // offset comes from it, else from the word at the write stage, else from
  // the table.
  always_comb begin
    if (next_valid && (next_chan == sel_chan)) begin
      sel_offset = next_offset;
    end else if (wr_valid[1] && (wr_chan[1] == sel_chan)) begin
      sel_offset = wr_offset;
    end else begin
      sel_offset = offset[sel_chan];
    end
  end

  assign sel_shift = {{(CNT_W - OFFS_W){sel_offset[OFFS_W-1]}}, sel_offset};

  always_ff @(posedge clk) begin
    if (sel_valid) begin
      acc_chan  <= sel_chan;
      acc_end   <= sel_raw + sel_shift;
      acc_first <= sel_raw_first + sel_shift;
    end
  end

  // The channel's state is copied one cycle ahead, as it will stand at the
  // start of the acceptance cycle, to keep the channel mux off that cycle.
  for (genvar s = 0; s < 2; s++) begin : g_copy
    always_ff @(posedge clk) begin
      if (sel_valid) begin
        acc_head[s]    <= head_next[s][sel_chan];
        acc_after[s]   <= after_next[s][sel_chan];
        acc_present[s] <= present_next[s][sel_chan];
        acc_bound[s]   <= bound_next[s][sel_chan];
        acc_active[s]  <= active_next[s][sel_chan];
      end
    end
  end

  assign cand_valid = acc_valid;
  assign cand_chan  = acc_chan;
  assign cand_end   = acc_end;
  assign cand_first_addr = acc_first[RING_AW-1:0];

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  // Compared one stage early, because the change also cancels a window and
  // so reaches the ring write enables in its own cycle. Words of a channel
  // are at least four cycles apart, so the applied offset does not move in
  // between.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      offset_change <= 1'b0;
    end else begin
      offset_change <= next_valid && (next_offset != offset[next_chan]);
    end
  end

  // The word at the write stage in this cycle counts as passed, with the
  // bound that it sets, because the freeze reaches only the words after it.
  for (genvar s = 0; s < 2; s++) begin : g_check

    logic             hit;
    logic             bound_set;
    logic             word_present;
    logic             word_active;
    logic [CNT_W-1:0] before_bound;
    logic [CNT_W-1:0] before_word;
    logic             older;
    logic [CNT_W-1:0] end_ahead;
    logic [CNT_W-1:0] after_past;
    logic [CNT_W-1:0] next_past;
    logic             closed_now;

    assign hit          = wr_valid[s] && (wr_chan[s] == acc_chan);
    assign bound_set    = hit && (wr_first[s] || ((s == 1) && offset_change));

    // A report taken in the cycle in which capture stops finds no stream
    // present, because no later cancel would free its window.
    assign word_present = capture_live && (acc_present[s] || (hit && wr_first[s]));
    assign word_active  = acc_active[s] || bound_set;

    // Compares against the copied state and against the word at the write
    // stage run side by side, and the bypass picks a result bit.
    assign before_bound = acc_first - acc_bound[s];
    assign before_word  = acc_first - wr_count[s];
    assign older        = bound_set ? before_word[CNT_W-1] : before_bound[CNT_W-1];
    assign end_ahead    = acc_end - acc_head[s];
    assign after_past   = acc_after[s] - acc_end;
    assign next_past    = wr_count_next[s] - acc_end;
    assign closed_now   = hit ? (!next_past[CNT_W-1] && (next_past != '0))
                              : (!after_past[CNT_W-1] && (after_past != '0));

    assign acc_stale[s]   = !word_present || (word_active && older);

    // One difference bounds both ends, so that no compare can wrap. The end
    // lies at most a ring ahead of the stream, and the oldest word is not
    // yet overwritten.
    assign acc_overrun[s] = ($signed(end_ahead) > AHEAD_MAX) || ($signed(end_ahead) < AHEAD_MIN);

    assign acc_closed[s]  = closed_now;

  end

  assign held    = frozen[acc_chan] || release_pending[acc_chan];
  assign stale   = |acc_stale;
  assign overrun = |acc_overrun;
  assign accept  = acc_valid && !held && !stale && !overrun;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      drop_held    <= 1'b0;
      drop_stale   <= 1'b0;
      drop_overrun <= 1'b0;
    end else begin
      drop_held    <= acc_valid && held;
      drop_stale   <= acc_valid && !held && stale;
      drop_overrun <= acc_valid && !held && !stale && overrun;
    end
  end

  // ==========================================================================
  // Stream bookkeeping
  // ==========================================================================

  for (genvar s = 0; s < 2; s++) begin : g_stream
    for (genvar c = 0; c < 4; c++) begin : g_chan

      logic popped;
      logic hit;
      logic bound_set;

      assign popped    = pop_valid[s] && (pop_chan[s] == 2'(c));
      assign hit       = wr_valid[s] && (wr_chan[s] == 2'(c));
      assign bound_set = hit && (wr_first[s] || ((s == 1) && offset_change));

      // after holds one past the newest word at the write stage, so that
      // the bound set by a release needs no adder
      assign head_next[s][c]    = popped ? pop_count[s] : head[s][c];
      assign after_next[s][c]   = hit ? wr_count_next[s] : after[s][c];
      assign present_next[s][c] = capture_live && (present[s][c] || (hit && wr_first[s]));

      // Bound from which every word of the channel is in the ring. A release
      // takes it past the word at the write stage, which the window may still
      // drop in that cycle. A cancel drops no word, so a first word or an
      // offset change in its cycle keeps its own count.
      always_comb begin
        if (bound_set && (cancel[c] || !release_now[c])) begin
          bound_next[s][c]  = wr_count[s];
          active_next[s][c] = 1'b1;
        end else if (unfreeze[c]) begin
          bound_next[s][c]  = after_next[s][c];
          active_next[s][c] = 1'b1;
        end else begin
          bound_next[s][c]  = bound[s][c];
          active_next[s][c] = bound_active[s][c] && !(hit && (bound_age[s][c] == '1));
        end
      end

      always_ff @(posedge clk) begin
        head[s][c]  <= head_next[s][c];
        after[s][c] <= after_next[s][c];
        bound[s][c] <= bound_next[s][c];
      end

      always_ff @(posedge clk) begin
        if (!srst_n) begin
          present[s][c]      <= 1'b0;
          bound_active[s][c] <= 1'b0;
        end else begin
          present[s][c]      <= present_next[s][c];
          bound_active[s][c] <= active_next[s][c];
        end
      end

      always_ff @(posedge clk) begin
        if (!srst_n || unfreeze[c] || bound_set) begin
          bound_age[s][c] <= '0;
        end else if (hit && bound_active[s][c]) begin
          bound_age[s][c] <= bound_age[s][c] + 11'd1;
        end
      end

    end
  end

  // Offset that aligned the newest upstream word of each channel
  for (genvar c = 0; c < 4; c++) begin : g_offset
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        offset[c] <= '0;
      end else if (wr_valid[1] && (wr_chan[1] == 2'(c))) begin
        offset[c] <= wr_offset;
      end
    end
  end

  // ==========================================================================
  // Windows, release and replay
  // ==========================================================================

  for (genvar c = 0; c < 4; c++) begin : g_window

    logic [1:0] hit;
    logic [1:0] restart;

    for (genvar s = 0; s < 2; s++) begin : g_stream
      assign hit[s]     = wr_valid[s] && (wr_chan[s] == 2'(c));
      assign restart[s] = hit[s] && wr_first[s] && !closed[s][c];
    end

    assign freeze[c]        = accept && (acc_chan == 2'(c));

    // A window that a stream has not closed can no longer fill after a new
    // capture epoch, an offset change or a capture stop
    assign realign[c]       = hit[1] && offset_change && !closed[1][c];
    assign stop[c]          = capture_stop && !(closed[0][c] && closed[1][c]);
    assign cancel[c]        = frozen[c] && ((|restart) || realign[c] || stop[c]);

    assign finish[c]        = running[c] && pass_done[c];
    assign release_cmd[c]   = cmd_valid && cmd_release[c] && frozen[c];
    assign release_later[c] = release_cmd[c] && running[c] && !pass_done[c];
    assign release_now[c]   = (release_cmd[c] && !running[c])
                           || (finish[c] && (release_pending[c] || release_cmd[c]));
    assign unfreeze[c]      = release_now[c] || cancel[c];
    assign window_kept[c]   = frozen[c] && !unfreeze[c];

    // Releases of one command act before its replays
    assign replay_ok[c]     = cmd_valid && cmd_replay[c] && window_kept[c]
                           && !running[c] && !release_pending[c] && !replay_pending[c];
    assign replay_reject[c] = cmd_valid && cmd_replay[c] && !replay_ok[c];
    assign cmd_start[c]     = replay_ok[c] && closed[0][c] && closed[1][c];
    assign pending_start[c] = replay_pending[c] && window_kept[c] && closed[0][c] && closed[1][c];
    assign start[c]         = cmd_start[c] || pending_start[c];

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        frozen[c] <= 1'b0;
      end else if (freeze[c]) begin
        frozen[c] <= 1'b1;
      end else if (unfreeze[c]) begin
        frozen[c] <= 1'b0;
      end
    end

    for (genvar s = 0; s < 2; s++) begin : g_closed
      always_ff @(posedge clk) begin
        if (!srst_n) begin
          closed[s][c] <= 1'b0;
        end else if (freeze[c]) begin
          closed[s][c] <= acc_closed[s];
        end else if (frozen[c] && hit[s] && wr_reached_end[s]) begin
          closed[s][c] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        win_end[c]   <= '0;
        win_first[c] <= '0;
      end else if (freeze[c]) begin
        win_end[c]   <= acc_end;
        win_first[c] <= acc_first;
      end
    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        running[c] <= 1'b0;
      end else if (start[c]) begin
        running[c] <= 1'b1;
      end else if (finish[c]) begin
        running[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        release_pending[c] <= 1'b0;
      end else if (finish[c]) begin
        release_pending[c] <= 1'b0;
      end else if (release_later[c]) begin
        release_pending[c] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        replay_pending[c] <= 1'b0;
      end else if (start[c] || unfreeze[c]) begin
        replay_pending[c] <= 1'b0;
      end else if (replay_ok[c]) begin
        replay_pending[c] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        pass_go[c] <= 1'b0;
      end else begin
        pass_go[c] <= start[c];
      end
    end

  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cancel_step <= '0;
      reject_step <= '0;
    end else begin
      cancel_step <= 3'(cancel[0]) + 3'(cancel[1]) + 3'(cancel[2]) + 3'(cancel[3]);
      reject_step <= 3'(replay_reject[0]) + 3'(replay_reject[1])
                   + 3'(replay_reject[2]) + 3'(replay_reject[3]);
    end
  end

  // ==========================================================================
  // Regional clock gate enables
  // ==========================================================================

  // Each enable is a register that drives its gate directly. It is held on
  // through core reset so that the synchronous resets reach gated flops.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      part_enable <= '1;
    end else begin
      part_enable <= start | running | cfg_wake;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_enable <= 1'b1;
    end else begin
      read_enable <= (|start) || (|running) || read_wake || read_busy || link_busy;
    end
  end

endmodule
