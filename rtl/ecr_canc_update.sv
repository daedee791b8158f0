// ============================================================================
// ecr_canc_update.sv : tap update MAC and tap file write stage
// ============================================================================

module ecr_canc_update
  import ecr_pkg::*;
(
  input  logic               clk,
  input  logic               srst_n,

  input  logic               tap_valid,
  input  logic               slot_last,
  input  logic [5:0]         tap_index,
  input  logic [SMP_W-1:0]   sample,

  input  logic               error_valid,
  input  logic [SMP_W-1:0]   error,
  input  logic [4:0]         shift,

  output logic [5:0]         read_index,
  input  logic [2*TAP_W-1:0] tap,
  output logic               write_valid,
  output logic [5:0]         write_index,
  output logic [2*TAP_W-1:0] write_data,

  input  logic               access_valid,
  input  logic               access_write,
  input  logic [5:0]         access_index,
  input  logic [2*TAP_W-1:0] access_data
);

  localparam int PART_W = SMP_W / 2;
  localparam int GRAD_W = 2 * PART_W + 1;
  localparam int SAT_MAX = 2 ** (TAP_W - 1) - 1;
  localparam int SAT_MIN = -(2 ** (TAP_W - 1));

  logic [1:0][SMP_W-1:0]    error_slot;
  logic                     error_write_select;
  logic                     error_read_select;

  logic [2*GRAD_W-1:0]      gradient;
  logic signed [GRAD_W-1:0] gradient_re;
  logic signed [GRAD_W-1:0] gradient_im;
  logic signed [GRAD_W:0]   doubled_re;
  logic signed [GRAD_W:0]   doubled_im;
  logic signed [GRAD_W:0]   scaled_re;
  logic signed [GRAD_W:0]   scaled_im;

  logic                     valid_2;
  logic                     valid_3;
  logic                     valid_4;
  logic [5:0]               index_2;
  logic [5:0]               index_4;

  // ==========================================================================
  // Errors of the last two slots
  // ==========================================================================

  // Slot j reads the error of slot j - 2, which has the same parity, while the
  // error of slot j - 1 and later slot j itself go to the other entry.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      error_write_select <= 1'b0;
      error_read_select  <= 1'b0;
    end else begin
      if (error_valid) begin
        error_write_select <= !error_write_select;
      end
      if (slot_last) begin
        error_read_select <= !error_read_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid) begin
      error_slot[error_write_select] <= error;
    end
  end

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  ecr_canc_cmul #(
    .A_W  (PART_W),
    .B_W  (PART_W),
    .CONJ (1'b1)
  ) u_cmul (
    .clk     (clk),
    .a       (error_slot[error_read_select]),
    .b       (sample),
    .product (gradient)
  );

  assign gradient_re = gradient[2*GRAD_W-1:GRAD_W];
  assign gradient_im = gradient[GRAD_W-1:0];

  // ==========================================================================
  // Step size
  // ==========================================================================

  // (g + 2^(s-1)) >>> s is computed as ceil((2g >>> s) / 2), which needs no
  // rounding constant and gives g itself for s = 0. The halving and its
  // rounding bit go into the tap adder of the next stage.
  assign doubled_re = gradient_re <<< 1;
  assign doubled_im = gradient_im <<< 1;

  always_ff @(posedge clk) begin
    scaled_re <= doubled_re >>> shift;
    scaled_im <= doubled_im >>> shift;
  end

  // ==========================================================================
  // Tap adder and saturation
  // ==========================================================================

  function automatic logic [TAP_W-1:0] adapt(
    input logic signed [TAP_W-1:0] weight,
    input logic signed [GRAD_W:0]  scaled
  );
    logic signed [GRAD_W-1:0] half;
    logic signed [1:0]        carry;
    logic signed [GRAD_W:0]   sum;
    half  = scaled[GRAD_W:1];
    carry = {1'b0, scaled[0]};
    sum   = weight + half + carry;
    if (sum > SAT_MAX) begin
      adapt = TAP_W'(SAT_MAX);
    end else if (sum < SAT_MIN) begin
      adapt = TAP_W'(SAT_MIN);
    end else begin
      adapt = sum[TAP_W-1:0];
    end
  endfunction

  // ==========================================================================
  // Index pipeline and write stage
  // ==========================================================================

  // A configuration access uses the update read port and the write stage. It
  // is served only while no pass runs, when this pipeline is empty.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      valid_2     <= 1'b0;
      valid_3     <= 1'b0;
      valid_4     <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      valid_2     <= tap_valid;
      valid_3     <= valid_2;
      valid_4     <= valid_3;
      write_valid <= access_valid ? access_write : valid_4;
    end
  end

  always_ff @(posedge clk) begin
    index_2     <= tap_index;
    read_index  <= access_valid ? access_index : index_2;
    index_4     <= read_index;
    write_index <= access_valid ? access_index : index_4;
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      write_data <= access_data;
    end else begin
      write_data <= {adapt(tap[2*TAP_W-1:TAP_W], scaled_re), adapt(tap[TAP_W-1:0], scaled_im)};
    end
  end

endmodule
