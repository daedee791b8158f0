// ============================================================================
// ecr_canc_cmul.sv : two-stage Booth complex multiplier, carry-save result
// ============================================================================

module ecr_canc_cmul #(
  parameter  int A_W    = 18,
  parameter  int B_W    = 12,
  parameter  int OUT_W  = 36,
  parameter  bit CONJ   = 1'b0,
  parameter  bit NEGATE = 1'b0
) (
  input  logic             clk,
  input  logic [2*A_W-1:0] a,
  input  logic [2*B_W-1:0] b,
  output logic [OUT_W-1:0] re_sum,
  output logic [OUT_W-1:0] re_carry,
  output logic [OUT_W-1:0] im_sum,
  output logic [OUT_W-1:0] im_carry
);

  // Radix-4 Booth digits of the second operand select 0, 1 or 2 times the
  // first one. A part is the sum of two products, so it has two rows per
  // digit and one row for the constant and the last negation bits.
  localparam int DIGITS = B_W / 2;
  localparam int ROW_W  = A_W + 1;
  localparam int ROWS   = 2 * DIGITS + 1;

  // Every row has its sign bit inverted instead of being sign-extended, and
  // the constant subtracts the weight that this adds. Results are exact
  // modulo 2^OUT_W.
  localparam logic [OUT_W-1:0] DIGIT_WEIGHTS = OUT_W'((4 ** DIGITS - 1) / 3);
  localparam logic [OUT_W-1:0] SIGN_OFFSET   = -(DIGIT_WEIGHTS << ROW_W);

  logic [A_W-1:0]                  a_re;
  logic [A_W-1:0]                  a_im;
  logic [DIGITS-1:0][2:0]          digits_re;
  logic [DIGITS-1:0][2:0]          digits_im;

  logic [1:0][ROWS-1:0][OUT_W-1:0] rows;
  logic [OUT_W-1:1]                re_carry_high;
  logic [OUT_W-1:1]                im_carry_high;

  // ==========================================================================
  // Tree shape
  // ==========================================================================

  function automatic int rows_after(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int count;
    int depth;
    count = ROWS;
    depth = 0;
    while (count > 2) begin
      count = rows_after(count);
      depth++;
    end
    return depth;
  endfunction

  localparam int LEVELS = tree_depth();

  logic [1:0][LEVELS:0][ROWS-1:0][OUT_W-1:0] tree;

  // ==========================================================================
  // Stage 1: operands and Booth digits
  // ==========================================================================

  // Each digit is {negative, one, two}: the sign of the digit and whether it
  // selects once or twice the first operand.
  function automatic logic [DIGITS-1:0][2:0] booth(input logic [B_W-1:0] y);
    logic [B_W:0] window;
    logic [2:0]   bits;
    window = {y, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      bits     = window[2*i +: 3];
      booth[i] = {bits[2], bits[1] ^ bits[0], (bits == 3'b100) || (bits == 3'b011)};
    end
  endfunction

  always_ff @(posedge clk) begin
    a_re      <= a[2*A_W-1:A_W];
    a_im      <= a[A_W-1:0];
    digits_re <= booth(b[2*B_W-1:B_W]);
    digits_im <= booth(b[B_W-1:0]);
  end

  // ==========================================================================
  // Stage 2: partial products
  // ==========================================================================

  // Rows of (x1 * y1) + (x2 * y2), where a set subtract flag negates that
  // product by inverting the sign of each of its digits. A negative row holds
  // the inverted multiple, and its missing +1 sits in a free bit of the next
  // row. The two last ones are added into the constant row.
  function automatic logic [ROWS-1:0][OUT_W-1:0] part_rows(
    input logic [A_W-1:0]          x1,
    input logic [DIGITS-1:0][2:0]  y1,
    input logic                    subtract1,
    input logic [A_W-1:0]          x2,
    input logic [DIGITS-1:0][2:0]  y2,
    input logic                    subtract2
  );
    logic [A_W-1:0]         x;
    logic [DIGITS-1:0][2:0] y;
    logic                   negative;
    logic                   previous;
    logic [ROW_W-1:0]       multiple;
    logic [ROW_W-1:0]       row;
    logic [1:0]             last;
    for (int p = 0; p < 2; p++) begin
      x        = (p == 0) ? x1 : x2;
      y        = (p == 0) ? y1 : y2;
      previous = 1'b0;
      for (int i = 0; i < DIGITS; i++) begin
        negative     = y[i][2] ^ ((p == 0) ? subtract1 : subtract2);
        multiple     = y[i][1] ? {x[A_W-1], x} : (y[i][0] ? {x, 1'b0} : '0);
        row          = multiple ^ {ROW_W{negative}};
        row[ROW_W-1] = !row[ROW_W-1];
        part_rows[p * DIGITS + i] = OUT_W'(row) << (2 * i);
        if (i > 0) begin
          part_rows[p * DIGITS + i][2*i-2] = previous;
        end
        previous     = negative;
      end
      last[p] = previous;
    end
    part_rows[ROWS-1] = SIGN_OFFSET
                        | (OUT_W'({last[0] && last[1], last[0] ^ last[1]}) << (2 * DIGITS - 2));
  endfunction

  generate
    if (CONJ) begin : g_conjugate
      assign rows[1] = part_rows(a_re, digits_re, NEGATE, a_im, digits_im, NEGATE);
      assign rows[0] = part_rows(a_im, digits_re, NEGATE, a_re, digits_im, !NEGATE);
    end else begin : g_plain
      assign rows[1] = part_rows(a_re, digits_re, NEGATE, a_im, digits_im, !NEGATE);
      assign rows[0] = part_rows(a_re, digits_im, NEGATE, a_im, digits_re, NEGATE);
    end
  endgenerate

  // ==========================================================================
  // Counter tree
  // ==========================================================================

  // Levels of 3:2 counters take the rows down to one sum and one carry row
  // without any carry propagation.
  for (genvar p = 0; p < 2; p++) begin : g_part
    assign tree[p][0] = rows[p];
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int IN_ROWS  = rows_at(l);
      localparam int OUT_ROWS = rows_at(l + 1);
      for (genvar g = 0; g < IN_ROWS / 3; g++) begin : g_counter
        logic [OUT_W-1:0] x;
        logic [OUT_W-1:0] y;
        logic [OUT_W-1:0] z;
        logic [OUT_W-2:0] majority;
        assign x        = tree[p][l][3*g];
        assign y        = tree[p][l][3*g+1];
        assign z        = tree[p][l][3*g+2];
        assign majority = (x[OUT_W-2:0] & y[OUT_W-2:0]) | (x[OUT_W-2:0] & z[OUT_W-2:0])
                          | (y[OUT_W-2:0] & z[OUT_W-2:0]);
        assign tree[p][l+1][2*g]   = x ^ y ^ z;
        assign tree[p][l+1][2*g+1] = {majority, 1'b0};
      end
      for (genvar r = 0; r < IN_ROWS % 3; r++) begin : g_pass
        assign tree[p][l+1][2*(IN_ROWS/3)+r] = tree[p][l][3*(IN_ROWS/3)+r];
      end
      for (genvar r = OUT_ROWS; r < ROWS; r++) begin : g_unused
        assign tree[p][l+1][r] = '0;
      end
    end
  end

  // ==========================================================================
  // Result register
  // ==========================================================================

  // The last level is always one counter, so bit 0 of its carry row is zero
  // and is not stored.
  always_ff @(posedge clk) begin
    re_sum        <= tree[1][LEVELS][0];
    re_carry_high <= tree[1][LEVELS][1][OUT_W-1:1];
    im_sum        <= tree[0][LEVELS][0];
    im_carry_high <= tree[0][LEVELS][1][OUT_W-1:1];
  end

  assign re_carry = {re_carry_high, 1'b0};
  assign im_carry = {im_carry_high, 1'b0};

endmodule
