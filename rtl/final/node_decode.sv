// ----------------------------------------------------------------------
// node_decode.sv    (34,27) SEC-DED decoder for node words
// ----------------------------------------------------------------------

// A field bit is inverted whenever the syndrome names its position, with
// no term of the overall parity, so that the 34-input parity stays off the
// path into the next SRAM. The parity sets only the two flags.
//
// The syndrome and the flips are kept as nets of their own, so that the
// area mapping of synthesis leaves one XOR tree per check bit and one
// decode per field bit, in parallel, rather than sharing them into chains.
// The syndrome is also an output, read only by the decoder's unit test.
module node_decode
  import clingfish_pkg::*;
(
  input  logic [33:0] word,
  output logic [5:0]  syndrome,
  output logic [26:0] fields,
  output logic        corrected,
  output logic        uncorrectable
);

  (* keep *) logic [5:0]  syndrome_net;
  (* keep *) logic [26:0] flip;
  logic                   parity;

  // Syndrome
  for (genvar j = 0; j < NODE_CHECK_BITS; j++) begin : g_syndrome
    localparam logic [26:0] MASK = node_check_mask(j);
    assign syndrome_net[j] = word[27 + j] ^ (^(word[26:0] & MASK));
  end

  assign syndrome = syndrome_net;

  // One-hot flips
  for (genvar d = 0; d < NODE_FIELD_BITS; d++) begin : g_flip
    localparam logic [5:0] POSITION = node_field_position(d);
    assign flip[d] = (syndrome_net == POSITION);
  end

  assign fields = word[26:0] ^ flip;

  // Flags
  assign parity        = ^word;
  assign corrected     = parity & (syndrome_net <= 6'd33);
  assign uncorrectable = parity ? (syndrome_net > 6'd33) : (syndrome_net != 6'd0);

endmodule
