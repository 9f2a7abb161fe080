// ----------------------------------------------------------------------
// verdict_merge.sv    Engine results merged into one verdict stream
// ----------------------------------------------------------------------

module verdict_merge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0]      result_valid,
  input  logic [3:0][2:0] result_class,
  input  logic [3:0][5:0] result_margin,
  input  logic [3:0]      result_unknown,
  input  logic [3:0][15:0] result_tag,

  output logic            verdict_valid,
  output logic [31:0]     verdict_data
);

  // Assertion arming
  // The check starts only after four consecutive cycles of reset. From a
  // random start the reset registers can show at most three random lows
  // before the pin's reset arrives, and the state is random until then.
  // These registers feed only the assertion, which synthesis removes.
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  localparam int ENGINES = 4;

  // ======================================================================
  // Result entries
  // ======================================================================

  // Triggers go to the engines in turn, so trigger order is restored by
  // reading the engines in the same turn. One entry per engine is enough
  // in the base revision, because results arrive in trigger order and
  // each is sent at the edge after it arrives.
  logic [ENGINES-1:0][25:0] result_word;
  logic [ENGINES-1:0][25:0] entry_word;
  logic [ENGINES-1:0]       entry_valid;
  logic [ENGINES-1:0]       entry_store;
  logic [ENGINES-1:0]       entry_clk;
  logic [1:0]               pointer;
  logic                     send_held;
  logic                     send_direct;
  logic                     send;
  logic [25:0]              send_word;
  logic                     output_clk;

  assign send_held   = entry_valid[pointer];
  assign send_direct = !entry_valid[pointer] & result_valid[pointer];
  assign send        = send_held | send_direct;
  assign send_word   = send_held ? entry_word[pointer] : result_word[pointer];

  for (genvar e = 0; e < ENGINES; e++) begin : g_entry
    logic [25:0] stored;

    assign result_word[e] = {result_unknown[e], result_margin[e], result_class[e], result_tag[e]};
    assign entry_store[e] = result_valid[e] & !(send_direct & (pointer == 2'(e)));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_store[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored <= result_word[e];
    end

    assign entry_word[e] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (entry_store[e]) begin
        entry_valid[e] <= 1'b1;
      end else if (send_held & (pointer == 2'(e))) begin
        entry_valid[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n & checks_armed) begin
        entry_overflow : assert (!(entry_store[e] & entry_valid[e] & !(send_held & (pointer == 2'(e)))));
      end
    end
  end

  // ======================================================================
  // Output register
  // ======================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer       <= 2'd0;
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= send;
      if (send) begin
        pointer <= pointer + 2'd1;
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    verdict_data <= {4'b0000, pointer, send_word};
  end

endmodule
