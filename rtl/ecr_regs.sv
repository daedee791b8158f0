// ============================================================================
// ecr_regs.sv : register port, configuration, status and counters
// ============================================================================

module ecr_regs
  import ecr_pkg::*;
(
  // Register port on reg_clk
  input  logic                     reg_clk,
  input  logic                     reg_srst_n,
  input  logic                     core_alive_reg,
  input  logic                     csr_req,
  input  logic                     csr_we,
  input  logic [15:0]              csr_addr,
  input  logic [17:0]              csr_wdata,
  output logic                     csr_ack,
  output logic [31:0]              csr_rdata,

  // Core side
  input  logic                     clk,
  input  logic                     srst_n,
  input  logic                     reg_alive,
  input  logic                     us_alive,

  // Capture control and commands
  output logic                     capture_en,
  output logic                     capture_stop,
  output logic                     cmd_valid,
  output logic [3:0]               cmd_replay,
  output logic [3:0]               cmd_release,

  // Offset transfer to the upstream capture
  output logic                     offs_req_tgl,
  output logic [1:0]               offs_chan,
  output logic [OFFS_W-1:0]        offs_value,
  input  logic                     offs_ack_tgl,

  // Status
  input  logic                     ds_started,
  input  logic                     us_started,
  input  logic [3:0]               frozen,
  input  logic [3:0]               running,
  input  logic [3:0]               release_pending,
  input  logic [3:0]               replay_pending,
  input  logic [3:0][CNT_W-1:0]    win_end,
  input  logic [15:0]              start_delta,
  input  logic                     start_delta_valid,

  // Events
  input  logic                     drop_held,
  input  logic                     drop_stale,
  input  logic                     drop_overrun,
  input  logic [2:0]               cancel_step,
  input  logic [2:0]               reject_step,
  input  logic                     ds_overflow,
  input  logic                     us_overflow,
  input  logic [3:0]               pass_done,

  // Read side
  output logic                     read_wake,
  output logic [2:0]               count_clear,
  input  logic [15:0]              tag_count,
  input  logic [15:0]              corr_count,
  input  logic [15:0]              uncorr_count,
  output logic                     rb_req,
  output logic [2:0]               rb_ring,
  output logic [RING_AW-1:0]       rb_addr,
  input  logic                     rb_done,
  input  logic [31:0]              rb_data,
  input  logic [6:0]               rb_check,
  input  logic                     rb_single,
  input  logic                     rb_double,

  // Error injection
  output logic                     inject_arm,
  output logic [2:0]               inject_ring,
  output logic [RING_DW-1:0]       inject_mask,
  input  logic                     inject_done,

  // Partition configuration
  output logic [3:0]               cfg_wake,
  output logic [3:0]               cfg_req,
  output logic                     cfg_we,
  output logic                     cfg_sel,
  output logic [5:0]               cfg_addr,
  output logic [35:0]              cfg_wdata,
  input  logic [3:0]               cfg_ack,
  input  logic [3:0][35:0]         cfg_rdata
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDR_ID            = 16'h000;
  localparam logic [15:0] ADDR_CTRL          = 16'h001;
  localparam logic [15:0] ADDR_STATUS        = 16'h002;
  localparam logic [15:0] ADDR_START_DELTA   = 16'h003;
  localparam logic [15:0] ADDR_CMD           = 16'h004;
  localparam logic [15:0] ADDR_DROP_HELD     = 16'h008;
  localparam logic [15:0] ADDR_DROP_STALE    = 16'h009;
  localparam logic [15:0] ADDR_DROP_OVERRUN  = 16'h00A;
  localparam logic [15:0] ADDR_WINDOW_CANCEL = 16'h00B;
  localparam logic [15:0] ADDR_REPLAY_REJECT = 16'h00C;
  localparam logic [15:0] ADDR_FIFO_OVERFLOW = 16'h00D;
  localparam logic [15:0] ADDR_PASS_DONE     = 16'h00E;
  localparam logic [15:0] ADDR_TAG_MISMATCH  = 16'h010;
  localparam logic [15:0] ADDR_ECC_CORR      = 16'h011;
  localparam logic [15:0] ADDR_ECC_UNCORR    = 16'h012;
  localparam logic [15:0] ADDR_ECC_INJECT    = 16'h018;
  localparam logic [15:0] ADDR_OFFSET        = 16'h020;
  localparam logic [15:0] ADDR_WINDOW        = 16'h024;
  localparam logic [15:0] ADDR_RB_ADDR       = 16'h030;
  localparam logic [15:0] ADDR_RB_DATA       = 16'h031;
  localparam logic [15:0] ADDR_RB_STATUS     = 16'h032;
  localparam logic [15:0] ADDR_TAP_SEL       = 16'h040;
  localparam logic [15:0] ADDR_TAP_RE        = 16'h041;
  localparam logic [15:0] ADDR_TAP_IM        = 16'h042;
  localparam logic [15:0] ADDR_MU            = 16'h048;

  localparam logic [31:0] ID_VALUE = {16'h0EC7, 8'h02, 8'(TAPS)};

  typedef enum logic [3:0] {
    S_IDLE,
    S_DECODE,
    S_EXEC,
    S_READ_SIDE,
    S_READ_BACK,
    S_CFG_WAKE,
    S_CFG_WAIT,
    S_ACK
  } state_t;

  // Handshake
  logic                  req_held;
  logic                  we_held;
  logic [15:0]           addr_held;
  logic [17:0]           wdata_held;
  logic                  req_sync;
  state_t                state;
  logic                  start_req;
  logic                  cut;
  logic                  ack_core;
  logic [31:0]           hold_data;
  logic                  finish;
  logic [31:0]           finish_data;
  logic [1:0]            wait_count;

  // Request
  logic                  req_we;
  logic [15:0]           req_addr;
  logic [17:0]           req_wdata;
  logic [1:0]            req_index;
  logic                  is_tap_re;
  logic                  is_tap_im;
  logic                  is_mu;
  logic                  is_offset;
  logic                  is_window;
  logic                  tap_valid;
  logic                  access_read_side;
  logic                  access_read_back;
  logic                  access_cfg;
  logic                  plain;
  logic                  plain_write;
  logic [31:0]           plain_data;
  logic                  read_side_q;
  logic                  read_back_q;
  logic                  cfg_q;
  logic                  plain_q;
  logic [31:0]           plain_data_q;
  logic [2:0]            read_side_sel;
  logic [31:0]           read_side_data;
  logic [1:0]            cfg_chan;
  logic [35:0]           cfg_result;
  logic [31:0]           cfg_data;

  // Registers
  logic [3:0][OFFS_W-1:0] offset;
  logic [5:0]            tap_index;
  logic [1:0]            tap_chan;
  logic [TAP_W-1:0]      tap_re_stage;
  logic                  inject_double;
  logic [5:0]            inject_bit_a;
  logic [5:0]            inject_bit_b;
  logic [6:0]            rb_status_check;
  logic                  rb_status_single;
  logic                  rb_status_double;

  // Status inputs
  logic                  ds_running;
  logic                  us_running;
  logic [3:0]            dirty;
  logic                  offs_ack_sync;
  logic                  offs_busy;
  logic [1:0]            dirty_first;

  // Counters
  logic [15:0]           drop_held_count;
  logic [15:0]           drop_stale_count;
  logic [15:0]           drop_overrun_count;
  logic [15:0]           cancel_count;
  logic [15:0]           reject_count;
  logic [15:0]           ds_overflow_count;
  logic [15:0]           us_overflow_count;
  logic [2:0]            pass_step;
  logic [15:0]           pass_done_count;

  // ==========================================================================
  // Handshake with the reg_clk side
  // ==========================================================================

  ecr_regs_port u_port (
    .reg_clk    (reg_clk),
    .reg_srst_n (reg_srst_n),
    .core_alive (core_alive_reg),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .req_held   (req_held),
    .we_held    (we_held),
    .addr_held  (addr_held),
    .wdata_held (wdata_held),
    .ack_core   (ack_core),
    .hold_data  (hold_data)
  );

  ecr_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_held),
    .q   (req_sync)
  );

  // Address, direction and data are steady while the request is high
  assign start_req = (state == S_IDLE) && req_sync && reg_alive;

  always_ff @(posedge clk) begin
    if (start_req) begin
      req_we    <= we_held;
      req_addr  <= addr_held;
      req_wdata <= wdata_held;
    end
  end

  // ==========================================================================
  // Access classes
  // ==========================================================================

  assign req_index  = req_addr[1:0];
  assign is_tap_re  = (req_addr == ADDR_TAP_RE);
  assign is_tap_im  = (req_addr == ADDR_TAP_IM);
  assign is_mu      = (req_addr[15:2] == ADDR_MU[15:2]);
  assign is_offset  = (req_addr[15:2] == ADDR_OFFSET[15:2]);
  assign is_window  = (req_addr[15:2] == ADDR_WINDOW[15:2]);
  assign tap_valid  = (tap_index < 6'(TAPS));

  assign access_read_side = (req_addr == ADDR_TAG_MISMATCH)
                         || (req_addr == ADDR_ECC_CORR)
                         || (req_addr == ADDR_ECC_UNCORR);
  assign access_read_back = (req_addr == ADDR_RB_DATA) && !req_we;
  assign access_cfg       = (is_tap_re && !req_we && tap_valid)
                         || (is_tap_im && tap_valid)
                         || is_mu;
  assign plain            = !access_read_side && !access_read_back && !access_cfg;

  // The class and the read data are registered, so that the register map's
  // decode and the sequencer's branch take one cycle each.
  always_ff @(posedge clk) begin
    if (state == S_DECODE) begin
      read_side_q  <= access_read_side;
      read_back_q  <= access_read_back;
      cfg_q        <= access_cfg;
      plain_q      <= plain;
      plain_data_q <= plain_data;
    end
  end

  assign plain_write = (state == S_EXEC) && plain_q && req_we;

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: begin
          if (start_req) begin
            state <= S_DECODE;
          end
        end
        S_DECODE: begin
          state <= S_EXEC;
        end
        S_EXEC: begin
          if (read_side_q) begin
            state <= S_READ_SIDE;
          end else if (read_back_q) begin
            state <= S_READ_BACK;
          end else if (cfg_q) begin
            state <= S_CFG_WAKE;
          end else begin
            state <= S_ACK;
          end
        end
        S_READ_SIDE: begin
          if (wait_count == '0) begin
            state <= S_ACK;
          end
        end
        S_READ_BACK: begin
          if (rb_done) begin
            state <= S_ACK;
          end
        end
        S_CFG_WAKE: begin
          state <= S_CFG_WAIT;
        end
        S_CFG_WAIT: begin
          if (cfg_ack[cfg_chan]) begin
            state <= S_ACK;
          end
        end
        default: begin
          if (!ack_core || !req_sync || !reg_alive) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    finish      = 1'b0;
    finish_data = '0;
    case (state)
      S_EXEC: begin
        finish      = plain_q;
        finish_data = req_we ? '0 : plain_data_q;
      end
      S_READ_SIDE: begin
        finish      = (wait_count == '0);
        finish_data = req_we ? '0 : read_side_data;
      end
      S_READ_BACK: begin
        finish      = rb_done;
        finish_data = rb_data;
      end
      S_CFG_WAIT: begin
        finish      = cfg_ack[cfg_chan];
        finish_data = req_we ? '0 : cfg_data;
      end
      default: begin
        finish      = 1'b0;
        finish_data = '0;
      end
    endcase
  end

  // A reg_clk reset during a request cuts it: the access still completes on
  // the core side, but its result is dropped and never acknowledged.
  always_ff @(posedge clk) begin
    if (!srst_n || start_req) begin
      cut <= 1'b0;
    end else if (!reg_alive) begin
      cut <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ack_core <= 1'b0;
    end else if (finish) begin
      ack_core <= !cut && reg_alive;
    end else if ((state == S_ACK) && (!req_sync || !reg_alive)) begin
      ack_core <= 1'b0;
    end
  end

  // No reset, so that a finished result survives a core reset while the
  // acknowledge is still crossing to reg_clk.
  always_ff @(posedge clk) begin
    if (finish) begin
      hold_data <= finish_data;
    end
  end

  // ==========================================================================
  // Read side and partition wake
  // ==========================================================================

  // The gate enable follows read_wake one cycle later, so counters are read
  // or cleared only after three cycles in this state.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_wake <= 1'b0;
    end else begin
      read_wake <= ((state == S_EXEC) && (read_side_q || read_back_q))
                || (state == S_READ_SIDE)
                || (state == S_READ_BACK);
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      wait_count <= '0;
    end else if ((state == S_EXEC) && read_side_q) begin
      wait_count <= 2'd3;
    end else if (wait_count != '0) begin
      wait_count <= wait_count - 2'd1;
    end
  end

  assign read_side_sel  = {req_addr == ADDR_ECC_UNCORR, req_addr == ADDR_ECC_CORR, req_addr == ADDR_TAG_MISMATCH};
  assign read_side_data = {16'h0000, ({16{read_side_sel[0]}} & tag_count)
                                   | ({16{read_side_sel[1]}} & corr_count)
                                   | ({16{read_side_sel[2]}} & uncorr_count)};

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      count_clear <= '0;
    end else begin
      count_clear <= (finish && (state == S_READ_SIDE) && req_we) ? read_side_sel : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rb_req <= 1'b0;
    end else if ((state == S_EXEC) && read_back_q) begin
      rb_req <= 1'b1;
    end else if (rb_done) begin
      rb_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rb_status_check  <= '0;
      rb_status_single <= 1'b0;
      rb_status_double <= 1'b0;
    end else if ((state == S_READ_BACK) && rb_done) begin
      rb_status_check  <= rb_check;
      rb_status_single <= rb_single;
      rb_status_double <= rb_double;
    end
  end

  // ==========================================================================
  // Partition configuration
  // ==========================================================================

  assign cfg_chan = is_mu ? req_index : tap_chan;

  always_ff @(posedge clk) begin
    if ((state == S_EXEC) && cfg_q) begin
      cfg_we    <= req_we;
      cfg_sel   <= is_mu;
      cfg_addr  <= is_mu ? '0 : tap_index;
      cfg_wdata <= is_mu ? {31'd0, req_wdata[4:0]} : {tap_re_stage, req_wdata[TAP_W-1:0]};
    end
  end

  // The gate opens one cycle before cfg_req rises and stays open until the
  // cycle after the acknowledge, which lets the partition drop cfg_ack.
  for (genvar c = 0; c < 4; c++) begin : g_cfg

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        cfg_wake[c] <= 1'b0;
      end else begin
        cfg_wake[c] <= (cfg_chan == 2'(c))
                    && (((state == S_EXEC) && cfg_q)
                     || (state == S_CFG_WAKE)
                     || (state == S_CFG_WAIT));
      end
    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        cfg_req[c] <= 1'b0;
      end else if ((state == S_CFG_WAKE) && (cfg_chan == 2'(c))) begin
        cfg_req[c] <= 1'b1;
      end else if (cfg_ack[c]) begin
        cfg_req[c] <= 1'b0;
      end
    end

  end

  assign cfg_result = cfg_rdata[cfg_chan];
  assign cfg_data   = is_mu     ? {27'd0, cfg_result[4:0]}
                    : is_tap_re ? {{(32 - TAP_W){cfg_result[2*TAP_W-1]}}, cfg_result[2*TAP_W-1:TAP_W]}
                    :             {{(32 - TAP_W){cfg_result[TAP_W-1]}}, cfg_result[TAP_W-1:0]};

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      capture_en <= 1'b0;
    end else if (plain_write && (req_addr == ADDR_CTRL)) begin
      capture_en <= req_wdata[0];
    end
  end

  // High in the first cycle in which a cleared capture_en is seen
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      capture_stop <= 1'b0;
    end else begin
      capture_stop <= plain_write && (req_addr == ADDR_CTRL) && capture_en && !req_wdata[0];
    end
  end

  // The edge that loads cmd_valid is the one at which a command is written
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= plain_write && (req_addr == ADDR_CMD);
    end
  end

  always_ff @(posedge clk) begin
    if (plain_write && (req_addr == ADDR_CMD)) begin
      cmd_replay  <= req_wdata[3:0];
      cmd_release <= req_wdata[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      inject_arm    <= 1'b0;
      inject_ring   <= '0;
      inject_bit_a  <= '0;
      inject_bit_b  <= '0;
      inject_double <= 1'b0;
    end else if (plain_write && (req_addr == ADDR_ECC_INJECT)) begin
      inject_arm    <= req_wdata[0];
      inject_ring   <= req_wdata[3:1];
      inject_bit_a  <= req_wdata[9:4];
      inject_bit_b  <= req_wdata[15:10];
      inject_double <= req_wdata[16];
    end else if (inject_done) begin
      inject_arm    <= 1'b0;
    end
  end

  for (genvar b = 0; b < RING_DW; b++) begin : g_inject_mask
    assign inject_mask[b] = (inject_bit_a == 6'(b)) || (inject_double && (inject_bit_b == 6'(b)));
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rb_addr <= '0;
      rb_ring <= '0;
    end else if (plain_write && (req_addr == ADDR_RB_ADDR)) begin
      rb_addr <= req_wdata[RING_AW-1:0];
      rb_ring <= req_wdata[14:12];
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tap_index <= '0;
      tap_chan  <= '0;
    end else if (plain_write && (req_addr == ADDR_TAP_SEL)) begin
      tap_index <= req_wdata[5:0];
      tap_chan  <= req_wdata[9:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tap_re_stage <= '0;
    end else if ((state == S_EXEC) && is_tap_re && req_we) begin
      tap_re_stage <= req_wdata[TAP_W-1:0];
    end
  end

  // ==========================================================================
  // Offsets and their transfer to us_clk
  // ==========================================================================

  // One channel at a time crosses by a toggle handshake, with channel and
  // value held until the acknowledge returns. A reset of the upstream side
  // clears its offsets, so every channel is sent again afterwards.
  ecr_sync #(.WIDTH(1)) u_offs_ack_sync (
    .clk (clk),
    .d   (offs_ack_tgl),
    .q   (offs_ack_sync)
  );

  assign offs_busy   = (offs_req_tgl != offs_ack_sync);
  assign dirty_first = dirty[0] ? 2'd0 : dirty[1] ? 2'd1 : dirty[2] ? 2'd2 : 2'd3;

  for (genvar c = 0; c < 4; c++) begin : g_offset

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        offset[c] <= '0;
      end else if (plain_write && is_offset && (req_index == 2'(c))) begin
        offset[c] <= req_wdata[OFFS_W-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!srst_n || !us_alive) begin
        dirty[c] <= 1'b1;
      end else if (plain_write && is_offset && (req_index == 2'(c))) begin
        dirty[c] <= 1'b1;
      end else if (!offs_busy && (dirty_first == 2'(c))) begin
        dirty[c] <= 1'b0;
      end
    end

  end

  always_ff @(posedge clk) begin
    if (!srst_n || !us_alive) begin
      offs_req_tgl <= 1'b0;
    end else if (!offs_busy && (|dirty)) begin
      offs_req_tgl <= !offs_req_tgl;
    end
  end

  always_ff @(posedge clk) begin
    if (!offs_busy && (|dirty)) begin
      offs_chan  <= dirty_first;
      offs_value <= offset[dirty_first];
    end
  end

  // ==========================================================================
  // Status and counters
  // ==========================================================================

  ecr_sync #(.WIDTH(2)) u_running_sync (
    .clk (clk),
    .d   ({us_started, ds_started}),
    .q   ({us_running, ds_running})
  );

  ecr_ctrl_counter #(.WIDTH(16), .STEP_W(1)) u_drop_held (
    .clk    (clk),
    .srst_n (srst_n),
    .clear  (plain_write && (req_addr == ADDR_DROP_HELD)),
    .step   (drop_held),
    .count  (drop_held_count)
  );

  ecr_ctrl_counter #(.WIDTH(16), .STEP_W(1)) u_drop_stale (
    .clk    (clk),
    .srst_n (srst_n),
    .clear  (plain_write && (req_addr == ADDR_DROP_STALE)),
    .step   (drop_stale),
    .count  (drop_stale_count)
  );

  ecr_ctrl_counter #(.WIDTH(16), .STEP_W(1)) u_drop_overrun (
    .clk    (clk),
    .srst_n (srst_n),
    .clear  (plain_write && (req_addr == ADDR_DROP_OVERRUN)),
    .step   (drop_overrun),
    .count  (drop_overrun_count)
  );

  ecr_ctrl_counter #(.WIDTH(16), .STEP_W(3)) u_cancel (
    .clk    (clk),
    .srst_n (srst_n),
    .clear  (plain_write && (req_addr == ADDR_WINDOW_CANCEL)),
    .step   (cancel_step),
    .count  (cancel_count)
  );

  ecr_ctrl_counter #(.WIDTH(16), .STEP_W(3)) u_reject (
    .clk    (clk),
    .srst_n (srst_n),
    .clear  (plain_write && (req_addr == ADDR_REPLAY_REJECT)),
    .step   (reject_step),
    .count  (reject_count)
  );

  ecr_ctrl_counter #(.WIDTH(16), .STEP_W(1)) u_ds_overflow (
    .clk    (clk),
    .srst_n (srst_n),
    .clear  (plain_write && (req_addr == ADDR_FIFO_OVERFLOW)),
    .step   (ds_overflow),
    .count  (ds_overflow_count)
  );

  ecr_ctrl_counter #(.WIDTH(16), .STEP_W(1)) u_us_overflow (
    .clk    (clk),
    .srst_n (srst_n),
    .clear  (plain_write && (req_addr == ADDR_FIFO_OVERFLOW)),
    .step   (us_overflow),
    .count  (us_overflow_count)
  );

  // The passes that ended at one edge are added up in a register first, so that
  // the wires from the partitions end at a flop. A pass is counted one cycle later.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pass_step <= '0;
    end else begin
      pass_step <= 3'(pass_done[0]) + 3'(pass_done[1]) + 3'(pass_done[2]) + 3'(pass_done[3]);
    end
  end

  ecr_ctrl_counter #(.WIDTH(16), .STEP_W(3)) u_pass_done (
    .clk    (clk),
    .srst_n (srst_n),
    .clear  (plain_write && (req_addr == ADDR_PASS_DONE)),
    .step   (pass_step),
    .count  (pass_done_count)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (req_addr)
      ADDR_ID:            plain_data = ID_VALUE;
      ADDR_CTRL:          plain_data = {31'd0, capture_en};
      ADDR_STATUS:        plain_data = {11'd0, offs_busy || (|dirty), replay_pending, release_pending,
                                        running, frozen, 2'b00, us_running, ds_running};
      ADDR_START_DELTA:   plain_data = {start_delta_valid, 15'd0, start_delta};
      ADDR_DROP_HELD:     plain_data = {16'd0, drop_held_count};
      ADDR_DROP_STALE:    plain_data = {16'd0, drop_stale_count};
      ADDR_DROP_OVERRUN:  plain_data = {16'd0, drop_overrun_count};
      ADDR_WINDOW_CANCEL: plain_data = {16'd0, cancel_count};
      ADDR_REPLAY_REJECT: plain_data = {16'd0, reject_count};
      ADDR_FIFO_OVERFLOW: plain_data = {us_overflow_count, ds_overflow_count};
      ADDR_PASS_DONE:     plain_data = {16'd0, pass_done_count};
      ADDR_ECC_INJECT:    plain_data = {15'd0, inject_double, inject_bit_b, inject_bit_a, inject_ring, inject_arm};
      ADDR_RB_ADDR:       plain_data = {17'd0, rb_ring, 1'b0, rb_addr};
      ADDR_RB_STATUS:     plain_data = {22'd0, rb_status_double, rb_status_single, 1'b0, rb_status_check};
      ADDR_TAP_SEL:       plain_data = {22'd0, tap_chan, 2'b00, tap_index};
      default: begin
        if (is_offset) begin
          plain_data = {21'd0, offset[req_index]};
        end else if (is_window) begin
          plain_data = {frozen[req_index], 12'd0, win_end[req_index]};
        end else begin
          plain_data = '0;
        end
      end
    endcase
  end

endmodule
