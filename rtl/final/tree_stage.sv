// ----------------------------------------------------------------------
// tree_stage.sv    One level of the tree walk pipeline
// ----------------------------------------------------------------------

module tree_stage #(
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

  logic [26:0] fields;
  logic        node_corrected;
  logic        node_uncorrectable;

  node_decode u_decode (
    .word          (node),
    .syndrome      (),
    .fields        (fields),
    .corrected     (node_corrected),
    .uncorrectable (node_uncorrectable)
  );

  // ----------------------------------------------------------------------
  // Compare and select
  // ----------------------------------------------------------------------

  // Every field below is taken from the decoded word, and the word's flags
  // are only registered beside the walk.
  logic        node_read;
  logic        node_leaf;
  logic [2:0]  feature_index;
  logic [15:0] threshold;
  logic [7:0]  compare;
  logic        branch;

  assign node_read     = walk_valid & !walk_done;
  assign node_leaf     = fields[26];
  assign feature_index = fields[25:23];
  assign threshold     = fields[22:7];

  for (genvar k = 0; k < 8; k++) begin : g_compare
    threshold_compare u_compare (
      .feature   (features[16*k +: 16]),
      .threshold (threshold),
      .at_least  (compare[k])
    );
  end

  assign branch      = compare[feature_index];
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
