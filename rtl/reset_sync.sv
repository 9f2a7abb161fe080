// ----------------------------------------------------------------------
// reset_sync.sv    Two-register reset synchronizer
// ----------------------------------------------------------------------

// Plain registers with no asynchronous clear, because no ASAP7 scan
// register has one. The reset both enters and leaves on a clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = stage2;

endmodule
