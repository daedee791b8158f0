// ============================================================================
// ecr_ring_write.sv : ring write pipeline, suppression and port arbitration
// ============================================================================

module ecr_ring_write
  import ecr_pkg::*;
(
  input  logic                     clk,
  input  logic                     srst_n,

  // FIFO heads, index 0 downstream and 1 upstream
  input  logic [1:0]               head_valid,
  input  logic [1:0][56:0]         head_word,
  output logic [1:0]               head_ready,

  // Encoders
  output logic [1:0][31:0]         enc_data,
  input  logic [1:0][RING_DW-1:0]  enc_word,

  // Window state, and the report under acceptance
  input  logic [3:0]               frozen,
  input  logic [1:0][3:0]          closed,
  input  logic [3:0]               cancel,
  input  logic [3:0][CNT_W-1:0]    win_end,
  input  logic [3:0][RING_AW-1:0]  win_first_addr,
  input  logic                     cand_valid,
  input  logic [1:0]               cand_chan,
  input  logic [CNT_W-1:0]         cand_end,
  input  logic [RING_AW-1:0]       cand_first_addr,

  // Pipeline view for the controller
  output logic [1:0]               pop_valid,
  output logic [1:0][1:0]          pop_chan,
  output logic [1:0][CNT_W-1:0]    pop_count,
  output logic [1:0]               wr_valid,
  output logic [1:0]               wr_first,
  output logic [1:0][1:0]          wr_chan,
  output logic [1:0][CNT_W-1:0]    wr_count,
  output logic [1:0][CNT_W-1:0]    wr_count_next,
  output logic [OFFS_W-1:0]        wr_offset,
  output logic [1:0]               wr_reached_end,
  output logic                     next_valid,
  output logic [1:0]               next_chan,
  output logic [OFFS_W-1:0]        next_offset,

  // Read requests
  output logic [7:0]               ring_busy,
  input  logic [7:0]               read_go,
  input  logic [7:0][RING_AW-1:0]  read_addr,

  // Ring ports
  output logic [7:0]               ring_ce,
  output logic [7:0]               ring_we,
  output logic [7:0][RING_AW-1:0]  ring_addr,
  output logic [1:0][RING_DW-1:0]  ring_wdata,

  // Error injection
  input  logic                     inject_arm,
  input  logic [2:0]               inject_ring,
  input  logic [RING_DW-1:0]       inject_mask,
  output logic                     inject_done,

  // Interval between the two streams' first words
  output logic [15:0]              start_delta,
  output logic                     start_delta_valid
);

  localparam logic [RING_AW-1:0] WINDOW_SPAN = RING_AW'(WIN_LEN);

  logic [1:0]                a_valid;
  logic [1:0]                a_first;
  logic [1:0][1:0]           a_chan;
  logic [1:0][CNT_W-1:0]     a_count;
  logic [1:0][SMP_W-1:0]     a_data;
  logic [OFFS_W-1:0]         a_offset;
  logic [1:0]                a_inject;

  logic [1:0][CNT_W-1:0]     a_win_end;
  logic [1:0][RING_AW-1:0]   a_win_first_addr;
  logic [1:0]                a_take_cand;
  logic [1:0][CNT_W-1:0]     a_end_diff;
  logic [1:0][RING_AW-1:0]   a_span;
  logic [1:0][CNT_W-1:0]     a_cand_end_diff;
  logic [1:0][RING_AW-1:0]   a_cand_span;
  logic [1:0]                a_reached_end;
  logic [1:0]                a_past_end;
  logic [1:0]                a_in_window;

  logic [1:0]                b_inject;
  logic [1:0][RING_DW-1:0]   b_word;
  logic [1:0]                b_in_window;
  logic [1:0]                b_past_end;
  logic [1:0]                suppress;
  logic [1:0]                write;

  logic                      ds_start;
  logic                      us_start;
  logic                      ds_seen;
  logic [15:0]               gap;
  logic [14:0]               gap_value;

  assign head_ready = 2'b11;

  // ==========================================================================
  // Pop stage
  // ==========================================================================

  for (genvar s = 0; s < 2; s++) begin : g_pop

    assign pop_valid[s] = head_valid[s];
    assign pop_chan[s]  = head_word[s][44:43];
    assign pop_count[s] = head_word[s][42:24];

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        a_valid[s] <= 1'b0;
      end else begin
        a_valid[s] <= head_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      if (head_valid[s]) begin
        a_first[s] <= head_word[s][56];
        a_chan[s]  <= head_word[s][44:43];
        a_count[s] <= head_word[s][42:24];
        a_data[s]  <= head_word[s][23:0];
      end
    end

    // The window of the word's channel is fetched at the pop and compared
    // one stage later. A channel that is free and has a report in
    // acceptance takes that report's window, which is the right one if the
    // report freezes it and does not matter if it stays free.
    always_ff @(posedge clk) begin
      if (head_valid[s]) begin
        if (cand_valid && (cand_chan == pop_chan[s]) && !frozen[pop_chan[s]]) begin
          a_win_end[s]        <= cand_end;
          a_win_first_addr[s] <= cand_first_addr;
        end else begin
          a_win_end[s]        <= win_end[pop_chan[s]];
          a_win_first_addr[s] <= win_first_addr[pop_chan[s]];
        end
      end
    end

    // Encoder input is {tag, I, Q}
    assign enc_data[s] = {a_count[s][CNT_W-1:RING_AW], a_data[s]};

    assign a_inject[s] = inject_arm && (inject_ring == {1'(s), a_chan[s]});

    // A report in acceptance now lands before this word's write stage. Both
    // windows are compared and the result picked, to keep the pick off the
    // subtractors.
    assign a_take_cand[s]     = cand_valid && (cand_chan == a_chan[s]) && !frozen[a_chan[s]];
    assign a_end_diff[s]      = a_count[s] - a_win_end[s];
    assign a_span[s]          = a_count[s][RING_AW-1:0] - a_win_first_addr[s];
    assign a_cand_end_diff[s] = a_count[s] - cand_end;
    assign a_cand_span[s]     = a_count[s][RING_AW-1:0] - cand_first_addr;

    always_comb begin
      if (a_take_cand[s]) begin
        a_reached_end[s] = !a_cand_end_diff[s][CNT_W-1];
        a_past_end[s]    = !a_cand_end_diff[s][CNT_W-1] && (a_cand_end_diff[s] != '0);
        a_in_window[s]   = a_cand_span[s] < WINDOW_SPAN;
      end else begin
        a_reached_end[s] = !a_end_diff[s][CNT_W-1];
        a_past_end[s]    = !a_end_diff[s][CNT_W-1] && (a_end_diff[s] != '0);
        a_in_window[s]   = a_span[s] < WINDOW_SPAN;
      end
    end

  end

  always_ff @(posedge clk) begin
    if (head_valid[1]) begin
      a_offset <= head_word[1][55:45];
    end
  end

  assign next_valid  = a_valid[1];
  assign next_chan   = a_chan[1];
  assign next_offset = a_offset;

  // ==========================================================================
  // Write stage
  // ==========================================================================

  for (genvar s = 0; s < 2; s++) begin : g_write

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        wr_valid[s] <= 1'b0;
      end else begin
        wr_valid[s] <= a_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      if (a_valid[s]) begin
        wr_first[s]       <= a_first[s];
        wr_chan[s]        <= a_chan[s];
        wr_count[s]       <= a_count[s];
        wr_count_next[s]  <= a_count[s] + CNT_W'(1);
        wr_reached_end[s] <= a_reached_end[s];
        b_past_end[s]     <= a_past_end[s];
        b_in_window[s]    <= a_in_window[s];
        b_inject[s]       <= a_inject[s];
        b_word[s]         <= enc_word[s] ^ (a_inject[s] ? inject_mask : '0);
      end
    end

    // No word of a channel is dropped in the cycle in which its window is
    // cancelled, in either stream, because the bounds set then count it as
    // written. This also writes the first word of a new capture past an open
    // window's end.
    assign suppress[s] = frozen[wr_chan[s]]
                      && b_in_window[s]
                      && (closed[s][wr_chan[s]] || b_past_end[s])
                      && !cancel[wr_chan[s]];

    assign write[s] = wr_valid[s] && !suppress[s];

    always_ff @(posedge clk) begin
      if (wr_valid[s]) begin
        ring_wdata[s] <= b_word[s];
      end
    end

  end

  always_ff @(posedge clk) begin
    if (a_valid[1]) begin
      wr_offset <= a_offset;
    end
  end

  // ==========================================================================
  // Ring ports
  // ==========================================================================

  // A write takes the port. The read sequencer sees ring_busy and keeps its
  // request for the next cycle, so read_go never meets a write here.
  for (genvar r = 0; r < 8; r++) begin : g_port

    localparam int S = r / 4;
    localparam int C = r % 4;

    logic port_write;

    assign ring_busy[r] = wr_valid[S] && (wr_chan[S] == 2'(C));
    assign port_write   = ring_busy[r] && !suppress[S];

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        ring_ce[r] <= 1'b0;
        ring_we[r] <= 1'b0;
      end else begin
        ring_ce[r] <= port_write || read_go[r];
        ring_we[r] <= port_write;
      end
    end

    always_ff @(posedge clk) begin
      if (port_write) begin
        ring_addr[r] <= wr_count[S][RING_AW-1:0];
      end else if (read_go[r]) begin
        ring_addr[r] <= read_addr[r];
      end
    end

  end

  // ==========================================================================
  // Error injection
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= |(write & b_inject);
    end
  end

  // ==========================================================================
  // Start interval
  // ==========================================================================

  // Counts core_clk cycles from the first channel-0 word of the downstream
  // stream at this stage to that of the upstream stream.
  assign ds_start = wr_valid[0] && wr_first[0] && (wr_chan[0] == 2'd0);
  assign us_start = wr_valid[1] && wr_first[1] && (wr_chan[1] == 2'd0);

  // The upstream stream starts from the downstream start event, so every
  // measurement opens on a downstream first word. An upstream first word with
  // no downstream one before it belongs to a start that a stream reset cut, and
  // is not measured.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ds_seen <= 1'b0;
    end else if (ds_start && !us_start) begin
      ds_seen <= 1'b1;
    end else if (us_start) begin
      ds_seen <= 1'b0;
    end
  end

  // Bit 15 marks a gap past 32767 cycles and stops the count there
  always_ff @(posedge clk) begin
    if (ds_start) begin
      gap <= 16'd1;
    end else if (!gap[15]) begin
      gap <= gap + 16'd1;
    end
  end

  assign gap_value = gap[15] ? 15'h7FFF : gap[14:0];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      start_delta_valid <= 1'b0;
      start_delta       <= '0;
    end else if (ds_start && us_start) begin
      start_delta_valid <= 1'b1;
      start_delta       <= '0;
    end else if (us_start && ds_seen) begin
      start_delta_valid <= 1'b1;
      start_delta       <= {1'b0, gap_value};
    end else if (ds_start) begin
      start_delta_valid <= 1'b0;
    end
  end

endmodule
