// ----------------------------------------------------------------------
// record_ram.sv    Wrapper of one 2048x39 record SRAM
// ----------------------------------------------------------------------

module record_ram
  import clingfish_pkg::*;
(
  input  logic                   clk,
  input  logic                   enable,
  input  logic                   write_enable,
  input  logic [SLOT_BITS-1:0]   address,
  input  logic [RECORD_BITS-1:0] write_data,
  output logic [RECORD_BITS-1:0] read_data
);

  fakeram7_2048x39 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
