// ----------------------------------------------------------------------
// clingfish_pkg.sv    Shared sizes of the classifier
// ----------------------------------------------------------------------

package clingfish_pkg;

  // Ensemble
  localparam int TREE_DEPTH = 16;
  localparam int TREES      = 8;
  localparam int CLASSES    = 8;
  localparam int FEATURES   = 8;
  localparam int REVISION   = 1;

  // Node word
  localparam int NODE_ADDR_BITS = 8;
  localparam int NODE_BITS      = 34;

  // Flow records
  localparam int SLOT_BITS   = 11;
  localparam int RECORD_WORDS = 4;
  localparam int RECORD_BITS  = 39;

endpackage
