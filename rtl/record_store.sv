// ----------------------------------------------------------------------
// record_store.sv    Flow record memories and read-modify-write pipeline
// ----------------------------------------------------------------------

module record_store
  import clingfish_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    in_valid,
  input  logic [99:0]                             in_descriptor,

  input  logic                                    update_valid,
  input  logic [SLOT_BITS-1:0]                    update_slot,
  input  logic [127:0]                            update_record,

  input  logic [RECORD_WORDS-1:0][RECORD_BITS-1:0] flip_mask,
  output logic                                    flip_taken,

  output logic                                    current_valid,
  output logic [99:0]                             current_descriptor,
  output logic [127:0]                            current_record,
  output logic                                    current_corrected,
  output logic                                    current_uncorrectable,

  output logic [1:0]                              stage_count,
  output logic                                    sweep_done
);

  typedef logic [RECORD_WORDS-1:0][RECORD_BITS-1:0] words_t;

  // ======================================================================
  // Stage valids and bypass selects
  // ======================================================================

  logic                 s1_valid;
  logic                 s2_valid;
  logic                 s3_valid;
  logic                 s1_young;
  logic                 s1_old;
  logic                 s2_young;
  logic                 s2_old;
  logic                 in_young;
  logic                 in_old;
  logic [SLOT_BITS-1:0] in_slot;
  logic [SLOT_BITS-1:0] s2_slot;
  logic [99:0]          s1_descriptor;
  logic [99:0]          s2_descriptor;

  assign in_slot = in_descriptor[SLOT_BITS-1:0];
  assign s2_slot = s2_descriptor[SLOT_BITS-1:0];

  // A descriptor two cycles behind one of its slot finds that one in
  // stage 2 now and takes its update at stage 3. One four cycles behind
  // finds it in the update register now and takes it from the history.
  assign in_young = s2_valid & (s2_slot == in_slot);
  assign in_old   = update_valid & (update_slot == in_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_young <= in_young;
    s1_old   <= in_old;
    s2_young <= s1_young;
    s2_old   <= s1_old;
  end

  assign current_valid = s3_valid;
  assign stage_count   = 2'(s1_valid) + 2'(s2_valid) + 2'(s3_valid);

  // ======================================================================
  // Descriptor pipeline
  // ======================================================================

  logic s1_clk;
  logic s2_clk;
  logic s3_clk;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_descriptor <= in_descriptor;
  end

  always_ff @(posedge s2_clk) begin
    s2_descriptor <= s1_descriptor;
  end

  always_ff @(posedge s3_clk) begin
    current_descriptor <= s2_descriptor;
  end

  // ======================================================================
  // Clearing sweep
  // ======================================================================

  logic                 sweep_active;
  logic                 sweep_phase;
  logic                 sweep_write;
  logic [SLOT_BITS-1:0] sweep_slot;

  assign sweep_write = sweep_active & !sweep_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_phase  <= 1'b0;
      sweep_slot   <= '0;
      sweep_done   <= 1'b0;
    end else if (sweep_active) begin
      sweep_phase <= !sweep_phase;
      if (sweep_write) begin
        sweep_slot <= sweep_slot + 1'b1;
        if (&sweep_slot) begin
          sweep_active <= 1'b0;
          sweep_done   <= 1'b1;
        end
      end
    end
  end

  // ======================================================================
  // Write port
  // ======================================================================

  logic                 write_valid;
  logic                 write_load;
  logic                 write_clk;
  logic [SLOT_BITS-1:0] write_slot;
  words_t               write_word;
  words_t               encoded_word;

  for (genvar w = 0; w < RECORD_WORDS; w++) begin : g_encode
    secded_encode u_encode (
      .data (update_record[32*w +: 32]),
      .word (encoded_word[w])
    );
  end

  assign write_load = update_valid | sweep_write;
  assign flip_taken = write_load;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_load;
    end
  end

  // The sweep writes zero, which is the code word of the invalid record
  always_ff @(posedge write_clk) begin
    if (sweep_active) begin
      write_slot <= sweep_slot;
      write_word <= flip_mask;
    end else begin
      write_slot <= update_slot;
      write_word <= encoded_word ^ flip_mask;
    end
  end

  // ======================================================================
  // Record memories
  // ======================================================================

  logic                 ram_enable;
  logic [SLOT_BITS-1:0] ram_address;
  words_t               read_word;

  // A read is issued in the cycle after its transfer and the write five
  // cycles later. Transfers keep one parity of the ready phase, so reads
  // and writes fall in alternate cycles and never meet.
  assign ram_enable  = in_valid | write_valid;
  assign ram_address = write_valid ? write_slot : in_slot;

  for (genvar w = 0; w < RECORD_WORDS; w++) begin : g_ram
    record_ram u_ram (
      .clk          (clk),
      .enable       (ram_enable),
      .write_enable (write_valid),
      .address      (ram_address),
      .write_data   (write_word[w]),
      .read_data    (read_word[w])
    );
  end

  // ======================================================================
  // Raw and corrected record
  // ======================================================================

  words_t                  raw_word;
  logic [127:0]            decoded_record;
  logic [RECORD_WORDS-1:0] word_corrected;
  logic [RECORD_WORDS-1:0] word_uncorrectable;
  logic [127:0]            history5;
  logic [127:0]            history6;
  logic                    history_clk;

  always_ff @(posedge s2_clk) begin
    raw_word <= read_word;
  end

  for (genvar w = 0; w < RECORD_WORDS; w++) begin : g_decode
    secded_decode u_decode (
      .word          (raw_word[w]),
      .data          (decoded_record[32*w +: 32]),
      .corrected     (word_corrected[w]),
      .uncorrectable (word_uncorrectable[w])
    );
  end

  // Same-slot bypass
  always_ff @(posedge s3_clk) begin
    if (s2_young) begin
      current_record        <= update_record;
      current_corrected     <= 1'b0;
      current_uncorrectable <= 1'b0;
    end else if (s2_old) begin
      current_record        <= history6;
      current_corrected     <= 1'b0;
      current_uncorrectable <= 1'b0;
    end else begin
      current_record        <= decoded_record;
      current_corrected     <= |word_corrected & ~|word_uncorrectable;
      current_uncorrectable <= |word_uncorrectable;
    end
  end

  // Update history
  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (update_valid | write_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history5 <= update_record;
    history6 <= history5;
  end

endmodule
