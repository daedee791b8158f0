// ============================================================================
// ecr_read_seq.sv : window reads, tag check and pairs to the partitions
// ============================================================================

module ecr_read_seq
  import ecr_pkg::*;
(
  input  logic                     clk,
  input  logic                     srst_n,

  // Pass control
  input  logic [3:0]               pass_go,
  input  logic [3:0][CNT_W-1:0]    win_first,

  // Ring read port, ring r = {stream, chan}
  input  logic [7:0]               ring_busy,
  output logic [7:0]               read_go,
  output logic [7:0][RING_AW-1:0]  read_addr,
  input  logic [7:0][RING_DW-1:0]  ring_rdata,

  // Decoders
  output logic [7:0][RING_DW-1:0]  check_word,
  input  logic [7:0][31:0]         fixed_data,
  input  logic [7:0]               fixed_single,
  input  logic [7:0]               fixed_double,

  // Partitions
  output logic [3:0]               pass_start,
  output logic [3:0]               smp_valid,
  input  logic [3:0]               smp_ready,
  output logic [3:0][SMP_W-1:0]    smp_ref,
  output logic [3:0][SMP_W-1:0]    smp_rx,

  // Ring read-back
  input  logic                     rb_req,
  input  logic [2:0]               rb_ring,
  input  logic [RING_AW-1:0]       rb_addr,
  output logic                     rb_done,
  output logic [31:0]              rb_data,
  output logic [6:0]               rb_check,
  output logic                     rb_single,
  output logic                     rb_double,

  // Counters, clear bits {uncorrected, corrected, tag}
  input  logic [2:0]               count_clear,
  output logic [15:0]              tag_count,
  output logic [15:0]              corr_count,
  output logic [15:0]              uncorr_count,
  output logic                     busy
);

  // Words in flight or buffered per ring. Four keep the ring busy at the
  // start of a pass, when the partition fills its delay line.
  localparam int          CREDITS   = 4;
  localparam logic [9:0]  WORDS     = 10'(WIN_LEN);

  typedef enum logic [1:0] {
    RB_IDLE,
    RB_ISSUE,
    RB_FLIGHT
  } rb_state_t;

  // Requests
  logic [7:0][9:0]          left;
  logic [7:0]               req_valid;
  logic [7:0][CNT_W-1:0]    req_count;
  logic [7:0][2:0]          used;
  logic [7:0]               grant;
  logic [7:0]               load;
  logic [3:0]               take;

  // Read pipeline
  logic [7:0]               p1_valid;
  logic [7:0]               p1_back;
  logic [7:0][7:0]          p1_tag;
  logic [7:0]               p2_valid;
  logic [7:0]               p2_back;
  logic [7:0][7:0]          p2_tag;
  logic [7:0]               rr_valid;
  logic [7:0]               rr_back;
  logic [7:0][7:0]          rr_tag;
  logic [7:0][RING_DW-1:0]  rr_word;

  // Pair buffers
  logic [3:0][3:0][SMP_W-1:0] ref_data;
  logic [3:0][3:0][SMP_W-1:0] rx_data;
  logic [3:0][3:0]            ref_full;
  logic [3:0][3:0]            rx_full;
  logic [3:0][1:0]            ref_put;
  logic [3:0][1:0]            rx_put;
  logic [3:0][1:0]            get;

  // Read-back
  rb_state_t                rb_state;
  logic [2:0]               rb_ring_q;
  logic [RING_AW-1:0]       rb_addr_q;
  logic [7:0]               rb_grant;
  logic                     rb_hit;
  logic [31:0]              rb_pick_data;
  logic [6:0]               rb_pick_check;
  logic                     rb_pick_single;
  logic                     rb_pick_double;

  // Counters
  logic [7:0]               tag_flag;
  logic [7:0]               corr_flag;
  logic [7:0]               uncorr_flag;
  logic [7:0]               tag_seen;
  logic [7:0]               corr_seen;
  logic [7:0]               uncorr_seen;
  logic [3:0]               tag_step;
  logic [3:0]               corr_step;
  logic [3:0]               uncorr_step;

  // ==========================================================================
  // Read requests
  // ==========================================================================

  for (genvar r = 0; r < 8; r++) begin : g_request

    localparam int C = r % 4;

    assign grant[r] = req_valid[r] && !ring_busy[r];
    assign load[r]  = (left[r] != '0) && (used[r] < 3'(CREDITS)) && (!req_valid[r] || grant[r]);

    // The first request is loaded with the start, to save a cycle of wake
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        req_valid[r] <= 1'b0;
        left[r]      <= '0;
      end else if (pass_go[C]) begin
        req_valid[r] <= 1'b1;
        left[r]      <= WORDS - 10'd1;
      end else if (load[r]) begin
        req_valid[r] <= 1'b1;
        left[r]      <= left[r] - 10'd1;
      end else if (grant[r]) begin
        req_valid[r] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (pass_go[C]) begin
        req_count[r] <= win_first[C];
      end else if (load[r]) begin
        req_count[r] <= req_count[r] + CNT_W'(1);
      end
    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        used[r] <= '0;
      end else if (pass_go[C]) begin
        used[r] <= 3'd1;
      end else begin
        used[r] <= used[r] + 3'(load[r]) - 3'(take[C]);
      end
    end

    // Read-back waits for both writes and the pass's own reads
    assign rb_grant[r]  = (rb_state == RB_ISSUE) && (rb_ring_q == 3'(r)) && !ring_busy[r] && !req_valid[r];
    assign read_go[r]   = grant[r] || rb_grant[r];
    assign read_addr[r] = req_valid[r] ? req_count[r][RING_AW-1:0] : rb_addr_q;

  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // p1 is the ring port register, p2 the macro's read; rr registers its word
  for (genvar r = 0; r < 8; r++) begin : g_pipe

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        p1_valid[r] <= 1'b0;
        p1_back[r]  <= 1'b0;
        p2_valid[r] <= 1'b0;
        p2_back[r]  <= 1'b0;
        rr_valid[r] <= 1'b0;
        rr_back[r]  <= 1'b0;
      end else begin
        p1_valid[r] <= grant[r];
        p1_back[r]  <= rb_grant[r];
        p2_valid[r] <= p1_valid[r];
        p2_back[r]  <= p1_back[r];
        rr_valid[r] <= p2_valid[r];
        rr_back[r]  <= p2_back[r];
      end
    end

    always_ff @(posedge clk) begin
      p1_tag[r] <= req_count[r][CNT_W-1:RING_AW];
      p2_tag[r] <= p1_tag[r];
      rr_tag[r] <= p2_tag[r];
    end

    always_ff @(posedge clk) begin
      if (p2_valid[r] || p2_back[r]) begin
        rr_word[r] <= ring_rdata[r];
      end
    end

    assign check_word[r] = rr_word[r];

    assign tag_flag[r]    = rr_valid[r] && (fixed_data[r][31:24] != rr_tag[r]);
    assign corr_flag[r]   = (rr_valid[r] || rr_back[r]) && fixed_single[r];
    assign uncorr_flag[r] = (rr_valid[r] || rr_back[r]) && fixed_double[r];

  end

  // ==========================================================================
  // Pair buffers
  // ==========================================================================

  // Both halves of a pair are filled on their own, because the two rings
  // of a channel wait for their writes independently.
  for (genvar c = 0; c < 4; c++) begin : g_pair

    assign smp_valid[c] = ref_full[c][get[c]] && rx_full[c][get[c]];
    assign smp_ref[c]   = ref_data[c][get[c]];
    assign smp_rx[c]    = rx_data[c][get[c]];
    assign take[c]      = smp_valid[c] && smp_ready[c];

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        ref_put[c] <= '0;
        rx_put[c]  <= '0;
        get[c]     <= '0;
      end else begin
        ref_put[c] <= ref_put[c] + 2'(rr_valid[c]);
        rx_put[c]  <= rx_put[c] + 2'(rr_valid[4 + c]);
        get[c]     <= get[c] + 2'(take[c]);
      end
    end

    for (genvar e = 0; e < 4; e++) begin : g_entry

      always_ff @(posedge clk) begin
        if (!srst_n) begin
          ref_full[c][e] <= 1'b0;
          rx_full[c][e]  <= 1'b0;
        end else begin
          if (take[c] && (get[c] == 2'(e))) begin
            ref_full[c][e] <= 1'b0;
          end else if (rr_valid[c] && (ref_put[c] == 2'(e))) begin
            ref_full[c][e] <= 1'b1;
          end
          if (take[c] && (get[c] == 2'(e))) begin
            rx_full[c][e] <= 1'b0;
          end else if (rr_valid[4 + c] && (rx_put[c] == 2'(e))) begin
            rx_full[c][e] <= 1'b1;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (rr_valid[c] && (ref_put[c] == 2'(e))) begin
          ref_data[c][e] <= fixed_data[c][SMP_W-1:0];
        end
      end

      always_ff @(posedge clk) begin
        if (rr_valid[4 + c] && (rx_put[c] == 2'(e))) begin
          rx_data[c][e] <= fixed_data[4 + c][SMP_W-1:0];
        end
      end

    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        pass_start[c] <= 1'b0;
      end else begin
        pass_start[c] <= pass_go[c];
      end
    end

  end

  // ==========================================================================
  // Ring read-back
  // ==========================================================================

  // rb_req stays high until ecr_regs has seen rb_done, so a request is not
  // taken again in the cycle of its own done pulse.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rb_state <= RB_IDLE;
    end else begin
      case (rb_state)
        RB_IDLE: begin
          if (rb_req && !rb_done) begin
            rb_state <= RB_ISSUE;
          end
        end
        RB_ISSUE: begin
          if (|rb_grant) begin
            rb_state <= RB_FLIGHT;
          end
        end
        default: begin
          if (rb_hit) begin
            rb_state <= RB_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((rb_state == RB_IDLE) && rb_req) begin
      rb_ring_q <= rb_ring;
      rb_addr_q <= rb_addr;
    end
  end

  assign rb_hit = |rr_back;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rb_done <= 1'b0;
    end else begin
      rb_done <= rb_hit;
    end
  end

  // rr_back is one-hot, so the result is an AND-OR of the eight decoders
  always_comb begin
    rb_pick_data   = '0;
    rb_pick_check  = '0;
    rb_pick_single = 1'b0;
    rb_pick_double = 1'b0;
    for (int r = 0; r < 8; r++) begin
      rb_pick_data   = rb_pick_data   | ({32{rr_back[r]}} & fixed_data[r]);
      rb_pick_check  = rb_pick_check  | ({7{rr_back[r]}} & rr_word[r][RING_DW-1:32]);
      rb_pick_single = rb_pick_single | (rr_back[r] & fixed_single[r]);
      rb_pick_double = rb_pick_double | (rr_back[r] & fixed_double[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (rb_hit) begin
      rb_data   <= rb_pick_data;
      rb_check  <= rb_pick_check;
      rb_single <= rb_pick_single;
      rb_double <= rb_pick_double;
    end
  end

  // ==========================================================================
  // Tag and ECC counters
  // ==========================================================================

  function automatic logic [3:0] count_bits(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tag_seen    <= '0;
      corr_seen   <= '0;
      uncorr_seen <= '0;
      tag_step    <= '0;
      corr_step   <= '0;
      uncorr_step <= '0;
    end else begin
      tag_seen    <= tag_flag;
      corr_seen   <= corr_flag;
      uncorr_seen <= uncorr_flag;
      tag_step    <= count_bits(tag_seen);
      corr_step   <= count_bits(corr_seen);
      uncorr_step <= count_bits(uncorr_seen);
    end
  end

  ecr_ctrl_counter #(
    .WIDTH  (16),
    .STEP_W (4)
  ) u_tag_count (
    .clk    (clk),
    .srst_n (srst_n),
    .clear  (count_clear[0]),
    .step   (tag_step),
    .count  (tag_count)
  );

  ecr_ctrl_counter #(
    .WIDTH  (16),
    .STEP_W (4)
  ) u_corr_count (
    .clk    (clk),
    .srst_n (srst_n),
    .clear  (count_clear[1]),
    .step   (corr_step),
    .count  (corr_count)
  );

  ecr_ctrl_counter #(
    .WIDTH  (16),
    .STEP_W (4)
  ) u_uncorr_count (
    .clk    (clk),
    .srst_n (srst_n),
    .clear  (count_clear[2]),
    .step   (uncorr_step),
    .count  (uncorr_count)
  );

  // ==========================================================================
  // Activity for the read-side clock gate
  // ==========================================================================

  assign busy = (|req_valid)
             || (|p1_valid) || (|p1_back)
             || (|p2_valid) || (|p2_back)
             || (|rr_valid) || (|rr_back)
             || (|tag_seen) || (|corr_seen) || (|uncorr_seen)
             || (tag_step != '0) || (corr_step != '0) || (uncorr_step != '0)
             || (rb_state != RB_IDLE) || rb_done;

endmodule
