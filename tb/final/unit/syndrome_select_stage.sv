// ----------------------------------------------------------------------
// syndrome_select_stage.sv    Tree stage in the syndrome-select form
// ----------------------------------------------------------------------

// The partition's stage of release 1.0, kept unchanged apart from its
// names as the reference of the stage equivalence proof.
module syndrome_select_stage
  import clingfish_pkg::*;
#(
  parameter bit LAST_LEVEL = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Walk from the level above
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_read,
  input  logic [7:0]   in_address,
  input  logic         in_done,
  input  logic [23:0]  in_weights,
  input  logic         in_corrected,
  input  logic         in_uncorrectable,
  input  logic         in_format_error,
  input  logic [127:0] in_features,
  input  logic [15:0]  in_tag,

  // Node write
  input  logic         write_slot,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [33:0]  write_word,

  // Walk to the level below
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic         out_read,
  output logic [7:0]   out_address,
  output logic         out_done,
  output logic [23:0]  out_weights,
  output logic         out_corrected,
  output logic         out_uncorrectable,
  output logic         out_format_error,
  output logic [127:0] out_features,
  output logic [15:0]  out_tag
);

  // ----------------------------------------------------------------------
  // Node memory
  // ----------------------------------------------------------------------

  logic        ram_ce;
  logic [7:0]  ram_address;
  logic [33:0] node;

  // The address mux is selected by the write slot register alone, to keep
  // the select off the compare path into address bit 0.
  assign ram_ce      = write_enable | in_read;
  assign ram_address = write_slot ? write_address : in_address;

  node_ram u_node_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (write_enable),
    .addr_in (ram_address),
    .wd_in   (write_word),
    .rd_out  (node)
  );

  // ----------------------------------------------------------------------
  // Walk registers
  // ----------------------------------------------------------------------

  logic        walk_valid;
  logic        walk_first;
  logic        walk_last;
  logic        walk_done;
  logic [23:0] walk_weights;
  logic        walk_corrected;
  logic        walk_uncorrectable;
  logic        walk_format_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    walk_first         <= in_first;
    walk_last          <= in_last;
    walk_done          <= in_done;
    walk_weights       <= in_weights;
    walk_corrected     <= in_corrected;
    walk_uncorrectable <= in_uncorrectable;
    walk_format_error  <= in_format_error;
  end

  // Feature copy
  // Loaded as tree 0 of a vector enters the level, and held for its other
  // seven trees while the level above takes the next vector.
  logic         copy_clk;
  logic [127:0] features;
  logic [15:0]  tag;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (in_valid & in_first),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    features <= in_features;
    tag      <= in_tag;
  end

  assign out_features = features;
  assign out_tag      = tag;

  // ----------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------

  logic [5:0]  syndrome;
  logic [26:0] fields;
  logic        node_corrected;
  logic        node_uncorrectable;

  syndrome_select_decode u_decode (
    .word          (node),
    .syndrome      (syndrome),
    .fields        (fields),
    .corrected     (node_corrected),
    .uncorrectable (node_uncorrectable)
  );

  // ----------------------------------------------------------------------
  // Branch select
  // ----------------------------------------------------------------------

  // The branch equals the compare of the corrected threshold with the
  // feature of the corrected index. The syndrome names at most one field
  // bit, so the branch of every single inversion of a threshold or index
  // bit is formed from the raw word while the syndrome settles, and the
  // syndrome picks one of them last. The decoder is thus kept beside the
  // compares instead of ahead of them.
  //
  // Nets marked keep bound the area mapping of synthesis, which otherwise
  // folds the trees below into chains.
  logic [15:0] raw_threshold;
  logic [2:0]  raw_index;

  assign raw_threshold = node[22:7];
  assign raw_index     = node[25:23];

  // Compares on the raw threshold
  logic [7:0]            compare;
  (* keep *) logic [7:0] index_select;

  for (genvar k = 0; k < 8; k++) begin : g_compare
    threshold_compare u_compare (
      .feature   (features[16*k +: 16]),
      .threshold (raw_threshold),
      .at_least  (compare[k])
    );
    assign index_select[k] = (raw_index == 3'(k));
  end

  // Raw index, then the index with bit 0, 1 or 2 inverted
  (* keep *) logic [3:0][3:0] pair_branch;
  (* keep *) logic [3:0]      index_branch;

  for (genvar a = 0; a < 4; a++) begin : g_index
    localparam int INVERT = (a == 0) ? 0 : 1 << (a - 1);
    for (genvar p = 0; p < 4; p++) begin : g_pair
      assign pair_branch[a][p] = (index_select[(2*p) ^ INVERT] & compare[2*p])
                               | (index_select[(2*p+1) ^ INVERT] & compare[2*p+1]);
    end
    assign index_branch[a] = |pair_branch[a];
  end

  // Feature of the raw index, bit by bit
  (* keep *) logic [3:0][15:0] pair_feature;
  (* keep *) logic [15:0]      selected_feature;
  (* keep *) logic [15:0]      bit_equal;
  (* keep *) logic [15:0]      bit_greater;
  (* keep *) logic [15:0]      bit_greater_inverted;

  for (genvar p = 0; p < 4; p++) begin : g_feature
    assign pair_feature[p] = ({16{index_select[2*p]}} & features[32*p +: 16])
                           | ({16{index_select[2*p+1]}} & features[32*p+16 +: 16]);
  end

  assign selected_feature     = pair_feature[0] | pair_feature[1] | pair_feature[2] | pair_feature[3];
  assign bit_equal            = ~(selected_feature ^ raw_threshold);
  assign bit_greater          = selected_feature & ~raw_threshold;
  assign bit_greater_inverted = selected_feature & raw_threshold;

  // Nibble flags, raw and with threshold bit i inverted
  // Only the nibble that holds bit i is formed again. The nibbles above and
  // below it keep their raw flags.
  (* keep *) logic [3:0]  nibble_greater;
  (* keep *) logic [3:0]  nibble_equal;
  (* keep *) logic [15:0] inverted_greater;
  (* keep *) logic [15:0] inverted_equal;

  function automatic logic greater_of_nibble(input logic [3:0] greater, input logic [3:0] equal);
    greater_of_nibble = greater[3]
                      | (equal[3] & greater[2])
                      | (equal[3] & equal[2] & greater[1])
                      | (equal[3] & equal[2] & equal[1] & greater[0]);
  endfunction

  for (genvar q = 0; q < 4; q++) begin : g_nibble
    assign nibble_greater[q] = greater_of_nibble(bit_greater[4*q +: 4], bit_equal[4*q +: 4]);
    assign nibble_equal[q]   = &bit_equal[4*q +: 4];

    for (genvar b = 0; b < 4; b++) begin : g_bit
      localparam logic [3:0] ONE = 4'(1 << b);
      logic [3:0] greater;
      logic [3:0] equal;

      assign greater                 = (bit_greater[4*q +: 4] & ~ONE) | ({4{bit_greater_inverted[4*q+b]}} & ONE);
      assign equal                   = bit_equal[4*q +: 4] ^ ONE;
      assign inverted_greater[4*q+b] = greater_of_nibble(greater, equal);
      assign inverted_equal[4*q+b]   = &equal;
    end
  end

  // Nibbles above and below nibble q
  (* keep *) logic [3:0] above_greater;
  (* keep *) logic [3:0] above_equal;
  (* keep *) logic [3:0] below_at_least;

  assign above_greater[3]  = 1'b0;
  assign above_equal[3]    = 1'b1;
  assign above_greater[2]  = nibble_greater[3];
  assign above_equal[2]    = nibble_equal[3];
  assign above_greater[1]  = nibble_greater[3] | (nibble_equal[3] & nibble_greater[2]);
  assign above_equal[1]    = nibble_equal[3] & nibble_equal[2];
  assign above_greater[0]  = nibble_greater[3] | (nibble_equal[3] & nibble_greater[2])
                           | (nibble_equal[3] & nibble_equal[2] & nibble_greater[1]);
  assign above_equal[0]    = nibble_equal[3] & nibble_equal[2] & nibble_equal[1];

  assign below_at_least[0] = 1'b1;
  assign below_at_least[1] = nibble_greater[0] | nibble_equal[0];
  assign below_at_least[2] = nibble_greater[1] | (nibble_equal[1] & (nibble_greater[0] | nibble_equal[0]));
  assign below_at_least[3] = nibble_greater[2] | (nibble_equal[2] & nibble_greater[1])
                           | (nibble_equal[2] & nibble_equal[1] & (nibble_greater[0] | nibble_equal[0]));

  (* keep *) logic [15:0] threshold_branch;

  for (genvar i = 0; i < 16; i++) begin : g_threshold
    assign threshold_branch[i] = above_greater[i/4]
                               | (above_equal[i/4] & (inverted_greater[i]
                                                     | (inverted_equal[i] & below_at_least[i/4])));
  end

  // Pick by the syndrome
  function automatic logic [63:0] compared_positions();
    compared_positions = '0;
    for (int d = 7; d <= 25; d++) begin
      compared_positions[node_field_position(d)] = 1'b1;
    end
  endfunction

  localparam logic [63:0] COMPARED = compared_positions();

  (* keep *) logic [18:0] pick;
  (* keep *) logic        pick_raw;
  logic [19:0]            candidate;
  (* keep *) logic [4:0]  candidate_group;
  logic                   branch;

  for (genvar d = 7; d <= 25; d++) begin : g_pick
    localparam logic [5:0] POSITION = node_field_position(d);
    assign pick[d - 7] = (syndrome == POSITION);
  end

  assign pick_raw  = !COMPARED[syndrome];
  assign candidate = {pick[18:16] & index_branch[3:1], pick[15:0] & threshold_branch, pick_raw & index_branch[0]};

  for (genvar g = 0; g < 5; g++) begin : g_group
    assign candidate_group[g] = |candidate[4*g +: 4];
  end

  assign branch = |candidate_group;

  // ----------------------------------------------------------------------
  // Next address and walk state
  // ----------------------------------------------------------------------

  // Every other field is taken from the decoded word, and the word's flags
  // are only registered beside the walk.
  logic node_read;
  logic node_leaf;

  assign node_read   = walk_valid & !walk_done;
  assign node_leaf   = fields[26];
  assign out_address = {fields[6:0], branch};
  assign out_read    = node_read & !node_leaf;

  // Walk state to the next level
  // Only the walk's own read sets a flag, because the SRAM output still
  // holds the last word read when the walk has ended at a leaf.
  assign out_valid         = walk_valid;
  assign out_first         = walk_first;
  assign out_last          = walk_last;
  assign out_done          = walk_done | node_leaf;
  assign out_weights       = walk_done ? walk_weights : fields[23:0];
  assign out_corrected     = walk_corrected | (node_read & node_corrected);
  assign out_uncorrectable = walk_uncorrectable | (node_read & node_uncorrectable);
  assign out_format_error  = walk_format_error | (LAST_LEVEL & out_read);

endmodule
