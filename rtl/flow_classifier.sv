// ----------------------------------------------------------------------
// flow_classifier.sv    Flow classifier top level
// ----------------------------------------------------------------------

module flow_classifier (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [111:0] desc_data,

  output logic         verdict_valid,
  output logic [31:0]  verdict_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // ======================================================================
  // Resets
  // ======================================================================

  logic core_rst_sync_n;
  logic core_reset_n;
  logic ring_rst_sync_n;
  logic ring_reset_n;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_pin_n  (ring_rst_n),
    .rst_sync_n (ring_rst_sync_n)
  );

  // The engines take the synchronizer outputs and register them once at
  // their entry. This register matches that stage, so the top and every
  // engine enter and leave reset at the same edge.
  always_ff @(posedge clk) begin
    core_reset_n <= core_rst_sync_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_sync_n;
  end

  // ======================================================================
  // Descriptor input and record pipeline
  // ======================================================================

  logic             in_valid;
  logic [99:0]      in_descriptor;
  logic [1:0]       stage_count;
  logic             sweep_done;
  logic [2:0]       dispatch_count;

  logic             current_valid;
  logic [99:0]      current_descriptor;
  logic [127:0]     current_record;
  logic             current_corrected;
  logic             current_uncorrectable;

  logic             update_valid;
  logic [10:0]      update_slot;
  logic [127:0]     update_record;

  logic             trigger_valid;
  logic [127:0]     trigger_features;
  logic [15:0]      trigger_tag;

  logic [3:0][38:0] flip_mask;
  logic             flip_taken;

  descriptor_input u_descriptor_input (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .rst_sync_n      (core_rst_sync_n),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data[99:0]),
    .sweep_done      (sweep_done),
    .stage_count     (stage_count),
    .trigger_pending (trigger_valid),
    .dispatch_count  (dispatch_count),
    .in_valid        (in_valid),
    .in_descriptor   (in_descriptor)
  );

  record_store u_record_store (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .in_valid              (in_valid),
    .in_descriptor         (in_descriptor),
    .update_valid          (update_valid),
    .update_slot           (update_slot),
    .update_record         (update_record),
    .flip_mask             (flip_mask),
    .flip_taken            (flip_taken),
    .current_valid         (current_valid),
    .current_descriptor    (current_descriptor),
    .current_record        (current_record),
    .current_corrected     (current_corrected),
    .current_uncorrectable (current_uncorrectable),
    .stage_count           (stage_count),
    .sweep_done            (sweep_done)
  );

  feature_builder u_feature_builder (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .current_valid         (current_valid),
    .current_descriptor    (current_descriptor),
    .current_record        (current_record),
    .current_uncorrectable (current_uncorrectable),
    .update_valid          (update_valid),
    .update_slot           (update_slot),
    .update_record         (update_record),
    .trigger_valid         (trigger_valid),
    .trigger_features      (trigger_features),
    .trigger_tag           (trigger_tag)
  );

  // ======================================================================
  // Dispatch and engines
  // ======================================================================

  logic [3:0]       vector_valid;
  logic [3:0]       vector_ready;
  logic [127:0]     vector_features;
  logic [15:0]      vector_tag;

  logic [3:0]       result_valid;
  logic [3:0][2:0]  result_class;
  logic [3:0][5:0]  result_margin;
  logic [3:0]       result_unknown;
  logic [3:0][15:0] result_tag;

  logic [4:0]       stop_valid;
  logic [4:0][7:0]  stop_data;
  logic [3:0][2:0]  engine_scan_out;

  engine_dispatch u_engine_dispatch (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .trigger_valid    (trigger_valid),
    .trigger_features (trigger_features),
    .trigger_tag      (trigger_tag),
    .vector_valid     (vector_valid),
    .vector_ready     (vector_ready),
    .vector_features  (vector_features),
    .vector_tag       (vector_tag),
    .dispatch_count   (dispatch_count)
  );

  // Core chains 0 to 7 enter the engines directly until the top segments
  // are stitched in front of them. Chain 8 runs through the ring stops.
  tree_engine u_engine0 (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .vector_valid    (vector_valid[0]),
    .vector_ready    (vector_ready[0]),
    .vector_features (vector_features),
    .vector_tag      (vector_tag),
    .result_valid    (result_valid[0]),
    .result_class    (result_class[0]),
    .result_margin   (result_margin[0]),
    .result_unknown  (result_unknown[0]),
    .result_tag      (result_tag[0]),
    .ring_in_valid   (stop_valid[0]),
    .ring_in_data    (stop_data[0]),
    .ring_out_valid  (stop_valid[1]),
    .ring_out_data   (stop_data[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({scan_in[8], scan_in[1], scan_in[0]}),
    .scan_out        (engine_scan_out[0])
  );

  tree_engine u_engine1 (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .vector_valid    (vector_valid[1]),
    .vector_ready    (vector_ready[1]),
    .vector_features (vector_features),
    .vector_tag      (vector_tag),
    .result_valid    (result_valid[1]),
    .result_class    (result_class[1]),
    .result_margin   (result_margin[1]),
    .result_unknown  (result_unknown[1]),
    .result_tag      (result_tag[1]),
    .ring_in_valid   (stop_valid[1]),
    .ring_in_data    (stop_data[1]),
    .ring_out_valid  (stop_valid[2]),
    .ring_out_data   (stop_data[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({engine_scan_out[0][2], scan_in[3], scan_in[2]}),
    .scan_out        (engine_scan_out[1])
  );

  tree_engine u_engine2 (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .vector_valid    (vector_valid[2]),
    .vector_ready    (vector_ready[2]),
    .vector_features (vector_features),
    .vector_tag      (vector_tag),
    .result_valid    (result_valid[2]),
    .result_class    (result_class[2]),
    .result_margin   (result_margin[2]),
    .result_unknown  (result_unknown[2]),
    .result_tag      (result_tag[2]),
    .ring_in_valid   (stop_valid[2]),
    .ring_in_data    (stop_data[2]),
    .ring_out_valid  (stop_valid[3]),
    .ring_out_data   (stop_data[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({engine_scan_out[1][2], scan_in[5], scan_in[4]}),
    .scan_out        (engine_scan_out[2])
  );

  tree_engine u_engine3 (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .vector_valid    (vector_valid[3]),
    .vector_ready    (vector_ready[3]),
    .vector_features (vector_features),
    .vector_tag      (vector_tag),
    .result_valid    (result_valid[3]),
    .result_class    (result_class[3]),
    .result_margin   (result_margin[3]),
    .result_unknown  (result_unknown[3]),
    .result_tag      (result_tag[3]),
    .ring_in_valid   (stop_valid[3]),
    .ring_in_data    (stop_data[3]),
    .ring_out_valid  (stop_valid[4]),
    .ring_out_data   (stop_data[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({engine_scan_out[2][2], scan_in[7], scan_in[6]}),
    .scan_out        (engine_scan_out[3])
  );

  // Scan outputs stay low until the chains are stitched in the layout
  assign scan_out = 9'd0;

  // ======================================================================
  // Verdict output
  // ======================================================================

  verdict_merge u_verdict_merge (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .result_valid   (result_valid),
    .result_class   (result_class),
    .result_margin  (result_margin),
    .result_unknown (result_unknown),
    .result_tag     (result_tag),
    .verdict_valid  (verdict_valid),
    .verdict_data   (verdict_data)
  );

  // ======================================================================
  // Register ring
  // ======================================================================

  logic        ring_pin_valid;
  logic        ring_pin_ready;
  logic [7:0]  ring_pin_data;
  logic        ring_ready_q;

  logic        command_valid;
  logic [3:0]  command_opcode;
  logic [15:0] command_address;
  logic [39:0] command_data;
  logic        reply_valid;
  logic        reply_error;
  logic [39:0] reply_data;

  // Ring pins
  always_ff @(posedge ring_clk) begin
    ring_pin_valid <= ring_in_valid;
    ring_pin_ready <= ring_in_ready;
    ring_pin_data  <= ring_in_data;
    ring_ready_q   <= ring_reset_n;
  end

  // A ring reset of one ring_clk period leaves ring_ready_q high in the
  // cycle where the stops are in reset, so ready also takes ring_reset_n.
  assign ring_in_ready = ring_ready_q & ring_rst_sync_n & ring_reset_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= stop_valid[4];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= stop_data[4];
  end

  // Stop 0
  ring_stop #(
    .ENGINE (1'b0)
  ) u_ring_stop (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_in_valid   (ring_pin_valid & ring_pin_ready),
    .ring_in_data    (ring_pin_data),
    .ring_out_valid  (stop_valid[0]),
    .ring_out_data   (stop_data[0]),
    .clk             (clk),
    .rst_n           (core_reset_n),
    .command_valid   (command_valid),
    .command_opcode  (command_opcode),
    .command_address (command_address),
    .command_data    (command_data),
    .reply_valid     (reply_valid),
    .reply_error     (reply_error),
    .reply_data      (reply_data)
  );

  counter_bank u_counter_bank (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .command_valid       (command_valid),
    .command_opcode      (command_opcode),
    .command_address     (command_address),
    .command_data        (command_data),
    .reply_valid         (reply_valid),
    .reply_error         (reply_error),
    .reply_data          (reply_data),
    .descriptor_event    (in_valid),
    .trigger_event       (trigger_valid),
    .verdict_event       (verdict_valid),
    .corrected_event     (current_valid & current_corrected),
    .uncorrectable_event (current_valid & current_uncorrectable),
    .sweep_done          (sweep_done),
    .flip_taken          (flip_taken),
    .flip_mask           (flip_mask)
  );

endmodule
