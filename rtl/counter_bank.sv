// ----------------------------------------------------------------------
// counter_bank.sv    Top registers and counters on ring stop 0
// ----------------------------------------------------------------------

module counter_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             command_valid,
  input  logic [3:0]       command_opcode,
  input  logic [15:0]      command_address,
  input  logic [39:0]      command_data,
  output logic             reply_valid,
  output logic             reply_error,
  output logic [39:0]      reply_data,

  input  logic             descriptor_event,
  input  logic             trigger_event,
  input  logic             verdict_event,
  input  logic             corrected_event,
  input  logic             uncorrectable_event,
  input  logic             sweep_done,

  input  logic             flip_taken,
  output logic [3:0][38:0] flip_mask
);

  import clingfish_pkg::*;

  // ======================================================================
  // Register map
  // ======================================================================

  localparam logic [3:0]  OP_REG_READ      = 4'd1;
  localparam logic [3:0]  OP_REG_WRITE     = 4'd2;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0001;
  localparam logic [15:0] ADDR_DESCRIPTORS = 16'h0010;
  localparam logic [15:0] ADDR_TRIGGERS    = 16'h0011;
  localparam logic [15:0] ADDR_VERDICTS    = 16'h0012;
  localparam logic [15:0] ADDR_CORRECTED   = 16'h0013;
  localparam logic [15:0] ADDR_UNCORRECT   = 16'h0014;
  localparam logic [15:0] ADDR_FLIP        = 16'h0020;

  localparam logic [31:0] ID_VALUE         = {16'hCF70, 8'(REVISION), 8'(TREE_DEPTH)};

  // ======================================================================
  // Command decode
  // ======================================================================

  logic [31:0] descriptors;
  logic [31:0] triggers;
  logic [31:0] verdicts;
  logic [15:0] corrected;
  logic [15:0] uncorrectable;
  logic        is_read;
  logic        is_write;
  logic        hit_flip;
  logic [1:0]  flip_index;
  logic        known;
  logic        write_clear_descriptors;
  logic        write_clear_triggers;
  logic        write_clear_verdicts;
  logic        write_clear_corrected;
  logic        write_clear_uncorrectable;
  logic [3:0]  write_flip;
  logic [39:0] read_value;

  assign is_read    = command_valid & (command_opcode == OP_REG_READ);
  assign is_write   = command_valid & (command_opcode == OP_REG_WRITE);
  assign hit_flip   = (command_address[15:2] == ADDR_FLIP[15:2]);
  assign flip_index = command_address[1:0];

  always_comb begin
    known      = 1'b1;
    read_value = 40'd0;
    case (command_address)
      ADDR_ID:          read_value = {8'd0, ID_VALUE};
      ADDR_STATUS:      read_value = {39'd0, sweep_done};
      ADDR_DESCRIPTORS: read_value = {8'd0, descriptors};
      ADDR_TRIGGERS:    read_value = {8'd0, triggers};
      ADDR_VERDICTS:    read_value = {8'd0, verdicts};
      ADDR_CORRECTED:   read_value = {24'd0, corrected};
      ADDR_UNCORRECT:   read_value = {24'd0, uncorrectable};
      default: begin
        if (hit_flip) begin
          read_value = {1'b0, flip_mask[flip_index]};
        end else begin
          known = 1'b0;
        end
      end
    endcase
  end

  assign write_clear_descriptors   = is_write & (command_address == ADDR_DESCRIPTORS);
  assign write_clear_triggers      = is_write & (command_address == ADDR_TRIGGERS);
  assign write_clear_verdicts      = is_write & (command_address == ADDR_VERDICTS);
  assign write_clear_corrected     = is_write & (command_address == ADDR_CORRECTED);
  assign write_clear_uncorrectable = is_write & (command_address == ADDR_UNCORRECT);

  for (genvar n = 0; n < 4; n++) begin : g_write_flip
    assign write_flip[n] = is_write & hit_flip & (flip_index == 2'(n));
  end

  // ======================================================================
  // Reply
  // ======================================================================

  // ID and STATUS are read only, and the top holds no node memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      reply_error <= !known | !(is_read | is_write) | (is_write & ((command_address == ADDR_ID) | (command_address == ADDR_STATUS)));
      reply_data  <= is_read ? read_value : 40'd0;
    end
  end

  // ======================================================================
  // Counters
  // ======================================================================

  logic        descriptors_clk;
  logic        triggers_clk;
  logic        verdicts_clk;
  logic        corrected_clk;
  logic        uncorrectable_clk;

  clock_gate u_descriptors_gate (
    .clk         (clk),
    .enable      (descriptor_event | write_clear_descriptors | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (descriptors_clk)
  );

  clock_gate u_triggers_gate (
    .clk         (clk),
    .enable      (trigger_event | write_clear_triggers | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (triggers_clk)
  );

  clock_gate u_verdicts_gate (
    .clk         (clk),
    .enable      (verdict_event | write_clear_verdicts | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (verdicts_clk)
  );

  clock_gate u_corrected_gate (
    .clk         (clk),
    .enable      (corrected_event | write_clear_corrected | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (corrected_clk)
  );

  clock_gate u_uncorrectable_gate (
    .clk         (clk),
    .enable      (uncorrectable_event | write_clear_uncorrectable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (uncorrectable_clk)
  );

  // A write clears a counter and wins over an event at the same edge
  always_ff @(posedge descriptors_clk) begin
    if (!rst_n | write_clear_descriptors) begin
      descriptors <= 32'd0;
    end else begin
      descriptors <= descriptors + 32'd1;
    end
  end

  always_ff @(posedge triggers_clk) begin
    if (!rst_n | write_clear_triggers) begin
      triggers <= 32'd0;
    end else begin
      triggers <= triggers + 32'd1;
    end
  end

  always_ff @(posedge verdicts_clk) begin
    if (!rst_n | write_clear_verdicts) begin
      verdicts <= 32'd0;
    end else begin
      verdicts <= verdicts + 32'd1;
    end
  end

  always_ff @(posedge corrected_clk) begin
    if (!rst_n | write_clear_corrected) begin
      corrected <= 16'd0;
    end else if (corrected != 16'hFFFF) begin
      corrected <= corrected + 16'd1;
    end
  end

  always_ff @(posedge uncorrectable_clk) begin
    if (!rst_n | write_clear_uncorrectable) begin
      uncorrectable <= 16'd0;
    end else if (uncorrectable != 16'hFFFF) begin
      uncorrectable <= uncorrectable + 16'd1;
    end
  end

  // ======================================================================
  // Error injection masks
  // ======================================================================

  logic flip_clk;

  clock_gate u_flip_gate (
    .clk         (clk),
    .enable      (flip_taken | (|write_flip) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (flip_clk)
  );

  // A ring write at the edge of a record write takes the new mask
  always_ff @(posedge flip_clk) begin
    for (int n = 0; n < 4; n++) begin
      if (!rst_n) begin
        flip_mask[n] <= 39'd0;
      end else if (write_flip[n]) begin
        flip_mask[n] <= command_data[38:0];
      end else if (flip_taken) begin
        flip_mask[n] <= 39'd0;
      end
    end
  end

endmodule
