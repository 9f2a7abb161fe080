// ----------------------------------------------------------------------
// secded_decode.sv    (39,32) SEC-DED decoder for record words
// ----------------------------------------------------------------------

module secded_decode (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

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

  logic [5:0] syndrome;
  logic       parity;

  // Syndrome and overall parity
  for (genvar j = 0; j < 6; j++) begin : g_syndrome
    localparam logic [31:0] MASK = check_mask(j);
    assign syndrome[j] = word[32 + j] ^ (^(word[31:0] & MASK));
  end

  assign parity = ^word;

  // Correction
  for (genvar i = 0; i < 32; i++) begin : g_correct
    localparam logic [5:0] POSITION = 6'(data_position(i));
    assign data[i] = word[i] ^ (parity & (syndrome == POSITION));
  end

  assign corrected     = parity & (syndrome <= 6'd38);
  assign uncorrectable = (parity & (syndrome > 6'd38)) | (!parity & (syndrome != 6'd0));

endmodule
