// ----------------------------------------------------------------------
// threshold_compare.sv    Unsigned 16-bit greater-or-equal, log depth
// ----------------------------------------------------------------------

// The compare sits on the SRAM-to-SRAM stage path. It is written as a
// tree of greater and equal flags, because the adder-based form that
// synthesis infers from >= maps to an 11-cell ripple chain.
module threshold_compare (
  input  logic [15:0] feature,
  input  logic [15:0] threshold,
  output logic        at_least
);

  logic [15:0] greater_1;
  logic [15:0] equal_1;
  logic [7:0]  greater_2;
  logic [7:0]  equal_2;
  logic [3:0]  greater_4;
  logic [3:0]  equal_4;
  logic [1:0]  greater_8;
  logic [1:0]  equal_8;
  logic        greater_16;
  logic        equal_16;

  // Bits
  assign greater_1 = feature & ~threshold;
  assign equal_1   = ~(feature ^ threshold);

  // Pairs, nibbles, bytes
  for (genvar i = 0; i < 8; i++) begin : g_pair
    assign greater_2[i] = greater_1[2*i+1] | (equal_1[2*i+1] & greater_1[2*i]);
    assign equal_2[i]   = equal_1[2*i+1] & equal_1[2*i];
  end

  for (genvar i = 0; i < 4; i++) begin : g_nibble
    assign greater_4[i] = greater_2[2*i+1] | (equal_2[2*i+1] & greater_2[2*i]);
    assign equal_4[i]   = equal_2[2*i+1] & equal_2[2*i];
  end

  for (genvar i = 0; i < 2; i++) begin : g_byte
    assign greater_8[i] = greater_4[2*i+1] | (equal_4[2*i+1] & greater_4[2*i]);
    assign equal_8[i]   = equal_4[2*i+1] & equal_4[2*i];
  end

  // Word
  assign greater_16 = greater_8[1] | (equal_8[1] & greater_8[0]);
  assign equal_16   = equal_8[1] & equal_8[0];
  assign at_least   = greater_16 | equal_16;

endmodule
