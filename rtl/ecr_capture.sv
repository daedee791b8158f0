// ============================================================================
// ecr_capture.sv : sample stream capture and crossing into core_clk
// ============================================================================

module ecr_capture #(
  parameter bit UPSTREAM = 0
) (
  input  logic        sclk,
  input  logic        ssrst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_chan,
  input  logic [23:0] in_data,
  input  logic        run_en_async,
  input  logic        peer_alive_async,
  input  logic        core_alive_async,
  output logic        started,
  output logic        zero_pulse,
  input  logic        offs_req_tgl_async,
  input  logic [1:0]  offs_chan_async,
  input  logic [10:0] offs_value_async,
  output logic        offs_ack_tgl,
  input  logic        cclk,
  input  logic        csrst_n,
  output logic        cvalid,
  input  logic        cready,
  output logic [56:0] cword,
  output logic        overflow_pulse_core
);

  import ecr_pkg::*;

  logic              input_valid;
  logic [1:0]        input_chan;
  logic [SMP_W-1:0]  input_data;

  logic              running;
  logic              accept;
  logic [CNT_W-1:0]  next_count [4];
  logic [3:0]        channel_seen;

  logic              stage1_valid;
  logic              stage1_first;
  logic [1:0]        stage1_chan;
  logic [CNT_W-1:0]  stage1_count;
  logic [SMP_W-1:0]  stage1_data;

  logic              fifo_overflow;
  logic              overflow_toggle;
  logic              overflow_toggle_sync;
  logic              overflow_toggle_seen;

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge sclk) begin
    if (!ssrst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge sclk) begin
    if (in_valid) begin
      input_chan <= in_chan;
      input_data <= in_data;
    end
  end

  // ==========================================================================
  // Start and stop
  // ==========================================================================

  // The stream starts at its first channel-0 sample while running, and the
  // other channels join at their next sample.
  assign accept = input_valid && running && (started || (input_chan == 2'd0));

  always_ff @(posedge sclk) begin
    if (!ssrst_n || !running) begin
      started <= 1'b0;
    end else if (accept) begin
      started <= 1'b1;
    end
  end

  // ==========================================================================
  // Per-channel counts
  // ==========================================================================

  for (genvar c = 0; c < 4; c++) begin : g_channel
    always_ff @(posedge sclk) begin
      if (!ssrst_n || !running) begin
        next_count[c]   <= '0;
        channel_seen[c] <= 1'b0;
      end else if (accept && (input_chan == 2'(c))) begin
        next_count[c]   <= next_count[c] + CNT_W'(1);
        channel_seen[c] <= 1'b1;
      end
    end
  end

  always_ff @(posedge sclk) begin
    if (!ssrst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
    end
  end

  always_ff @(posedge sclk) begin
    if (accept) begin
      stage1_first <= !channel_seen[input_chan];
      stage1_chan  <= input_chan;
      stage1_count <= next_count[input_chan];
      stage1_data  <= input_data;
    end
  end

  // ==========================================================================
  // Stream variants
  // ==========================================================================

  if (UPSTREAM) begin : g_upstream

    logic              peer_alive_sync;
    logic              core_alive_sync;
    logic              request_sync;
    logic              request_pending;
    logic              apply;
    logic [1:0]        held_chan;
    logic [OFFS_W-1:0] held_value;
    logic [OFFS_W-1:0] offset [4];
    logic [OFFS_W-1:0] stage1_offset;

    logic              stage2_valid;
    logic              stage2_zero;
    logic              stage2_first;
    logic [OFFS_W-1:0] stage2_offset;
    logic [1:0]        stage2_chan;
    logic [CNT_W-1:0]  stage2_count;
    logic [SMP_W-1:0]  stage2_data;
    logic [56:0]       fifo_rdata;

    // Run condition
    ecr_sync #(.WIDTH(2)) u_alive_sync (
      .clk (sclk),
      .d   ({peer_alive_async, core_alive_async}),
      .q   ({peer_alive_sync, core_alive_sync})
    );

    assign running = peer_alive_sync && core_alive_sync;

    // ------------------------------------------------------------------------
    // Offset transfer
    // ------------------------------------------------------------------------

    ecr_sync #(.WIDTH(1)) u_request_sync (
      .clk (sclk),
      .d   (offs_req_tgl_async),
      .q   (request_sync)
    );

    // Channel and value are held by the core while the request is open, so
    // they are taken without synchronizers once the toggle has arrived.
    assign request_pending = (request_sync != offs_ack_tgl) && !apply;

    always_ff @(posedge sclk) begin
      if (request_pending) begin
        held_chan  <= offs_chan_async;
        held_value <= offs_value_async;
      end
    end

    always_ff @(posedge sclk) begin
      if (!ssrst_n) begin
        apply <= 1'b0;
      end else begin
        apply <= request_pending;
      end
    end

    always_ff @(posedge sclk) begin
      if (!ssrst_n) begin
        offs_ack_tgl <= 1'b0;
      end else if (apply) begin
        offs_ack_tgl <= !offs_ack_tgl;
      end
    end

    // A new offset takes effect at one edge, so every word of the channel
    // before that edge carries the old value and every word after it the new.
    for (genvar c = 0; c < 4; c++) begin : g_offset
      always_ff @(posedge sclk) begin
        if (!ssrst_n) begin
          offset[c] <= '0;
        end else if (apply && (held_chan == 2'(c))) begin
          offset[c] <= held_value;
        end
      end
    end

    always_ff @(posedge sclk) begin
      if (accept) begin
        stage1_offset <= offset[input_chan];
      end
    end

    // ------------------------------------------------------------------------
    // Alignment
    // ------------------------------------------------------------------------

    always_ff @(posedge sclk) begin
      if (!ssrst_n) begin
        stage2_valid <= 1'b0;
        stage2_zero  <= 1'b0;
      end else begin
        stage2_valid <= stage1_valid;
        stage2_zero  <= stage1_valid && stage1_first && (stage1_chan == 2'd0);
      end
    end

    always_ff @(posedge sclk) begin
      if (stage1_valid) begin
        stage2_first  <= stage1_first;
        stage2_offset <= stage1_offset;
        stage2_chan   <= stage1_chan;
        stage2_count  <= stage1_count + {{(CNT_W - OFFS_W){stage1_offset[OFFS_W-1]}}, stage1_offset};
        stage2_data   <= stage1_data;
      end
    end

    // Sample zero marker
    always_ff @(posedge sclk) begin
      if (!ssrst_n) begin
        zero_pulse <= 1'b0;
      end else begin
        zero_pulse <= stage2_zero;
      end
    end

    // ------------------------------------------------------------------------
    // Crossing
    // ------------------------------------------------------------------------

    ecr_async_fifo #(
      .WIDTH      (57),
      .DEPTH_LOG2 (3)
    ) u_fifo (
      .wclk      (sclk),
      .wsrst_n   (ssrst_n),
      .wvalid    (stage2_valid),
      .wdata     ({stage2_first, stage2_offset, stage2_chan, stage2_count, stage2_data}),
      .woverflow (fifo_overflow),
      .rclk      (cclk),
      .rsrst_n   (csrst_n),
      .rvalid    (cvalid),
      .rready    (cready),
      .rdata     (fifo_rdata)
    );

    assign cword = fifo_rdata;

  end else begin : g_downstream

    logic        run_en_sync;
    logic        peer_alive_sync;
    logic        core_alive_sync;
    logic [45:0] fifo_rdata;

    // Run condition
    ecr_sync #(.WIDTH(3)) u_alive_sync (
      .clk (sclk),
      .d   ({run_en_async, peer_alive_async, core_alive_async}),
      .q   ({run_en_sync, peer_alive_sync, core_alive_sync})
    );

    assign running = run_en_sync && peer_alive_sync && core_alive_sync;

    assign zero_pulse   = 1'b0;
    assign offs_ack_tgl = 1'b0;

    // Crossing
    ecr_async_fifo #(
      .WIDTH      (46),
      .DEPTH_LOG2 (3)
    ) u_fifo (
      .wclk      (sclk),
      .wsrst_n   (ssrst_n),
      .wvalid    (stage1_valid),
      .wdata     ({stage1_first, stage1_chan, stage1_count, stage1_data}),
      .woverflow (fifo_overflow),
      .rclk      (cclk),
      .rsrst_n   (csrst_n),
      .rvalid    (cvalid),
      .rready    (cready),
      .rdata     (fifo_rdata)
    );

    assign cword = {fifo_rdata[45], {OFFS_W{1'b0}}, fifo_rdata[44:0]};

  end

  // ==========================================================================
  // Overflow report into core_clk
  // ==========================================================================

  always_ff @(posedge sclk) begin
    if (!ssrst_n) begin
      overflow_toggle <= 1'b0;
    end else if (fifo_overflow) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  ecr_sync #(.WIDTH(1)) u_overflow_sync (
    .clk (cclk),
    .d   (overflow_toggle),
    .q   (overflow_toggle_sync)
  );

  always_ff @(posedge cclk) begin
    overflow_toggle_seen <= overflow_toggle_sync;
  end

  always_ff @(posedge cclk) begin
    if (!csrst_n) begin
      overflow_pulse_core <= 1'b0;
    end else begin
      overflow_pulse_core <= (overflow_toggle_sync != overflow_toggle_seen);
    end
  end

endmodule
