// ============================================================================
// ecr_secded_dec.sv : (39,32) SEC-DED check and correction
// ============================================================================

module ecr_secded_dec (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        single,
  output logic        double
);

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

  function automatic logic [5:0] data_position(input int data_index);
    logic [5:0] result;
    int         found;
    result = '0;
    found  = 0;
    for (int position = 3; position < 39; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (found == data_index) begin
          result = 6'(position);
        end
        found = found + 1;
      end
    end
    return result;
  endfunction

  logic [31:0] stored_data;
  logic [5:0]  stored_check;
  logic [5:0]  syndrome;
  logic        parity_error;
  logic [31:0] data_hit;
  logic        check_hit;
  logic        located;

  assign stored_data  = word[31:0];
  assign stored_check = word[37:32];

  // Syndrome and overall parity
  for (genvar i = 0; i < 6; i++) begin : g_syndrome
    localparam logic [31:0] MASK = coverage_mask(3'(i));
    assign syndrome[i] = stored_check[i] ^ (^(stored_data & MASK));
  end

  assign parity_error = ^word;

  // Error location
  for (genvar j = 0; j < 32; j++) begin : g_locate
    localparam logic [5:0] POSITION = data_position(j);
    assign data_hit[j] = (syndrome == POSITION);
  end

  assign check_hit = ((syndrome & (syndrome - 6'd1)) == 6'd0);
  assign located   = check_hit || (|data_hit);

  // A syndrome above 38 with odd parity cannot come from one flipped bit, so
  // it is reported as a double error and the data passes unchanged.
  assign single = parity_error && located;
  assign double = parity_error ? !located : (syndrome != 6'd0);
  assign data   = stored_data ^ (data_hit & {32{parity_error}});

endmodule
