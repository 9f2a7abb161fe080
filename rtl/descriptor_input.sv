// ----------------------------------------------------------------------
// descriptor_input.sv    Descriptor pin registers and ready
// ----------------------------------------------------------------------

module descriptor_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [99:0] desc_data,

  input  logic        sweep_done,
  input  logic [1:0]  stage_count,
  input  logic        trigger_pending,
  input  logic [2:0]  dispatch_count,

  output logic        in_valid,
  output logic [99:0] in_descriptor
);

  localparam int DISPATCH_ENTRIES = 5;

  logic       pin_valid;
  logic       pin_ready;
  logic       ready_q;
  logic       phase;
  logic [3:0] pending;
  logic       room;

  // ======================================================================
  // Pin registers
  // ======================================================================

  always_ff @(posedge clk) begin
    pin_valid     <= desc_valid;
    pin_ready     <= desc_ready;
    in_descriptor <= desc_data;
  end

  assign in_valid = pin_valid & pin_ready;

  // ======================================================================
  // Ready
  // ======================================================================

  // Every descriptor still ahead of stage 4 is counted as a trigger, with
  // the one about to be taken, so the dispatch queue cannot overflow even
  // if no engine takes a vector.
  assign pending = 4'(in_valid) + 4'(stage_count) + 4'(trigger_pending) + 4'(dispatch_count);
  assign room    = pending < 4'(DISPATCH_ENTRIES);

  // Transfers fall on alternate edges of a free-running phase, so every
  // read lands in the read half of a slot. ready_q also takes the
  // synchronizer output, one edge ahead of the distributed reset rst_n
  // (rst_n is rst_sync_n registered once). A reset of one clk period holds
  // the synchronizer output low for one cycle only, and ready_q could
  // otherwise be set at that cycle's end, in the cycle where rst_n is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase   <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      phase   <= !phase;
      ready_q <= phase & sweep_done & room & rst_sync_n;
    end
  end

  // The synchronizer output pulls ready low one edge ahead of the
  // distributed reset, and ready_q is low in every cycle where rst_n is.
  assign desc_ready = ready_q & rst_sync_n;

endmodule
