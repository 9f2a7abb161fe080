// ----------------------------------------------------------------------
// engine_dispatch.sv    Round-robin trigger dispatch to the engines
// ----------------------------------------------------------------------

module engine_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         trigger_valid,
  input  logic [127:0] trigger_features,
  input  logic [15:0]  trigger_tag,

  output logic [3:0]   vector_valid,
  input  logic [3:0]   vector_ready,
  output logic [127:0] vector_features,
  output logic [15:0]  vector_tag,

  output logic [2:0]   dispatch_count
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

  localparam int DEPTH = 4;

  // ======================================================================
  // Queue
  // ======================================================================

  logic [DEPTH-1:0][143:0] queue_entry;
  logic [DEPTH-1:0]        queue_clk;
  logic [1:0]              queue_head;
  logic [1:0]              queue_tail;
  logic [2:0]              queue_count;
  logic                    queue_push;
  logic                    queue_pop;

  logic                    dispatch_valid;
  logic [1:0]              pointer;
  logic                    taken;
  logic                    dispatch_free;
  logic                    dispatch_load;
  logic [1:0]              next_target;
  logic                    dispatch_clk;

  assign taken         = dispatch_valid & vector_ready[pointer];
  assign dispatch_free = !dispatch_valid | taken;
  assign queue_pop     = dispatch_free & (queue_count != 3'd0);
  assign queue_push    = trigger_valid & !(dispatch_free & (queue_count == 3'd0));
  assign dispatch_load = dispatch_free & (trigger_valid | (queue_count != 3'd0));

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_tail == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[e])
    );

    logic [143:0] stored;

    always_ff @(posedge queue_clk[e]) begin
      stored <= {trigger_tag, trigger_features};
    end

    assign queue_entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // ======================================================================
  // Dispatch register
  // ======================================================================

  assign next_target = taken ? pointer + 2'd1 : pointer;

  clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (dispatch_load),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
      pointer        <= 2'd0;
      vector_valid   <= 4'd0;
    end else begin
      if (taken) begin
        pointer <= pointer + 2'd1;
      end
      if (dispatch_free) begin
        dispatch_valid <= dispatch_load;
        vector_valid   <= dispatch_load ? 4'(1) << next_target : 4'd0;
      end
    end
  end

  always_ff @(posedge dispatch_clk) begin
    if (queue_count != 3'd0) begin
      {vector_tag, vector_features} <= queue_entry[queue_head];
    end else begin
      {vector_tag, vector_features} <= {trigger_tag, trigger_features};
    end
  end

  assign dispatch_count = queue_count + 3'(dispatch_valid);

  // The ready rule leaves room for every trigger still in the pipeline
  always_ff @(posedge clk) begin
    if (rst_n & checks_armed) begin
      queue_overflow : assert (!(queue_push & (queue_count == 3'(DEPTH))));
    end
  end

endmodule
