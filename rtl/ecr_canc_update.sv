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

  // Carry propagation is split at these bits: the gradient at bit 13, the tap
  // sum at bit 6, after the step has been scaled in the same stage.
  localparam int GRAD_LOW_W = 13;
  localparam int GRAD_TOP_W = GRAD_W - GRAD_LOW_W;
  localparam int TAP_LOW_W  = 6;
  localparam int TAP_HIGH_W = TAP_W - TAP_LOW_W;

  // A step larger than 2^19 in magnitude saturates every tap, so the scaled
  // gradient is clamped to 20 bits before the tap adder.
  localparam int STEP_W      = 20;
  localparam int STEP_HIGH_W = STEP_W - TAP_LOW_W;
  localparam int SUM_HIGH_W  = STEP_HIGH_W + 1;

  logic [1:0][SMP_W-1:0]    error_slot;
  logic                     error_write_select;
  logic                     error_read_select;

  logic [GRAD_W-1:0]        product_re_sum;
  logic [GRAD_W-1:0]        product_re_carry;
  logic [GRAD_W-1:0]        product_im_sum;
  logic [GRAD_W-1:0]        product_im_carry;

  logic [GRAD_LOW_W-1:0]    gradient_re_low;
  logic [GRAD_LOW_W-1:0]    gradient_im_low;
  logic                     low_carry_re;
  logic                     low_carry_im;
  logic [GRAD_TOP_W-1:0]    top_re_sum;
  logic [GRAD_TOP_W-1:0]    top_re_carry;
  logic [GRAD_TOP_W-1:0]    top_im_sum;
  logic [GRAD_TOP_W-1:0]    top_im_carry;
  logic [GRAD_W-1:0]        gradient_re;
  logic [GRAD_W-1:0]        gradient_im;

  logic [STEP_W:0]          step_re;
  logic [STEP_W:0]          step_im;
  logic [TAP_LOW_W-1:0]     sum_re_low;
  logic [TAP_LOW_W-1:0]     sum_im_low;
  logic                     sum_carry_re;
  logic                     sum_carry_im;
  logic [TAP_HIGH_W-1:0]    weight_re_high;
  logic [TAP_HIGH_W-1:0]    weight_im_high;
  logic [STEP_HIGH_W-1:0]   step_re_high;
  logic [STEP_HIGH_W-1:0]   step_im_high;

  logic                     valid_2;
  logic                     valid_3;
  logic                     valid_4;
  logic                     valid_5;
  logic                     valid_6;
  logic [5:0]               index_2;
  logic [5:0]               index_3;
  logic [5:0]               index_5;
  logic [5:0]               index_6;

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
    .A_W    (PART_W),
    .B_W    (PART_W),
    .OUT_W  (GRAD_W),
    .CONJ   (1'b1),
    .NEGATE (1'b0)
  ) u_cmul (
    .clk      (clk),
    .a        (error_slot[error_read_select]),
    .b        (sample),
    .re_sum   (product_re_sum),
    .re_carry (product_re_carry),
    .im_sum   (product_im_sum),
    .im_carry (product_im_carry)
  );

  // ==========================================================================
  // Gradient
  // ==========================================================================

  always_ff @(posedge clk) begin
    {low_carry_re, gradient_re_low} <= {1'b0, product_re_sum[GRAD_LOW_W-1:0]}
                                       + {1'b0, product_re_carry[GRAD_LOW_W-1:0]};
    {low_carry_im, gradient_im_low} <= {1'b0, product_im_sum[GRAD_LOW_W-1:0]}
                                       + {1'b0, product_im_carry[GRAD_LOW_W-1:0]};
    top_re_sum   <= product_re_sum[GRAD_W-1:GRAD_LOW_W];
    top_re_carry <= product_re_carry[GRAD_W-1:GRAD_LOW_W];
    top_im_sum   <= product_im_sum[GRAD_W-1:GRAD_LOW_W];
    top_im_carry <= product_im_carry[GRAD_W-1:GRAD_LOW_W];
  end

  always_ff @(posedge clk) begin
    gradient_re <= {top_re_sum + top_re_carry + GRAD_TOP_W'(low_carry_re), gradient_re_low};
    gradient_im <= {top_im_sum + top_im_carry + GRAD_TOP_W'(low_carry_im), gradient_im_low};
  end

  // ==========================================================================
  // Step size and tap adder
  // ==========================================================================

  // (g + 2^(s-1)) >>> s is computed as ceil((2g >>> s) / 2), which needs no
  // rounding constant and gives g itself for s = 0. The result holds the
  // clamped half above its rounding bit. Whether the half fits in 20 bits is
  // read from the gradient, beside the shifter rather than after it.
  function automatic logic [STEP_W:0] scale(
    input logic signed [GRAD_W-1:0] gradient,
    input logic [4:0]               amount
  );
    logic signed [GRAD_W:0] doubled;
    logic [STEP_W:0]        scaled;
    logic [GRAD_W-1:0]      sign_change;
    logic [GRAD_W-1:0]      high_bits;
    logic                   fits;
    logic [STEP_W-1:0]      step;
    doubled     = {gradient, 1'b0};
    scaled      = (STEP_W+1)'(doubled >>> amount);
    sign_change = gradient ^ {GRAD_W{gradient[GRAD_W-1]}};
    fits        = 1'b1;
    for (int k = 0; k <= GRAD_W - STEP_W; k++) begin
      high_bits = ~((GRAD_W'(1) << (STEP_W - 1 + k)) - GRAD_W'(1));
      if (amount == 5'(k) && (sign_change & high_bits) != '0) begin
        fits = 1'b0;
      end
    end
    if (fits) begin
      step = scaled[STEP_W:1];
    end else begin
      step = gradient[GRAD_W-1] ? {1'b1, (STEP_W-1)'(0)} : {1'b0, {(STEP_W-1){1'b1}}};
    end
    scale = {step, scaled[0]};
  endfunction

  assign step_re = scale(gradient_re, shift);
  assign step_im = scale(gradient_im, shift);

  // The low six bits of weight + half + rounding bit are added in the same
  // stage as the scaling, and their carry goes into the high part with the
  // saturation.
  always_ff @(posedge clk) begin
    {sum_carry_re, sum_re_low} <= {1'b0, tap[TAP_W+TAP_LOW_W-1:TAP_W]}
                                  + {1'b0, step_re[TAP_LOW_W:1]} + step_re[0];
    {sum_carry_im, sum_im_low} <= {1'b0, tap[TAP_LOW_W-1:0]}
                                  + {1'b0, step_im[TAP_LOW_W:1]} + step_im[0];
    weight_re_high <= tap[2*TAP_W-1:TAP_W+TAP_LOW_W];
    weight_im_high <= tap[TAP_W-1:TAP_LOW_W];
    step_re_high   <= step_re[STEP_W:TAP_LOW_W+1];
    step_im_high   <= step_im[STEP_W:TAP_LOW_W+1];
  end

  function automatic logic [TAP_W-1:0] adapt(
    input logic [TAP_HIGH_W-1:0]  weight_high,
    input logic [STEP_HIGH_W-1:0] step_high,
    input logic                   low_carry,
    input logic [TAP_LOW_W-1:0]   low
  );
    logic [SUM_HIGH_W-1:0]           high;
    logic [SUM_HIGH_W+TAP_LOW_W-1:0] sum;
    high = SUM_HIGH_W'($signed(weight_high)) + SUM_HIGH_W'($signed(step_high))
           + SUM_HIGH_W'(low_carry);
    sum  = {high, low};
    if (sum[$left(sum):TAP_W-1] == '0 || sum[$left(sum):TAP_W-1] == '1) begin
      adapt = sum[TAP_W-1:0];
    end else begin
      adapt = sum[$left(sum)] ? {1'b1, (TAP_W-1)'(0)} : {1'b0, {(TAP_W-1){1'b1}}};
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
      valid_5     <= 1'b0;
      valid_6     <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      valid_2     <= tap_valid;
      valid_3     <= valid_2;
      valid_4     <= valid_3;
      valid_5     <= valid_4;
      valid_6     <= valid_5;
      write_valid <= access_valid ? access_write : valid_6;
    end
  end

  always_ff @(posedge clk) begin
    index_2     <= tap_index;
    index_3     <= index_2;
    read_index  <= access_valid ? access_index : index_3;
    index_5     <= read_index;
    index_6     <= index_5;
    write_index <= access_valid ? access_index : index_6;
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      write_data <= access_data;
    end else begin
      write_data <= {adapt(weight_re_high, step_re_high, sum_carry_re, sum_re_low),
                     adapt(weight_im_high, step_im_high, sum_carry_im, sum_im_low)};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A tap enters here in the cycle in which the filter reads it, is read
  // again three cycles later and can be read with its new value seven cycles
  // later. The filter reads it for the next slot TAPS cycles after the first
  // read, so the write-back must land within TAPS cycles.
  localparam int WRITE_LATENCY = 7;

  if (WRITE_LATENCY > TAPS) begin : g_write_back_too_late
    $error("tap write-back of %0d cycles is too late for %0d taps", WRITE_LATENCY, TAPS);
  end

  // A simulation may start from a random state, in which the reset
  // synchronizers and srst_n can read low for up to three edges before a
  // reset arrives. The checks therefore start after four consecutive edges
  // with srst_n low, and stay on from then.
  logic [2:0] reset_edges  = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reset_edges <= (reset_edges == 3'd4) ? reset_edges : reset_edges + 3'd1;
    end else begin
      reset_edges <= 3'd0;
    end
    if (!srst_n && (reset_edges == 3'd3)) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (srst_n && checks_armed) begin
      access_when_empty : assert (!(access_valid && (valid_2 || valid_3 || valid_4 || valid_5 || valid_6)));
    end
  end

endmodule
