// ============================================================================
// ecr_secded_enc.sv : (39,32) SEC-DED check bits
// ============================================================================

module ecr_secded_enc (
  input  logic [31:0] data,
  output logic [38:0] word
);

  // Data bit j sits at the (j+1)-th Hamming position from 3 upwards that is
  // not a power of two, and check bit i covers the positions with bit i set.
  function automatic logic [31:0] coverage_mask(input logic [2:0] check_index);
    logic [31:0] mask;
    int          data_index;
    mask       = '0;
    data_index = 0;
    for (int position = 3; position < 39; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[data_index] = ((position >> check_index) & 1) != 0;
        data_index       = data_index + 1;
      end
    end
    return mask;
  endfunction

  logic [5:0] check;
  logic       overall;

  // Hamming check bits
  for (genvar i = 0; i < 6; i++) begin : g_check
    localparam logic [31:0] MASK = coverage_mask(3'(i));
    assign check[i] = ^(data & MASK);
  end

  // Overall parity
  assign overall = ^{check, data};

  assign word = {overall, check, data};

endmodule
