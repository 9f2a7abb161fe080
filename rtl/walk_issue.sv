// ----------------------------------------------------------------------
// walk_issue.sv    Vector input register and tree issue
// ----------------------------------------------------------------------

module walk_issue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Vector input
  input  logic         vector_valid,
  output logic         vector_ready,
  input  logic [127:0] vector_features,
  input  logic [15:0]  vector_tag,

  // Walk into level 0
  output logic         issue_valid,
  output logic         issue_first,
  output logic         issue_last,
  output logic [7:0]   issue_address,
  output logic [127:0] held_features,
  output logic [15:0]  held_tag,

  // Free issue slot for a node write, and vector count
  output logic         issue_free_next,
  output logic         vector_taken
);

  logic       capture;
  logic       held;
  logic       held_next;
  logic [2:0] tree;
  logic       input_clk;

  assign capture   = vector_valid & vector_ready;
  assign held_next = capture | (held & (tree != 3'd7));

  // Issue state
  // The tree count wraps from 7 to 0 at the last issue, so it is already 0
  // whenever a new vector is captured.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held         <= 1'b0;
      tree         <= 3'd0;
      vector_ready <= 1'b0;
    end else begin
      held         <= held_next;
      vector_ready <= !capture & (!held | (tree[2:1] == 2'b11));
      if (held) begin
        tree <= tree + 3'd1;
      end
    end
  end

  // Input register
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    held_features <= vector_features;
    held_tag      <= vector_tag;
  end

  // Level 0 walk
  assign issue_valid     = held;
  assign issue_first     = held & (tree == 3'd0);
  assign issue_last      = held & (tree == 3'd7);
  assign issue_address   = {5'd0, tree};
  assign issue_free_next = !held_next;
  assign vector_taken    = issue_first;

endmodule
