// ----------------------------------------------------------------------
// fakeram7_256x34.sv    Simulation model of the 256x34 SRAM
// ----------------------------------------------------------------------

// A write replaces the word, and a read returns the old word. While the
// enable is low the output is scrambled, so that logic which relies on a
// held read is caught.
module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [33:0] memory [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 34'({$urandom(), $urandom()});
    end
  end

endmodule
