// ============================================================================
// ecr_canc_cmul.sv : two-stage complex multiplier
// ============================================================================

module ecr_canc_cmul #(
  parameter  int A_W  = 18,
  parameter  int B_W  = 12,
  parameter  bit CONJ = 1'b0,
  localparam int P_W  = A_W + B_W + 1
) (
  input  logic             clk,
  input  logic [2*A_W-1:0] a,
  input  logic [2*B_W-1:0] b,
  output logic [2*P_W-1:0] product
);

  // The second operand is cut into a signed upper and an unsigned lower half.
  // Stage 1 forms the two half products of each part, stage 2 adds them.
  localparam int LO_W = B_W / 2;
  localparam int HI_W = B_W - LO_W;
  localparam int HS_W = A_W + HI_W + 1;
  localparam int LS_W = A_W + LO_W + 1;

  logic signed [A_W-1:0]  a_re;
  logic signed [A_W-1:0]  a_im;
  logic signed [HI_W-1:0] b_re_hi;
  logic signed [HI_W-1:0] b_im_hi;
  logic signed [LO_W:0]   b_re_lo;
  logic signed [LO_W:0]   b_im_lo;

  logic signed [HS_W-1:0] re_hi;
  logic signed [HS_W-1:0] im_hi;
  logic signed [LS_W-1:0] re_lo;
  logic signed [LS_W-1:0] im_lo;
  logic signed [P_W-1:0]  re_hi_scaled;
  logic signed [P_W-1:0]  im_hi_scaled;
  logic signed [P_W-1:0]  product_re;
  logic signed [P_W-1:0]  product_im;

  // ==========================================================================
  // Operands
  // ==========================================================================

  assign a_re    = a[2*A_W-1:A_W];
  assign a_im    = a[A_W-1:0];
  assign b_re_hi = b[2*B_W-1:B_W+LO_W];
  assign b_im_hi = b[B_W-1:LO_W];
  assign b_re_lo = {1'b0, b[B_W+LO_W-1:B_W]};
  assign b_im_lo = {1'b0, b[LO_W-1:0]};

  // ==========================================================================
  // Stage 1: half products
  // ==========================================================================

  generate
    if (CONJ) begin : g_conjugate
      always_ff @(posedge clk) begin
        re_hi <= a_re * b_re_hi + a_im * b_im_hi;
        re_lo <= a_re * b_re_lo + a_im * b_im_lo;
        im_hi <= a_im * b_re_hi - a_re * b_im_hi;
        im_lo <= a_im * b_re_lo - a_re * b_im_lo;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        re_hi <= a_re * b_re_hi - a_im * b_im_hi;
        re_lo <= a_re * b_re_lo - a_im * b_im_lo;
        im_hi <= a_re * b_im_hi + a_im * b_re_hi;
        im_lo <= a_re * b_im_lo + a_im * b_re_lo;
      end
    end
  endgenerate

  // ==========================================================================
  // Stage 2: sum of halves
  // ==========================================================================

  assign re_hi_scaled = re_hi <<< LO_W;
  assign im_hi_scaled = im_hi <<< LO_W;

  always_ff @(posedge clk) begin
    product_re <= re_hi_scaled + re_lo;
    product_im <= im_hi_scaled + im_lo;
  end

  assign product = {product_re, product_im};

endmodule
