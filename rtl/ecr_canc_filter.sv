// ============================================================================
// ecr_canc_filter.sv : filter MAC, rounding and error stages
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
  input  logic [SMP_W-1:0]   rx,
  output logic               error_valid,
  output logic [SMP_W-1:0]   error
);

  localparam int PART_W      = SMP_W / 2;
  localparam int ROUND_SHIFT = 16;

  // Each product part is at most 2^29 in magnitude, so 36 bits hold the sum
  // of up to 63 taps together with the start value.
  localparam int ACC_W = 36;

  // The sum is split for carry propagation: bits 15:0 only give a carry, bits
  // 27:16 are the low error bits and bits 35:28 the high ones.
  localparam int LOW_W  = ROUND_SHIFT;
  localparam int MID_W  = 12;
  localparam int HIGH_W = ACC_W - LOW_W - MID_W;
  localparam int RAW_W  = MID_W + HIGH_W;

  // The accumulator starts at d * 2^16 + 2^15 - 1 and subtracts the products,
  // so bits 35:16 of the total are d - ((acc + 2^15) >>> 16) exactly.
  localparam logic [ACC_W-1:0] ROUND_START = ACC_W'(2 ** (ROUND_SHIFT - 1) - 1);

  logic [ACC_W-1:0]        product_re_sum;
  logic [ACC_W-1:0]        product_re_carry;
  logic [ACC_W-1:0]        product_im_sum;
  logic [ACC_W-1:0]        product_im_carry;

  logic                    first_2;
  logic                    first_3;
  logic                    last_2;
  logic                    last_3;
  logic                    total_valid;
  logic                    carry_valid;
  logic                    low_valid;

  logic [SMP_W-1:0]        slot_rx;
  logic [ACC_W-1:0]        start_re;
  logic [ACC_W-1:0]        start_im;
  logic [ACC_W-1:0]        acc_re_sum;
  logic [ACC_W-1:1]        acc_re_carry;
  logic [ACC_W-1:0]        acc_im_sum;
  logic [ACC_W-1:1]        acc_im_carry;
  logic [1:0][ACC_W-1:0]   next_re;
  logic [1:0][ACC_W-1:0]   next_im;

  logic                    low_carry_re;
  logic                    low_carry_im;
  logic [ACC_W-1:LOW_W]    upper_re_sum;
  logic [ACC_W-1:LOW_W]    upper_re_carry;
  logic [ACC_W-1:LOW_W]    upper_im_sum;
  logic [ACC_W-1:LOW_W]    upper_im_carry;

  logic [MID_W-1:0]        raw_re_low;
  logic [MID_W-1:0]        raw_im_low;
  logic                    mid_carry_re;
  logic                    mid_carry_im;
  logic [HIGH_W-1:0]       top_re_sum;
  logic [HIGH_W-1:0]       top_re_carry;
  logic [HIGH_W-1:0]       top_im_sum;
  logic [HIGH_W-1:0]       top_im_carry;

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  ecr_canc_cmul #(
    .A_W    (TAP_W),
    .B_W    (PART_W),
    .OUT_W  (ACC_W),
    .CONJ   (1'b0),
    .NEGATE (1'b1)
  ) u_cmul (
    .clk      (clk),
    .a        (tap),
    .b        (sample),
    .re_sum   (product_re_sum),
    .re_carry (product_re_carry),
    .im_sum   (product_im_sum),
    .im_carry (product_im_carry)
  );

  // ==========================================================================
  // Slot flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      total_valid <= 1'b0;
      carry_valid <= 1'b0;
      low_valid   <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      total_valid <= last_3;
      carry_valid <= total_valid;
      low_valid   <= carry_valid;
      error_valid <= low_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      last_2 <= 1'b0;
      last_3 <= 1'b0;
    end else begin
      last_2 <= tap_valid && tap_last;
      last_3 <= last_2;
    end
  end

  always_ff @(posedge clk) begin
    first_2 <= tap_valid && tap_first;
    first_3 <= first_2;
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  // Taps of a slot follow each other without a gap, and the carry stage takes
  // the sum in the cycle after the last product, so the accumulator runs
  // without an enable.
  function automatic logic [1:0][ACC_W-1:0] add_four(
    input logic [ACC_W-1:0] w,
    input logic [ACC_W-1:0] x,
    input logic [ACC_W-1:0] y,
    input logic [ACC_W-1:0] z
  );
    logic [ACC_W-1:0] sum;
    logic [ACC_W-1:0] carry;
    sum         = w ^ x ^ y;
    carry       = ((w & x) | (w & y) | (x & y)) << 1;
    add_four[0] = sum ^ carry ^ z;
    add_four[1] = ((sum & carry) | (sum & z) | (carry & z)) << 1;
  endfunction

  always_ff @(posedge clk) begin
    if (tap_valid && tap_first) begin
      slot_rx <= rx;
    end
  end

  assign start_re = {(ACC_W-ROUND_SHIFT)'($signed(slot_rx[SMP_W-1:PART_W])), ROUND_SHIFT'(0)};
  assign start_im = {(ACC_W-ROUND_SHIFT)'($signed(slot_rx[PART_W-1:0])), ROUND_SHIFT'(0)};

  assign next_re = add_four(first_3 ? start_re : acc_re_sum,
                            first_3 ? ROUND_START : {acc_re_carry, 1'b0},
                            product_re_sum, product_re_carry);
  assign next_im = add_four(first_3 ? start_im : acc_im_sum,
                            first_3 ? ROUND_START : {acc_im_carry, 1'b0},
                            product_im_sum, product_im_carry);

  always_ff @(posedge clk) begin
    acc_re_sum   <= next_re[0];
    acc_re_carry <= next_re[1][ACC_W-1:1];
    acc_im_sum   <= next_im[0];
    acc_im_carry <= next_im[1][ACC_W-1:1];
  end

  // ==========================================================================
  // Carry propagation
  // ==========================================================================

  // The low 16 bits only pass on their carry.
  function automatic logic carry_out(
    input logic [LOW_W-1:0] x,
    input logic [LOW_W-1:0] y
  );
    logic [LOW_W:0] sum;
    sum       = {1'b0, x} + {1'b0, y};
    carry_out = sum[LOW_W];
  endfunction

  always_ff @(posedge clk) begin
    low_carry_re   <= carry_out(acc_re_sum[LOW_W-1:0], {acc_re_carry[LOW_W-1:1], 1'b0});
    low_carry_im   <= carry_out(acc_im_sum[LOW_W-1:0], {acc_im_carry[LOW_W-1:1], 1'b0});
    upper_re_sum   <= acc_re_sum[ACC_W-1:LOW_W];
    upper_re_carry <= acc_re_carry[ACC_W-1:LOW_W];
    upper_im_sum   <= acc_im_sum[ACC_W-1:LOW_W];
    upper_im_carry <= acc_im_carry[ACC_W-1:LOW_W];
  end

  always_ff @(posedge clk) begin
    {mid_carry_re, raw_re_low} <= upper_re_sum[LOW_W+MID_W-1:LOW_W]
                                  + upper_re_carry[LOW_W+MID_W-1:LOW_W] + low_carry_re;
    {mid_carry_im, raw_im_low} <= upper_im_sum[LOW_W+MID_W-1:LOW_W]
                                  + upper_im_carry[LOW_W+MID_W-1:LOW_W] + low_carry_im;
    top_re_sum   <= upper_re_sum[ACC_W-1:LOW_W+MID_W];
    top_re_carry <= upper_re_carry[ACC_W-1:LOW_W+MID_W];
    top_im_sum   <= upper_im_sum[ACC_W-1:LOW_W+MID_W];
    top_im_carry <= upper_im_carry[ACC_W-1:LOW_W+MID_W];
  end

  // ==========================================================================
  // Saturation
  // ==========================================================================

  function automatic logic [PART_W-1:0] saturate(
    input logic [HIGH_W-1:0] top_sum,
    input logic [HIGH_W-1:0] top_carry,
    input logic              mid_carry,
    input logic [MID_W-1:0]  raw_low
  );
    logic [HIGH_W-1:0] raw_high;
    logic [RAW_W-1:0]  raw;
    raw_high = top_sum + top_carry + HIGH_W'(mid_carry);
    raw      = {raw_high, raw_low};
    if (raw[RAW_W-1:PART_W-1] == '0 || raw[RAW_W-1:PART_W-1] == '1) begin
      saturate = raw[PART_W-1:0];
    end else begin
      saturate = raw[RAW_W-1] ? {1'b1, (PART_W-1)'(0)} : {1'b0, {(PART_W-1){1'b1}}};
    end
  endfunction

  always_ff @(posedge clk) begin
    error <= {saturate(top_re_sum, top_re_carry, mid_carry_re, raw_re_low),
              saturate(top_im_sum, top_im_carry, mid_carry_im, raw_im_low)};
  end

endmodule
