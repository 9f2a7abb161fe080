// ----------------------------------------------------------------------
// flow_classifier_saturation_tb.sv    Counter deposits around the final bench
// ----------------------------------------------------------------------

module flow_classifier_saturation_tb;

  timeunit 1ns;
  timeprecision 1ps;

  flow_classifier_final_tb u_bench ();

  logic [15:0] value = '0;

  // ----------------------------------------------------------------------
  // Counter flops
  // ----------------------------------------------------------------------

  function automatic bit known(int stop, int address);
    if (stop == 0) return address == 'h13 || address == 'h14;
    return stop <= 4 && address >= 'h11 && address <= 'h13;
  endfunction

  task automatic hold(int stop, int address);
    case ({4'(stop), 8'(address)})
      {4'd0, 8'h13}: force u_bench.dut.u_counter_bank.corrected                = value;
      {4'd0, 8'h14}: force u_bench.dut.u_counter_bank.uncorrectable            = value;
      {4'd1, 8'h11}: force u_bench.dut.u_engine0.u_registers.node_uncorrectable = value;
      {4'd1, 8'h12}: force u_bench.dut.u_engine0.u_registers.format_errors      = value;
      {4'd1, 8'h13}: force u_bench.dut.u_engine0.u_registers.node_corrected     = value;
      {4'd2, 8'h11}: force u_bench.dut.u_engine1.u_registers.node_uncorrectable = value;
      {4'd2, 8'h12}: force u_bench.dut.u_engine1.u_registers.format_errors      = value;
      {4'd2, 8'h13}: force u_bench.dut.u_engine1.u_registers.node_corrected     = value;
      {4'd3, 8'h11}: force u_bench.dut.u_engine2.u_registers.node_uncorrectable = value;
      {4'd3, 8'h12}: force u_bench.dut.u_engine2.u_registers.format_errors      = value;
      {4'd3, 8'h13}: force u_bench.dut.u_engine2.u_registers.node_corrected     = value;
      {4'd4, 8'h11}: force u_bench.dut.u_engine3.u_registers.node_uncorrectable = value;
      {4'd4, 8'h12}: force u_bench.dut.u_engine3.u_registers.format_errors      = value;
      {4'd4, 8'h13}: force u_bench.dut.u_engine3.u_registers.node_corrected     = value;
      default: ;
    endcase
  endtask

  task automatic free(int stop, int address);
    case ({4'(stop), 8'(address)})
      {4'd0, 8'h13}: release u_bench.dut.u_counter_bank.corrected;
      {4'd0, 8'h14}: release u_bench.dut.u_counter_bank.uncorrectable;
      {4'd1, 8'h11}: release u_bench.dut.u_engine0.u_registers.node_uncorrectable;
      {4'd1, 8'h12}: release u_bench.dut.u_engine0.u_registers.format_errors;
      {4'd1, 8'h13}: release u_bench.dut.u_engine0.u_registers.node_corrected;
      {4'd2, 8'h11}: release u_bench.dut.u_engine1.u_registers.node_uncorrectable;
      {4'd2, 8'h12}: release u_bench.dut.u_engine1.u_registers.format_errors;
      {4'd2, 8'h13}: release u_bench.dut.u_engine1.u_registers.node_corrected;
      {4'd3, 8'h11}: release u_bench.dut.u_engine2.u_registers.node_uncorrectable;
      {4'd3, 8'h12}: release u_bench.dut.u_engine2.u_registers.format_errors;
      {4'd3, 8'h13}: release u_bench.dut.u_engine2.u_registers.node_corrected;
      {4'd4, 8'h11}: release u_bench.dut.u_engine3.u_registers.node_uncorrectable;
      {4'd4, 8'h12}: release u_bench.dut.u_engine3.u_registers.format_errors;
      {4'd4, 8'h13}: release u_bench.dut.u_engine3.u_registers.node_corrected;
      default: ;
    endcase
  endtask

  // ----------------------------------------------------------------------
  // Requests of the bench
  // ----------------------------------------------------------------------

  // The value is forced for one clk cycle and then released. A counter
  // clocks only when it counts or is written, so after the release it keeps
  // the value until its next event. The bench holds traffic and commands
  // back meanwhile, and reads every deposit back over the ring.
  initial begin
    forever begin
      wait (u_bench.preload_answers < u_bench.preload_requests);
      if (!known(u_bench.preload_stop, u_bench.preload_address)) begin
        $display("ERROR: no counter at stop %0d, address %04h", u_bench.preload_stop, u_bench.preload_address);
        break;
      end
      value = u_bench.preload_value;
      hold(u_bench.preload_stop, u_bench.preload_address);
      @(negedge u_bench.clk);
      free(u_bench.preload_stop, u_bench.preload_address);
      u_bench.preload_answers++;
    end
  end

endmodule
