// ----------------------------------------------------------------------
// secded_encode.sv    (39,32) SEC-DED encoder for record words
// ----------------------------------------------------------------------

module secded_encode (
  input  logic [31:0] data,
  output logic [38:0] word
);

  // Hamming position of data bit index, skipping the powers of two
  function automatic int data_position(input int index);
    int position;
    int count;
    position = 0;
    count    = 0;
    for (int p = 3; p <= 38; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == index) begin
          position = p;
        end
        count++;
      end
    end
    return position;
  endfunction

  function automatic logic [31:0] check_mask(input int check);
    logic [31:0] mask;
    for (int i = 0; i < 32; i++) begin
      mask[i] = ((data_position(i) >> check) & 1) == 1;
    end
    return mask;
  endfunction

  logic [5:0] check_bits;

  for (genvar j = 0; j < 6; j++) begin : g_check
    localparam logic [31:0] MASK = check_mask(j);
    assign check_bits[j] = ^(data & MASK);
  end

  assign word[31:0]  = data;
  assign word[37:32] = check_bits;
  assign word[38]    = ^{check_bits, data};

endmodule
