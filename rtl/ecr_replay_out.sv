// ============================================================================
// ecr_replay_out.sv : round-robin merge onto the replay link
// ============================================================================

module ecr_replay_out (
  input  logic        clk,
  input  logic        srst_n,
  input  logic [3:0]  in_valid,
  output logic [3:0]  in_ready,
  input  logic [95:0] in_data,
  output logic        rp_valid,
  input  logic        rp_ready,
  output logic [25:0] rp_data
);

  logic [1:0]  last_grant;
  logic [1:0]  candidate;
  logic [3:0]  request;
  logic [3:0]  grant;
  logic [1:0]  grant_chan;
  logic        take;
  logic [25:0] merged;
  logic        spare_valid;
  logic [25:0] spare_data;
  logic        output_free;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  always_comb begin
    request    = '0;
    grant_chan = '0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_grant + 2'(step);
      if ((request == 4'b0000) && in_valid[candidate]) begin
        request[candidate] = 1'b1;
        grant_chan         = candidate;
      end
    end
  end

  // Inputs are taken only while the spare register is empty, so in_ready
  // never depends on rp_ready in the same cycle.
  assign grant    = request & {4{!spare_valid}};
  assign in_ready = grant;
  assign take     = |grant;
  assign merged   = {grant_chan, in_data[24*grant_chan +: 24]};

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      last_grant <= 2'd3;
    end else if (take) begin
      last_grant <= grant_chan;
    end
  end

  // ==========================================================================
  // Output and spare registers
  // ==========================================================================

  assign output_free = !rp_valid || rp_ready;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rp_valid <= 1'b0;
    end else if (output_free) begin
      rp_valid <= spare_valid || take;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (spare_valid) begin
        rp_data <= spare_data;
      end else if (take) begin
        rp_data <= merged;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      spare_valid <= 1'b0;
    end else if (output_free) begin
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free && take) begin
      spare_data <= merged;
    end
  end

endmodule
