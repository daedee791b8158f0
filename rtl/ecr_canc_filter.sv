// ============================================================================
// ecr_canc_filter.sv : filter MAC, rounding and error stage
// ============================================================================

module ecr_canc_filter
  import ecr_pkg::*;
(
  input  logic               clk,
  input  logic               srst_n,
  input  logic               tap_valid,
  input  logic               tap_first,
  input  logic               tap_last,
  input  logic [2*TAP_W-1:0] tap,
  input  logic [SMP_W-1:0]   sample,
  input  logic               rx_load,
  input  logic [SMP_W-1:0]   rx,
  output logic               error_valid,
  output logic [SMP_W-1:0]   error
);

  localparam int PART_W      = SMP_W / 2;
  localparam int PROD_W      = TAP_W + PART_W + 1;
  localparam int ROUND_SHIFT = 16;
  localparam int SAT_MAX     = 2 ** (PART_W - 1) - 1;
  localparam int SAT_MIN     = -(2 ** (PART_W - 1));

  // Each product part is at most 2^29 in magnitude, so 36 bits hold the sum
  // of up to 63 taps.
  localparam int ACC_W = 36;

  logic [2*PROD_W-1:0]      product;
  logic signed [PROD_W-1:0] product_re;
  logic signed [PROD_W-1:0] product_im;
  logic signed [ACC_W-1:0]  acc_re;
  logic signed [ACC_W-1:0]  acc_im;
  logic [SMP_W-1:0]         slot_rx;
  logic [SMP_W-1:0]         acc_rx;

  logic                     valid_2;
  logic                     valid_3;
  logic                     first_2;
  logic                     first_3;
  logic                     last_2;
  logic                     last_3;

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  ecr_canc_cmul #(
    .A_W  (TAP_W),
    .B_W  (PART_W),
    .CONJ (1'b0)
  ) u_cmul (
    .clk     (clk),
    .a       (tap),
    .b       (sample),
    .product (product)
  );

  assign product_re = product[2*PROD_W-1:PROD_W];
  assign product_im = product[PROD_W-1:0];

  // ==========================================================================
  // Slot flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      valid_2     <= 1'b0;
      valid_3     <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      valid_2     <= tap_valid;
      valid_3     <= valid_2;
      error_valid <= valid_3 && last_3;
    end
  end

  always_ff @(posedge clk) begin
    first_2 <= tap_first;
    first_3 <= first_2;
    last_2  <= tap_last;
    last_3  <= last_2;
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (valid_3) begin
      acc_re <= first_3 ? ACC_W'(product_re) : acc_re + product_re;
      acc_im <= first_3 ? ACC_W'(product_im) : acc_im + product_im;
    end
  end

  // The receive sample of a slot is held twice: the next slot's pair arrives
  // before this slot's error is formed.
  always_ff @(posedge clk) begin
    if (rx_load) begin
      slot_rx <= rx;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_3 && first_3) begin
      acc_rx <= slot_rx;
    end
  end

  // ==========================================================================
  // Rounding, error and saturation
  // ==========================================================================

  // d - ((acc + 2^15) >>> 16) in one adder: the negation and the rounding bit
  // share the carry input.
  function automatic logic [PART_W-1:0] cancel(
    input logic signed [PART_W-1:0] received,
    input logic signed [ACC_W-1:0]  sum
  );
    logic signed [ACC_W-ROUND_SHIFT-1:0] sum_high;
    logic signed [1:0]                   carry;
    logic signed [ACC_W-ROUND_SHIFT:0]   difference;
    sum_high   = sum[ACC_W-1:ROUND_SHIFT];
    carry      = {1'b0, !sum[ROUND_SHIFT-1]};
    difference = received + ~sum_high + carry;
    if (difference > SAT_MAX) begin
      cancel = PART_W'(SAT_MAX);
    end else if (difference < SAT_MIN) begin
      cancel = PART_W'(SAT_MIN);
    end else begin
      cancel = difference[PART_W-1:0];
    end
  endfunction

  assign error = {cancel(acc_rx[SMP_W-1:PART_W], acc_re), cancel(acc_rx[PART_W-1:0], acc_im)};

endmodule
