// ----------------------------------------------------------------------
// node_code_tb.sv    Unit test of the node encoder, decoder and branch
// ----------------------------------------------------------------------

module node_code_tb;

  logic [26:0]  fields;
  logic [33:0]  coded;
  logic [33:0]  word;
  logic [127:0] features;
  logic [5:0]   syndrome;
  logic [26:0]  decoded;
  logic         corrected;
  logic         uncorrectable;
  logic         branch;

  node_encode u_encode (
    .fields (fields),
    .word   (coded)
  );

  node_decode u_decode (
    .word          (word),
    .syndrome      (syndrome),
    .fields        (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // Compare and select of the decode-first form, on the decoded fields
  logic [7:0] compare;

  for (genvar k = 0; k < 8; k++) begin : g_compare
    threshold_compare u_compare (
      .feature   (features[16*k +: 16]),
      .threshold (decoded[22:7]),
      .at_least  (compare[k])
    );
  end

  assign branch = compare[decoded[25:23]];

  int checks;
  int misses;

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    checks++;
    if (seen !== wanted) begin
      misses++;
      if (misses <= 20) begin
        $display("MISS %s: 0x%0h, expected 0x%0h", what, seen, wanted);
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Generator
  // ----------------------------------------------------------------------

  // Check bits of each single field bit against the masks of the code
  localparam logic [161:0] MASKS = {27'h4000000, 27'h3FFF800, 27'h3FC07F0,
                                     27'h3C3C78E, 27'h333366D, 27'h6AAAD5B};

  task automatic generator_masks;
    logic [5:0] column;

    for (int d = 0; d < 27; d++) begin
      fields = 27'(1) << d;
      for (int j = 0; j < 6; j++) begin
        column[j] = MASKS[27*j + d];
      end
      #1 expect_equal($sformatf("check bits of field bit %0d", d), 64'(coded[32:27]), 64'(column));
    end
  endtask

  // ----------------------------------------------------------------------
  // Worked cases of the specification
  // ----------------------------------------------------------------------

  task automatic worked_case(input int number, input logic [33:0] stored, input logic [5:0] used_syndrome,
                             input logic [26:0] used, input logic used_corrected, input logic used_uncorrectable);
    word = stored;
    #1;
    expect_equal($sformatf("case %0d syndrome", number), 64'(syndrome), 64'(used_syndrome));
    expect_equal($sformatf("case %0d fields", number), 64'(decoded), 64'(used));
    expect_equal($sformatf("case %0d corrected", number), 64'(corrected), 64'(used_corrected));
    expect_equal($sformatf("case %0d uncorrectable", number), 64'(uncorrectable), 64'(used_uncorrectable));
  endtask

  task automatic worked_cases;
    // Stored words of the clean fields
    fields = 27'h0004280;
    #1 expect_equal("encode 0x0004280", 64'(coded), 64'h0B0004280);
    fields = 27'h400604A;
    #1 expect_equal("encode 0x400604A", 64'(coded), 64'h37C00604A);
    fields = 27'h0802801;
    #1 expect_equal("encode 0x0802801", 64'(coded), 64'h2E0802801);

    // Stored word, syndrome, fields used, corrected, uncorrectable
    features = '0;
    worked_case(1, 34'h0B0004280, 6'd0,  27'h0004280, 1'b0, 1'b0);
    worked_case(2, 34'h0B0000280, 6'd20, 27'h0004280, 1'b1, 1'b0);
    worked_case(3, 34'h0B8004280, 6'd1,  27'h0004280, 1'b1, 1'b0);
    worked_case(4, 34'h2B0004280, 6'd0,  27'h0004280, 1'b1, 1'b0);
    worked_case(5, 34'h0B1804280, 6'd3,  27'h1804281, 1'b0, 1'b1);
    worked_case(6, 34'h37800604A, 6'd33, 27'h400604A, 1'b1, 1'b0);
    worked_case(7, 34'h37C006049, 6'd6,  27'h400604D, 1'b0, 1'b1);
    worked_case(8, 34'h37800604B, 6'd34, 27'h000604B, 1'b0, 1'b1);
    worked_case(9, 34'h37C00604D, 6'd0,  27'h400604D, 1'b1, 1'b0);

    // Protocol 6 against threshold 133 on feature 0, raw threshold 5 in case 2
    features = 128'd6;
    word     = 34'h0B0004280;
    #1 expect_equal("case 1 branch", 64'(branch), 64'd0);
    word     = 34'h0B0000280;
    #1 expect_equal("case 2 branch", 64'(branch), 64'd0);
  endtask

  // ----------------------------------------------------------------------
  // Generated vectors
  // ----------------------------------------------------------------------

  task automatic vector_file(input string path);
    int          file;
    int          count;
    logic [26:0] clean;
    logic [33:0] mask;
    logic [33:0] stored;
    logic [26:0] used;
    logic        used_corrected;
    logic        used_uncorrectable;
    logic        used_branch;

    file = $fopen(path, "r");
    if (file == 0) begin
      misses++;
      $display("MISS cannot open %s", path);
      return;
    end

    count = 0;
    while ($fscanf(file, "%h %h %h %h %h %h %h %h", clean, mask, stored, features, used,
                   used_corrected, used_uncorrectable, used_branch) == 8) begin
      fields = clean;
      #1;
      expect_equal("stored word", 64'(coded ^ mask), 64'(stored));
      word = coded ^ mask;
      #1;
      expect_equal("fields used", 64'(decoded), 64'(used));
      expect_equal("corrected", 64'(corrected), 64'(used_corrected));
      expect_equal("uncorrectable", 64'(uncorrectable), 64'(used_uncorrectable));
      expect_equal("branch", 64'(branch), 64'(used_branch));
      count++;
    end
    $fclose(file);

    $display("%0d vectors from %s", count, path);
    if (count == 0) begin
      misses++;
      $display("MISS no vectors read");
    end
  endtask

  initial begin
    string path;

    checks = 0;
    misses = 0;
    generator_masks();
    worked_cases();
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "node_vectors.txt";
    end
    vector_file(path);

    $display("%0d checks, %0d misses", checks, misses);
    if (misses == 0) begin
      $display("node_code: PASS");
    end else begin
      $display("node_code: FAIL");
    end
    $finish;
  end

endmodule
