// ============================================================================
// ecr_top.sv : echo capture and replay engine
// ============================================================================

module ecr_top
  import ecr_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ds_clk,
  input  logic        ds_rst_n,
  input  logic        us_clk,
  input  logic        us_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        dsin_valid,
  input  logic [1:0]  dsin_chan,
  input  logic [23:0] dsin_data,
  input  logic        usin_valid,
  input  logic [1:0]  usin_chan,
  input  logic [23:0] usin_data,
  output logic        usin_zero,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  input  logic        bf_valid,
  input  logic [31:0] bf_report,
  output logic        rp_valid,
  output logic [25:0] rp_data,
  input  logic        rp_ready,
  input  logic        scan_en,
  input  logic [SCAN_TOP-1:0] scan_in,
  output logic [SCAN_TOP-1:0] scan_out
);

  // Resets
  logic                     core_srst_n;
  logic                     ds_alive_core;
  logic                     us_alive_core;
  logic                     reg_alive_core;
  logic                     ds_srst_n;
  logic                     core_alive_ds;
  logic                     us_srst_n;
  logic                     core_alive_us;
  logic                     reg_srst_n;
  logic                     core_alive_reg;
  logic                     ds_side_srst_n;
  logic                     us_side_srst_n;
  logic                     ds_core_srst_n;
  logic                     us_core_srst_n;

  // Capture
  logic                     capture_en;
  logic                     capture_stop;
  logic                     capture_live;
  logic                     ds_started;
  logic                     us_started;
  logic                     ds_zero_unused;
  logic                     ds_ack_unused;
  logic [1:0]               head_valid;
  logic [1:0]               head_ready;
  logic [1:0][56:0]         head_word;
  logic                     ds_overflow;
  logic                     us_overflow;
  logic                     offs_req_tgl;
  logic [1:0]               offs_chan;
  logic [OFFS_W-1:0]        offs_value;
  logic                     offs_ack_tgl;

  // Write pipeline and rings
  logic [1:0][31:0]         enc_data;
  logic [1:0][RING_DW-1:0]  enc_word;
  logic [1:0]               pop_valid;
  logic [1:0][1:0]          pop_chan;
  logic [1:0][CNT_W-1:0]    pop_count;
  logic [1:0]               wr_valid;
  logic [1:0]               wr_first;
  logic [1:0][1:0]          wr_chan;
  logic [1:0][CNT_W-1:0]    wr_count;
  logic [1:0][CNT_W-1:0]    wr_count_next;
  logic [OFFS_W-1:0]        wr_offset;
  logic [1:0]               wr_reached_end;
  logic                     next_valid;
  logic [1:0]               next_chan;
  logic [OFFS_W-1:0]        next_offset;
  logic [7:0]               ring_busy;
  logic [7:0]               read_go;
  logic [7:0][RING_AW-1:0]  read_addr;
  logic [7:0]               ring_ce;
  logic [7:0]               ring_we;
  logic [7:0][RING_AW-1:0]  ring_addr;
  logic [1:0][RING_DW-1:0]  ring_wdata;
  logic [7:0][RING_DW-1:0]  ring_rdata;
  logic                     inject_arm;
  logic [2:0]               inject_ring;
  logic [RING_DW-1:0]       inject_mask;
  logic                     inject_done;
  logic [15:0]              start_delta;
  logic                     start_delta_valid;

  // Windows and commands
  logic [3:0]               frozen;
  logic [1:0][3:0]          closed;
  logic [3:0][CNT_W-1:0]    win_end;
  logic [3:0][CNT_W-1:0]    win_first;
  logic                     cand_valid;
  logic [1:0]               cand_chan;
  logic [CNT_W-1:0]         cand_end;
  logic [RING_AW-1:0]       cand_first_addr;
  logic [3:0][RING_AW-1:0]  win_first_addr;
  logic [3:0]               running;
  logic [3:0]               release_pending;
  logic [3:0]               replay_pending;
  logic [3:0]               pass_go;
  logic [3:0]               cmd_start;
  logic [3:0]               cancel;
  logic                     cmd_valid;
  logic [3:0]               cmd_replay;
  logic [3:0]               cmd_release;
  logic                     drop_held;
  logic                     drop_stale;
  logic                     drop_overrun;
  logic [2:0]               cancel_step;
  logic [2:0]               reject_step;

  // Read side
  logic [7:0][RING_DW-1:0]  check_word;
  logic [7:0][31:0]         fixed_data;
  logic [7:0]               fixed_single;
  logic [7:0]               fixed_double;
  logic                     read_wake;
  logic                     read_busy;
  logic [2:0]               count_clear;
  logic [15:0]              tag_count;
  logic [15:0]              corr_count;
  logic [15:0]              uncorr_count;
  logic                     rb_req;
  logic [2:0]               rb_ring;
  logic [RING_AW-1:0]       rb_addr;
  logic                     rb_done;
  logic [31:0]              rb_data;
  logic [6:0]               rb_check;
  logic                     rb_single;
  logic                     rb_double;

  // Clock gates
  logic [3:0]               part_enable;
  logic                     read_enable;
  logic [3:0]               part_clk;
  logic                     read_clk;

  // Partitions
  logic [3:0]               pass_start;
  logic [3:0]               pass_done;
  logic [3:0]               smp_valid;
  logic [3:0]               smp_ready;
  logic [3:0][SMP_W-1:0]    smp_ref;
  logic [3:0][SMP_W-1:0]    smp_rx;
  logic [3:0]               cfg_wake;
  logic [3:0]               cfg_req;
  logic                     cfg_we;
  logic                     cfg_sel;
  logic [5:0]               cfg_addr;
  logic [35:0]              cfg_wdata;
  logic [3:0]               cfg_ack;
  logic [3:0][35:0]         cfg_rdata;
  logic [3:0]               out_valid;
  logic [3:0]               out_ready;
  logic [3:0][SMP_W-1:0]    out_data;
  logic [3:0][3:0]          part_scan_out;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  ecr_reset_sync u_rst_core (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .srst_n (core_srst_n)
  );

  ecr_reset_sync u_rst_ds_core (
    .clk    (core_clk),
    .rst_n  (ds_rst_n),
    .srst_n (ds_alive_core)
  );

  ecr_reset_sync u_rst_us_core (
    .clk    (core_clk),
    .rst_n  (us_rst_n),
    .srst_n (us_alive_core)
  );

  ecr_reset_sync u_rst_reg_core (
    .clk    (core_clk),
    .rst_n  (reg_rst_n),
    .srst_n (reg_alive_core)
  );

  ecr_reset_sync u_rst_ds (
    .clk    (ds_clk),
    .rst_n  (ds_rst_n),
    .srst_n (ds_srst_n)
  );

  ecr_reset_sync u_rst_core_ds (
    .clk    (ds_clk),
    .rst_n  (core_rst_n),
    .srst_n (core_alive_ds)
  );

  ecr_reset_sync u_rst_us (
    .clk    (us_clk),
    .rst_n  (us_rst_n),
    .srst_n (us_srst_n)
  );

  ecr_reset_sync u_rst_core_us (
    .clk    (us_clk),
    .rst_n  (core_rst_n),
    .srst_n (core_alive_us)
  );

  ecr_reset_sync u_rst_reg (
    .clk    (reg_clk),
    .rst_n  (reg_rst_n),
    .srst_n (reg_srst_n)
  );

  ecr_reset_sync u_rst_core_reg (
    .clk    (reg_clk),
    .rst_n  (core_rst_n),
    .srst_n (core_alive_reg)
  );

  // A stream's FIFO is flushed on both sides by its own reset and by the core
  assign ds_side_srst_n = ds_srst_n && core_alive_ds;
  assign us_side_srst_n = us_srst_n && core_alive_us;
  assign ds_core_srst_n = core_srst_n && ds_alive_core;
  assign us_core_srst_n = core_srst_n && us_alive_core;

  assign capture_live = capture_en && ds_alive_core && us_alive_core;

  // ==========================================================================
  // Capture
  // ==========================================================================

  ecr_capture #(
    .UPSTREAM (0)
  ) u_capture_ds (
    .sclk                (ds_clk),
    .ssrst_n             (ds_side_srst_n),
    .in_valid            (dsin_valid),
    .in_chan             (dsin_chan),
    .in_data             (dsin_data),
    .run_en_async        (capture_en),
    .peer_alive_async    (us_srst_n),
    .core_alive_async    (core_srst_n),
    .started             (ds_started),
    .zero_pulse          (ds_zero_unused),
    .offs_req_tgl_async  (1'b0),
    .offs_chan_async     (2'd0),
    .offs_value_async    ('0),
    .offs_ack_tgl        (ds_ack_unused),
    .cclk                (core_clk),
    .csrst_n             (ds_core_srst_n),
    .cvalid              (head_valid[0]),
    .cready              (head_ready[0]),
    .cword               (head_word[0]),
    .overflow_pulse_core (ds_overflow)
  );

  ecr_capture #(
    .UPSTREAM (1)
  ) u_capture_us (
    .sclk                (us_clk),
    .ssrst_n             (us_side_srst_n),
    .in_valid            (usin_valid),
    .in_chan             (usin_chan),
    .in_data             (usin_data),
    .run_en_async        (1'b0),
    .peer_alive_async    (ds_started),
    .core_alive_async    (core_srst_n),
    .started             (us_started),
    .zero_pulse          (usin_zero),
    .offs_req_tgl_async  (offs_req_tgl),
    .offs_chan_async     (offs_chan),
    .offs_value_async    (offs_value),
    .offs_ack_tgl        (offs_ack_tgl),
    .cclk                (core_clk),
    .csrst_n             (us_core_srst_n),
    .cvalid              (head_valid[1]),
    .cready              (head_ready[1]),
    .cword               (head_word[1]),
    .overflow_pulse_core (us_overflow)
  );

  // ==========================================================================
  // Ring write
  // ==========================================================================

  ecr_secded_enc u_enc_ds (
    .data (enc_data[0]),
    .word (enc_word[0])
  );

  ecr_secded_enc u_enc_us (
    .data (enc_data[1]),
    .word (enc_word[1])
  );

  for (genvar c = 0; c < 4; c++) begin : g_window_addr
    assign win_first_addr[c] = win_first[c][RING_AW-1:0];
  end

  ecr_ring_write u_ring_write (
    .clk               (core_clk),
    .srst_n            (core_srst_n),
    .head_valid        (head_valid),
    .head_word         (head_word),
    .head_ready        (head_ready),
    .enc_data          (enc_data),
    .enc_word          (enc_word),
    .frozen            (frozen),
    .closed            (closed),
    .cancel            (cancel),
    .win_end           (win_end),
    .win_first_addr    (win_first_addr),
    .cand_valid        (cand_valid),
    .cand_chan         (cand_chan),
    .cand_end          (cand_end),
    .cand_first_addr   (cand_first_addr),
    .pop_valid         (pop_valid),
    .pop_chan          (pop_chan),
    .pop_count         (pop_count),
    .wr_valid          (wr_valid),
    .wr_first          (wr_first),
    .wr_chan           (wr_chan),
    .wr_count          (wr_count),
    .wr_count_next     (wr_count_next),
    .wr_offset         (wr_offset),
    .wr_reached_end    (wr_reached_end),
    .next_valid        (next_valid),
    .next_chan         (next_chan),
    .next_offset       (next_offset),
    .ring_busy         (ring_busy),
    .read_go           (read_go),
    .read_addr         (read_addr),
    .ring_ce           (ring_ce),
    .ring_we           (ring_we),
    .ring_addr         (ring_addr),
    .ring_wdata        (ring_wdata),
    .inject_arm        (inject_arm),
    .inject_ring       (inject_ring),
    .inject_mask       (inject_mask),
    .inject_done       (inject_done),
    .start_delta       (start_delta),
    .start_delta_valid (start_delta_valid)
  );

  // ==========================================================================
  // Rings
  // ==========================================================================

  ecr_ring u_ring_ds_0 (
    .clk   (core_clk),
    .ce    (ring_ce[0]),
    .we    (ring_we[0]),
    .addr  (ring_addr[0]),
    .wdata (ring_wdata[0]),
    .rdata (ring_rdata[0])
  );

  ecr_ring u_ring_ds_1 (
    .clk   (core_clk),
    .ce    (ring_ce[1]),
    .we    (ring_we[1]),
    .addr  (ring_addr[1]),
    .wdata (ring_wdata[0]),
    .rdata (ring_rdata[1])
  );

  ecr_ring u_ring_ds_2 (
    .clk   (core_clk),
    .ce    (ring_ce[2]),
    .we    (ring_we[2]),
    .addr  (ring_addr[2]),
    .wdata (ring_wdata[0]),
    .rdata (ring_rdata[2])
  );

  ecr_ring u_ring_ds_3 (
    .clk   (core_clk),
    .ce    (ring_ce[3]),
    .we    (ring_we[3]),
    .addr  (ring_addr[3]),
    .wdata (ring_wdata[0]),
    .rdata (ring_rdata[3])
  );

  ecr_ring u_ring_us_0 (
    .clk   (core_clk),
    .ce    (ring_ce[4]),
    .we    (ring_we[4]),
    .addr  (ring_addr[4]),
    .wdata (ring_wdata[1]),
    .rdata (ring_rdata[4])
  );

  ecr_ring u_ring_us_1 (
    .clk   (core_clk),
    .ce    (ring_ce[5]),
    .we    (ring_we[5]),
    .addr  (ring_addr[5]),
    .wdata (ring_wdata[1]),
    .rdata (ring_rdata[5])
  );

  ecr_ring u_ring_us_2 (
    .clk   (core_clk),
    .ce    (ring_ce[6]),
    .we    (ring_we[6]),
    .addr  (ring_addr[6]),
    .wdata (ring_wdata[1]),
    .rdata (ring_rdata[6])
  );

  ecr_ring u_ring_us_3 (
    .clk   (core_clk),
    .ce    (ring_ce[7]),
    .we    (ring_we[7]),
    .addr  (ring_addr[7]),
    .wdata (ring_wdata[1]),
    .rdata (ring_rdata[7])
  );

  // ==========================================================================
  // Freeze and replay control
  // ==========================================================================

  ecr_replay_ctrl u_replay_ctrl (
    .clk             (core_clk),
    .srst_n          (core_srst_n),
    .bf_valid        (bf_valid),
    .bf_chan         (bf_report[31:30]),
    .bf_count        (bf_report[CNT_W-1:0]),
    .capture_live    (capture_live),
    .pop_valid       (pop_valid),
    .pop_chan        (pop_chan),
    .pop_count       (pop_count),
    .wr_valid        (wr_valid),
    .wr_first        (wr_first),
    .wr_chan         (wr_chan),
    .wr_count        (wr_count),
    .wr_count_next   (wr_count_next),
    .wr_offset       (wr_offset),
    .wr_reached_end  (wr_reached_end),
    .next_valid      (next_valid),
    .next_chan       (next_chan),
    .next_offset     (next_offset),
    .capture_stop    (capture_stop),
    .cmd_valid       (cmd_valid),
    .cmd_replay      (cmd_replay),
    .cmd_release     (cmd_release),
    .pass_done       (pass_done),
    .frozen          (frozen),
    .closed          (closed),
    .win_end         (win_end),
    .win_first       (win_first),
    .cand_valid      (cand_valid),
    .cand_chan       (cand_chan),
    .cand_end        (cand_end),
    .cand_first_addr (cand_first_addr),
    .running         (running),
    .release_pending (release_pending),
    .replay_pending  (replay_pending),
    .pass_go         (pass_go),
    .cmd_start       (cmd_start),
    .cancel          (cancel),
    .drop_held       (drop_held),
    .drop_stale      (drop_stale),
    .drop_overrun    (drop_overrun),
    .cancel_step     (cancel_step),
    .reject_step     (reject_step),
    .cfg_wake        (cfg_wake),
    .read_wake       (read_wake),
    .read_busy       (read_busy),
    .link_busy       (rp_valid),
    .part_enable     (part_enable),
    .read_enable     (read_enable)
  );

  // ==========================================================================
  // Regional clock gates
  // ==========================================================================

  ecr_clock_gate u_cg_part_0 (
    .clk     (core_clk),
    .en      (part_enable[0]),
    .test_en (scan_en),
    .gclk    (part_clk[0])
  );

  ecr_clock_gate u_cg_part_1 (
    .clk     (core_clk),
    .en      (part_enable[1]),
    .test_en (scan_en),
    .gclk    (part_clk[1])
  );

  ecr_clock_gate u_cg_part_2 (
    .clk     (core_clk),
    .en      (part_enable[2]),
    .test_en (scan_en),
    .gclk    (part_clk[2])
  );

  ecr_clock_gate u_cg_part_3 (
    .clk     (core_clk),
    .en      (part_enable[3]),
    .test_en (scan_en),
    .gclk    (part_clk[3])
  );

  ecr_clock_gate u_cg_read (
    .clk     (core_clk),
    .en      (read_enable),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  ecr_read_seq u_read_seq (
    .clk          (read_clk),
    .srst_n       (core_srst_n),
    .pass_go      (pass_go),
    .win_first    (win_first),
    .ring_busy    (ring_busy),
    .read_go      (read_go),
    .read_addr    (read_addr),
    .ring_rdata   (ring_rdata),
    .check_word   (check_word),
    .fixed_data   (fixed_data),
    .fixed_single (fixed_single),
    .fixed_double (fixed_double),
    .pass_start   (pass_start),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_ref      (smp_ref),
    .smp_rx       (smp_rx),
    .rb_req       (rb_req),
    .rb_ring      (rb_ring),
    .rb_addr      (rb_addr),
    .rb_done      (rb_done),
    .rb_data      (rb_data),
    .rb_check     (rb_check),
    .rb_single    (rb_single),
    .rb_double    (rb_double),
    .count_clear  (count_clear),
    .tag_count    (tag_count),
    .corr_count   (corr_count),
    .uncorr_count (uncorr_count),
    .busy         (read_busy)
  );

  for (genvar r = 0; r < 8; r++) begin : g_dec
    ecr_secded_dec u_dec (
      .word   (check_word[r]),
      .data   (fixed_data[r]),
      .single (fixed_single[r]),
      .double (fixed_double[r])
    );
  end

  ecr_replay_out u_replay_out (
    .clk      (read_clk),
    .srst_n   (core_srst_n),
    .in_valid (out_valid),
    .in_ready (out_ready),
    .in_data  (out_data),
    .rp_valid (rp_valid),
    .rp_ready (rp_ready),
    .rp_data  (rp_data)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  ecr_regs u_regs (
    .reg_clk           (reg_clk),
    .reg_srst_n        (reg_srst_n),
    .core_alive_reg    (core_alive_reg),
    .csr_req           (csr_req),
    .csr_we            (csr_we),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata[17:0]),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .clk               (core_clk),
    .srst_n            (core_srst_n),
    .reg_alive         (reg_alive_core),
    .us_alive          (us_alive_core),
    .capture_en        (capture_en),
    .capture_stop      (capture_stop),
    .cmd_valid         (cmd_valid),
    .cmd_replay        (cmd_replay),
    .cmd_release       (cmd_release),
    .offs_req_tgl      (offs_req_tgl),
    .offs_chan         (offs_chan),
    .offs_value        (offs_value),
    .offs_ack_tgl      (offs_ack_tgl),
    .ds_started        (ds_started),
    .us_started        (us_started),
    .frozen            (frozen),
    .running           (running),
    .release_pending   (release_pending),
    .replay_pending    (replay_pending),
    .win_end           (win_end),
    .start_delta       (start_delta),
    .start_delta_valid (start_delta_valid),
    .drop_held         (drop_held),
    .drop_stale        (drop_stale),
    .drop_overrun      (drop_overrun),
    .cancel_step       (cancel_step),
    .reject_step       (reject_step),
    .ds_overflow       (ds_overflow),
    .us_overflow       (us_overflow),
    .pass_done         (pass_done),
    .read_wake         (read_wake),
    .count_clear       (count_clear),
    .tag_count         (tag_count),
    .corr_count        (corr_count),
    .uncorr_count      (uncorr_count),
    .rb_req            (rb_req),
    .rb_ring           (rb_ring),
    .rb_addr           (rb_addr),
    .rb_done           (rb_done),
    .rb_data           (rb_data),
    .rb_check          (rb_check),
    .rb_single         (rb_single),
    .rb_double         (rb_double),
    .inject_arm        (inject_arm),
    .inject_ring       (inject_ring),
    .inject_mask       (inject_mask),
    .inject_done       (inject_done),
    .cfg_wake          (cfg_wake),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_sel           (cfg_sel),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata)
  );

  // ==========================================================================
  // Canceller partitions
  // ==========================================================================

  ecr_canceller u_canceller_0 (
    .core_clk    (part_clk[0]),
    .core_srst_n (core_srst_n),
    .smp_valid   (smp_valid[0]),
    .smp_ready   (smp_ready[0]),
    .smp_ref     (smp_ref[0]),
    .smp_rx      (smp_rx[0]),
    .pass_start  (pass_start[0]),
    .pass_done   (pass_done[0]),
    .cfg_req     (cfg_req[0]),
    .cfg_we      (cfg_we),
    .cfg_sel     (cfg_sel),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .out_valid   (out_valid[0]),
    .out_ready   (out_ready[0]),
    .out_data    (out_data[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (part_scan_out[0])
  );

  ecr_canceller u_canceller_1 (
    .core_clk    (part_clk[1]),
    .core_srst_n (core_srst_n),
    .smp_valid   (smp_valid[1]),
    .smp_ready   (smp_ready[1]),
    .smp_ref     (smp_ref[1]),
    .smp_rx      (smp_rx[1]),
    .pass_start  (pass_start[1]),
    .pass_done   (pass_done[1]),
    .cfg_req     (cfg_req[1]),
    .cfg_we      (cfg_we),
    .cfg_sel     (cfg_sel),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .out_valid   (out_valid[1]),
    .out_ready   (out_ready[1]),
    .out_data    (out_data[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (part_scan_out[1])
  );

  ecr_canceller u_canceller_2 (
    .core_clk    (part_clk[2]),
    .core_srst_n (core_srst_n),
    .smp_valid   (smp_valid[2]),
    .smp_ready   (smp_ready[2]),
    .smp_ref     (smp_ref[2]),
    .smp_rx      (smp_rx[2]),
    .pass_start  (pass_start[2]),
    .pass_done   (pass_done[2]),
    .cfg_req     (cfg_req[2]),
    .cfg_we      (cfg_we),
    .cfg_sel     (cfg_sel),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .out_valid   (out_valid[2]),
    .out_ready   (out_ready[2]),
    .out_data    (out_data[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (part_scan_out[2])
  );

  ecr_canceller u_canceller_3 (
    .core_clk    (part_clk[3]),
    .core_srst_n (core_srst_n),
    .smp_valid   (smp_valid[3]),
    .smp_ready   (smp_ready[3]),
    .smp_ref     (smp_ref[3]),
    .smp_rx      (smp_rx[3]),
    .pass_start  (pass_start[3]),
    .pass_done   (pass_done[3]),
    .cfg_req     (cfg_req[3]),
    .cfg_we      (cfg_we),
    .cfg_sel     (cfg_sel),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .out_valid   (out_valid[3]),
    .out_ready   (out_ready[3]),
    .out_data    (out_data[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (part_scan_out[3])
  );

  // Chains are stitched after synthesis, so the scan outputs stay low here
  assign scan_out = '0;

  // Report bits 29 to 19 are zero, register data above bit 17 is unused,
  // and the scan ports wait for stitching
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_inputs = ^{bf_report[29:CNT_W], csr_wdata[31:18], scan_in[SCAN_TOP-1:16],
                          part_scan_out, ds_zero_unused, ds_ack_unused};

  // ==========================================================================
  // Check guard
  // ==========================================================================

  // A simulation may start from a random state, in which the reset
  // synchronizer can read low for up to two edges before a reset arrives.
  // The checks therefore start after four consecutive edges with core_srst_n
  // low, and stay on from then.
  logic [2:0] reset_edges  = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      reset_edges <= (reset_edges == 3'd4) ? reset_edges : reset_edges + 3'd1;
    end else begin
      reset_edges <= 3'd0;
    end
    if (!core_srst_n && (reset_edges == 3'd3)) begin
      checks_armed <= 1'b1;
    end
  end

  // ==========================================================================
  // Wake check
  // ==========================================================================

  // A replay accepted on a window closed in both rings must bring the first
  // pair into the partition within nine core_clk edges of the edge that
  // wrote the command. cmd_start is sampled one edge after that write. The
  // handshake is written out in each term, because Verilator samples a net
  // that only the assertion reads too late when its drivers are on gated
  // clocks.
  for (genvar c = 0; c < 4; c++) begin : g_wake

    wake_limit: assert property (
      @(posedge core_clk) disable iff (!(core_srst_n && checks_armed))
      $past(cmd_start[c], 8) |-> ((smp_valid[c] && smp_ready[c])
                               || $past(smp_valid[c] && smp_ready[c], 1)
                               || $past(smp_valid[c] && smp_ready[c], 2)
                               || $past(smp_valid[c] && smp_ready[c], 3)
                               || $past(smp_valid[c] && smp_ready[c], 4)
                               || $past(smp_valid[c] && smp_ready[c], 5)
                               || $past(smp_valid[c] && smp_ready[c], 6)
                               || $past(smp_valid[c] && smp_ready[c], 7)
                               || $past(smp_valid[c] && smp_ready[c], 8))
    );

  end

  // ==========================================================================
  // Cancel check
  // ==========================================================================

  // In the cycle in which a window is cancelled, every word of its channel
  // at the write stage, in either stream, is written to its ring.
  for (genvar r = 0; r < 8; r++) begin : g_cancel_write

    cancel_keeps_word: assert property (
      @(posedge core_clk) disable iff (!(core_srst_n && checks_armed))
      (cancel[r % 4] && wr_valid[r / 4] && (wr_chan[r / 4] == 2'(r % 4))) |=> ring_we[r]
    );

  end

endmodule
