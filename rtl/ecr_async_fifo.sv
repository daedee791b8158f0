// ============================================================================
// ecr_async_fifo.sv : Gray-pointer FIFO between two clocks
// ============================================================================

module ecr_async_fifo #(
  parameter int WIDTH      = 46,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wclk,
  input  logic             wsrst_n,
  input  logic             wvalid,
  input  logic [WIDTH-1:0] wdata,
  output logic             woverflow,
  input  logic             rclk,
  input  logic             rsrst_n,
  output logic             rvalid,
  input  logic             rready,
  output logic [WIDTH-1:0] rdata
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [PW-1:0] write_pointer;
  logic [PW-1:0] write_next;
  logic [PW-1:0] write_gray;
  logic [PW-1:0] read_gray_sync;
  logic          full;
  logic          write_enable;

  logic [PW-1:0] read_pointer;
  logic [PW-1:0] read_next;
  logic [PW-1:0] read_gray;
  logic [PW-1:0] write_gray_sync;
  logic          available;
  logic          load;

  // ==========================================================================
  // Write side
  // ==========================================================================

  ecr_sync #(.WIDTH(PW)) u_read_gray_sync (
    .clk (wclk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign full         = (write_gray == {~read_gray_sync[PW-1:PW-2], read_gray_sync[PW-3:0]});
  assign write_enable = wvalid && !full;
  assign write_next   = write_pointer + PW'(1);

  always_ff @(posedge wclk) begin
    if (write_enable) begin
      storage[write_pointer[DEPTH_LOG2-1:0]] <= wdata;
    end
  end

  always_ff @(posedge wclk) begin
    if (!wsrst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  // Dropped word
  always_ff @(posedge wclk) begin
    if (!wsrst_n) begin
      woverflow <= 1'b0;
    end else begin
      woverflow <= wvalid && full;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  ecr_sync #(.WIDTH(PW)) u_write_gray_sync (
    .clk (rclk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // The head word is copied into rdata, which frees its entry at once, so
  // the read pointer counts words fetched rather than words popped.
  assign available = (read_gray != write_gray_sync);
  assign load      = available && (!rvalid || rready);
  assign read_next = read_pointer + PW'(1);

  always_ff @(posedge rclk) begin
    if (!rsrst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (load) begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge rclk) begin
    if (!rsrst_n) begin
      rvalid <= 1'b0;
    end else if (load) begin
      rvalid <= 1'b1;
    end else if (rready) begin
      rvalid <= 1'b0;
    end
  end

  always_ff @(posedge rclk) begin
    if (load) begin
      rdata <= storage[read_pointer[DEPTH_LOG2-1:0]];
    end
  end

endmodule
