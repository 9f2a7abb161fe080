// ----------------------------------------------------------------------
// flow_classifier_final_tb.sv    Testbench of the final revision's top
// ----------------------------------------------------------------------

module flow_classifier_final_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import clingfish_pkg::TREE_DEPTH;
  import bench_final_pkg::*;

  localparam real    CLK_PERIOD     = 1.0;
  localparam int     REVISION       = 2;
  localparam int     LATENCY_BOUND  = 18 + TREE_DEPTH;
  localparam int     SWEEP_CYCLES   = 4096;
  localparam real    RING_PERIOD    = 10.0;
  localparam real    RING_OFFSET    = 3.37;
  localparam int     MAX_ENSEMBLE   = 512;
  localparam int     MAX_TRAFFIC    = 1024;

  localparam int     NOP            = 0;
  localparam int     REG_READ       = 1;
  localparam int     REG_WRITE      = 2;
  localparam int     NODE_WRITE     = 3;

  localparam int     ST_NONE        = 0;
  localparam int     ST_DONE        = 1;
  localparam int     ST_BUSY        = 2;
  localparam int     ST_NOT_READY   = 3;
  localparam int     ST_ERROR       = 4;

  localparam int     A_ID           = 16'h0000;
  localparam int     A_STATUS       = 16'h0001;
  localparam int     A_DESCRIPTORS  = 16'h0010;
  localparam int     A_TRIGGERS     = 16'h0011;
  localparam int     A_VERDICTS     = 16'h0012;
  localparam int     A_CORRECTED    = 16'h0013;
  localparam int     A_UNCORRECT    = 16'h0014;
  localparam int     A_REC_FLIP     = 16'h0020;
  localparam int     A_VECTORS      = 16'h0010;
  localparam int     A_NODE_UNCORR  = 16'h0011;
  localparam int     A_FORMAT       = 16'h0012;
  localparam int     A_NODE_CORR    = 16'h0013;
  localparam int     A_NODE_FLIP    = 16'h0020;

  localparam int     STALE_FLOWS    = 180;

  localparam int     ENGINE_PRELOAD = 16'hFEF0;
  localparam int     RECORD_PRELOAD = 16'hFFF8;
  localparam int     PAST_LIMIT     = 16;
  localparam int     CHAIN_NODE     = 27'h000007F;

  // A clear queued at a falling ring_clk edge acts on engine 0's counter
  // about 130 clk cycles later, and a trigger transferred 90 to 100 cycles
  // after that edge is counted within a few cycles of it. These delays are
  // set for the ring timing of the present RTL.
  localparam int     CLEAR_DELAY    = 90;
  localparam int     CLEAR_ROUNDS   = 6;

  localparam int     LADDER_ABOVE   = 0;
  localparam int     LADDER_BELOW   = 1;
  localparam int     LADDER_EQUAL   = 2;

  // ----------------------------------------------------------------------
  // Clocks, resets and the design
  // ----------------------------------------------------------------------

  real          period_ns = CLK_PERIOD;
  logic         clk       = 0;
  logic         ring_clk  = 0;
  logic         rst_n     = 0;
  logic         ring_rst_n = 0;

  logic         desc_valid = 0;
  logic         desc_ready;
  logic [111:0] desc_data  = '0;
  logic         verdict_valid;
  logic [31:0]  verdict_data;
  logic         ring_in_valid = 0;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [8:0]   scan_out;

  flow_classifier dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .verdict_valid  (verdict_valid),
    .verdict_data   (verdict_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // The clock runs from a constant, because Verilator schedules a delay
  // read from a variable less well. +period_ns is checked against it.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.99 * CLK_PERIOD || period_ns > 1.01 * CLK_PERIOD) begin
      $display("ERROR: +period_ns=%0.3f, but clk runs at %0.3f ns", period_ns, CLK_PERIOD);
      $display("BENCH FAIL (clock period)");
      $finish;
    end
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  longint clk_edge  = 0;
  longint ring_edge = 0;

  always @(posedge clk)      clk_edge  <= clk_edge + 1;
  always @(posedge ring_clk) ring_edge <= ring_edge + 1;

  // ----------------------------------------------------------------------
  // Failures
  // ----------------------------------------------------------------------

  int    errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0 && expected.size() != 0) fail($sformatf("%0d verdicts missing at the end", expected.size()));
    if (stream_retries != 0) $display("ring: %0d streamed commands sent again on their own", stream_retries);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ----------------------------------------------------------------------
  // Descriptor source
  // ----------------------------------------------------------------------

  // A probe of a node case carries the result that the generated case
  // expects, and the case whose separating probe it may be
  typedef struct {
    logic [111:0] data;
    int           gap;
    logic [9:0]   file_result;
    bit           has_file;
    int           separation_case;
  } offer_t;

  typedef struct {
    logic [31:0] primary;
    logic [31:0] alternate;
    longint      trigger_edge;
    int          burst;
  } expect_t;

  offer_t  desc_queue [$];
  expect_t expected   [$];
  logic [31:0] file_verdicts [$];

  bit     taking             = 0;
  bit     ready_before       = 0;
  longint last_transfer_edge = -100;
  longint first_transfer_after_reset = -1;
  int     in_burst           = 0;
  int     spacing_seen [4] = '{default: 0};

  // Core reset window, from E1 to the first desc_ready after the sweep
  bit     core_blocked       = 1;
  longint core_e1            = 1;
  longint core_release_edge  = -1;
  longint core_ready_edge    = -1;
  longint flush_edge         = -1;

  // Outputs judged from the edges at which the first reset has acted
  bit     ready_defined      = 0;
  bit     verdict_defined    = 0;

  always @(negedge clk) begin
    logic [31:0] primary;
    logic [31:0] alternate;
    int          slot;
    longint      distance;

    if (taking) begin
      if (core_blocked) begin
        if (clk_edge > core_e1 + 1) fail($sformatf("descriptor transferred at E1 + %0d during core reset", clk_edge - core_e1));
      end else begin
        slot     = int'(desc_queue[0].data[10:0]);
        distance = clk_edge - bench_final_pkg::last_edge[slot];
        if (distance == 2) spacing_seen[0]++;
        else if (distance == 4) spacing_seen[1]++;
        else if (distance == 6) spacing_seen[2]++;
        else if (distance >= 8 && distance < 64) spacing_seen[3]++;
        if (first_transfer_after_reset < 0) first_transfer_after_reset = clk_edge;
        if (apply_descriptor(desc_queue[0].data, clk_edge, primary, alternate)) begin
          expected.push_back('{primary, alternate, clk_edge, in_burst});
          note_probe(desc_queue[0], primary);
        end
      end
      void'(desc_queue.pop_front());
      last_transfer_edge = clk_edge;
      desc_valid         = 0;
    end

    // Ready checks
    if (clk_edge >= core_e1 + 1) ready_defined = 1;
    if (desc_ready && ready_before) fail("desc_ready high in two consecutive cycles");
    if (core_blocked && desc_ready) begin
      if (core_release_edge < 0) begin
        if (clk_edge >= core_e1 + 1) fail($sformatf("desc_ready high at E1 + %0d", clk_edge - core_e1));
      end else begin
        if (clk_edge - core_release_edge < SWEEP_CYCLES) begin
          fail($sformatf("desc_ready high %0d cycles after the core reset, before the sweep", clk_edge - core_release_edge));
        end
        core_blocked    = 0;
        core_ready_edge = clk_edge + 1;
        first_transfer_after_reset = -1;
      end
    end
    ready_before = ready_defined && desc_ready;

    // Next offer, held until taken
    if (desc_queue.size() > 0 && (desc_valid || clk_edge + 1 >= last_transfer_edge + desc_queue[0].gap)) begin
      desc_valid = 1;
      desc_data  = desc_queue[0].data;
    end else begin
      desc_valid = 0;
    end
    taking = desc_valid && desc_ready;
  end

  // ----------------------------------------------------------------------
  // Probes of the node cases
  // ----------------------------------------------------------------------

  bit case_separating [int];

  function automatic void note_probe(offer_t offer, logic [31:0] primary);
    logic [9:0] result;
    result = {primary[25], primary[18:16], primary[24:19]};
    if (offer.has_file && result !== offer.file_result) begin
      fail($sformatf("model result %03h for tag %04h, tests/cases_final expects %03h",
                     result, primary[15:0], offer.file_result));
    end
    if (offer.separation_case >= 0
        && bench_final_pkg::classify_raw(last_engine, last_values) !== result) begin
      case_separating[offer.separation_case] = 1;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Verdict monitor
  // ----------------------------------------------------------------------

  localparam int BURSTS = 8;

  int     verdicts_seen   = 0;
  int     max_latency     = 0;
  int     burst_verdicts  = 0;
  longint burst_first     = -1;
  longint burst_last      = -1;
  bit     check_files     = 0;
  int     changed_verdicts = 0;

  // Figures of each numbered burst
  int     burst_count       [BURSTS] = '{default: 0};
  int     burst_unknown     [BURSTS] = '{default: 0};
  int     burst_max_latency [BURSTS] = '{default: 0};
  longint burst_first_edge  [BURSTS] = '{default: -1};
  longint burst_last_edge   [BURSTS] = '{default: -1};

  always @(negedge clk) begin
    expect_t     head;
    int          latency;
    logic [31:0] from_file;

    if (flush_edge >= 0 && clk_edge >= flush_edge) begin
      expected.delete();
      flush_edge = -1;
      bench_final_pkg::verdicts = 0;
    end
    if (clk_edge >= core_e1 + 3) verdict_defined = 1;
    if (verdict_defined && verdict_valid) begin
      if (core_blocked && core_e1 >= 0 && clk_edge >= core_e1 + 3) begin
        fail($sformatf("verdict_valid high at E1 + %0d", clk_edge - core_e1));
      end else if (expected.size() == 0) begin
        fail($sformatf("unexpected verdict %08h", verdict_data));
      end else begin
        head    = expected.pop_front();
        latency = int'(clk_edge - head.trigger_edge);
        verdicts_seen++;
        bench_final_pkg::verdicts++;
        if (verdict_data !== head.primary && verdict_data !== head.alternate) begin
          fail($sformatf("verdict %08h, expected %08h (tag %04h, trigger at edge %0d)",
                         verdict_data, head.primary, head.primary[15:0], head.trigger_edge));
        end
        if (latency > max_latency) max_latency = latency;
        if (latency > LATENCY_BOUND) fail($sformatf("latency %0d cycles for tag %04h", latency, head.primary[15:0]));
        if (head.burst != 0) begin
          if (burst_first < 0) burst_first = clk_edge;
          burst_last = clk_edge;
          burst_verdicts++;
          if (burst_first_edge[head.burst] < 0) burst_first_edge[head.burst] = clk_edge;
          burst_last_edge[head.burst] = clk_edge;
          burst_count[head.burst]++;
          if (verdict_data[25]) burst_unknown[head.burst]++;
          if (latency > burst_max_latency[head.burst]) burst_max_latency[head.burst] = latency;
        end
        if (check_files) begin
          if (file_verdicts.size() == 0) fail("more verdicts than tests/cases/workload_verdicts.hex holds");
          else begin
            from_file = file_verdicts.pop_front();
            if (verdict_data !== from_file) begin
              changed_verdicts++;
              fail($sformatf("verdict %08h, generated file expects %08h", verdict_data, from_file));
            end
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------------

  task automatic core_reset_assert();
    @(negedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n             = 0;
    core_e1           = clk_edge + 1;
    core_blocked      = 1;
    core_release_edge = -1;
    flush_edge        = core_e1 + 3;
    bench_final_pkg::core_reset();
    verdicts_seen     = 0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n             = 1;
    core_release_edge = clk_edge + 1;
  endtask

  task automatic wait_core_ready();
    int guard;
    guard = 0;
    while (core_blocked && guard < 3 * SWEEP_CYCLES) begin
      @(negedge clk);
      guard++;
    end
    if (core_blocked) fail("desc_ready never rose after the core reset");
  endtask

  // ----------------------------------------------------------------------
  // Ring monitor
  // ----------------------------------------------------------------------

  logic [79:0] ring_rx [$];
  logic [79:0] rx_frame     = '0;
  int          rx_count     = 0;
  bit          ring_blocked = 1;
  longint      ring_r1      = 1;
  longint      ring_release = -1;
  bit          ring_abort   = 0;
  event        ring_sampled;

  always @(negedge ring_clk) begin
    if (ring_blocked && ring_release < 0) begin
      if (ring_edge >= ring_r1 + 1 && ring_in_ready) fail($sformatf("ring_in_ready high at R1 + %0d", ring_edge - ring_r1));
      if (ring_edge >= ring_r1 + 3 && ring_out_valid) fail($sformatf("ring_out_valid high at R1 + %0d", ring_edge - ring_r1));
    end
    if (ring_blocked && ring_release >= 0 && ring_in_ready) ring_blocked = 0;

    if (ring_blocked) begin
      rx_count = 0;
    end else if (ring_out_valid) begin
      rx_frame = {rx_frame[71:0], ring_out_data};
      rx_count++;
      if (rx_count == 10) begin
        ring_rx.push_back(rx_frame);
        rx_count = 0;
      end
    end
    -> ring_sampled;
  end

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n   = 0;
    ring_r1      = ring_edge + 1;
    ring_blocked = 1;
    ring_release = -1;
    ring_abort   = 1;
  endtask

  task automatic ring_reset_release();
    @(negedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n   = 1;
    ring_release = ring_edge + 1;
  endtask

  task automatic wait_ring_ready();
    int guard;
    guard = 0;
    while (ring_blocked && guard < 100) begin
      @(negedge ring_clk);
      guard++;
    end
    if (ring_blocked) fail("ring_in_ready never rose after the ring reset");
    ring_rx.delete();
    ring_abort = 0;
  endtask

  // ----------------------------------------------------------------------
  // Ring master
  // ----------------------------------------------------------------------

  bit ring_tag     = 0;
  int ring_max_gap = 0;

  function automatic logic [79:0] make_frame(int hop, bit broadcast, int opcode, int address,
                                             logic [39:0] data);
    return {hop[7:0], broadcast, ring_tag, 2'b00, opcode[3:0], address[15:0], data, 8'h00};
  endfunction

  function automatic int frame_status(logic [79:0] frame);
    return int'(frame[7:0]);
  endfunction

  function automatic logic [39:0] frame_data(logic [79:0] frame);
    return frame[47:8];
  endfunction

  int ring_bytes_taken = 0;

  // Must be entered at a falling ring_clk edge. A fall of ring_in_ready
  // after byte 0 has been taken abandons the frame, and the whole frame is
  // sent again from byte 0 once ring_in_ready is high.
  task automatic ring_send(logic [79:0] frame);
    bit ready_seen;
    bit started;
    int i;
    i       = 0;
    started = 0;
    while (i < 10) begin
      if (ring_max_gap > 0) begin
        ring_in_valid = 0;
        repeat ($urandom_range(0, ring_max_gap)) @(negedge ring_clk);
      end
      ring_in_valid = 1;
      ring_in_data  = frame[79 - 8 * i -: 8];
      do begin
        ready_seen = ring_in_ready;
        @(negedge ring_clk);
        if (ring_abort) begin
          ring_in_valid = 0;
          return;
        end
        if (!ready_seen && started) begin
          i            = 0;
          started      = 0;
          ring_in_data = frame[79 -: 8];
        end
      end while (!ready_seen);
      ring_bytes_taken++;
      started = 1;
      i++;
    end
    ring_in_valid = 0;
  endtask

  task automatic ring_receive(output logic [79:0] frame, output bit ok);
    int guard;
    guard = 0;
    ok    = 0;
    frame = '0;
    while (ring_rx.size() == 0 && guard < 400 && !ring_abort) begin
      @(ring_sampled);
      guard++;
    end
    if (ring_rx.size() == 0) begin
      if (!ring_abort) fail("no frame returned from the ring");
      return;
    end
    frame = ring_rx.pop_front();
    ok    = 1;
  endtask

  // Answer of a frame sent into the ring, checked field by field
  task automatic check_answer(logic [79:0] sent, logic [79:0] answer, int status,
                              bit check_data, logic [39:0] data, string what);
    logic [7:0] hop;
    hop = sent[79:72] - 8'd5;
    if (answer[79:72] !== hop)   fail($sformatf("%s: hop byte %02h, expected %02h", what, answer[79:72], hop));
    if (answer[71:48] !== sent[71:48]) fail($sformatf("%s: command or address changed to %06h", what, answer[71:48]));
    if (frame_status(answer) != status) fail($sformatf("%s: status %0d, expected %0d", what, frame_status(answer), status));
    if (check_data && frame_data(answer) !== data) fail($sformatf("%s: data %010h, expected %010h", what, frame_data(answer), data));
    if (!check_data && frame_data(answer) !== frame_data(sent)) fail($sformatf("%s: data changed to %010h", what, frame_data(answer)));
  endtask

  // Sends a command, and its repeat at once, until the answer is final.
  // The first answer of a new command must be BUSY unless final_status
  // allows an immediate answer.
  // Falling ring_clk edge at which the last command ended, so that a
  // command that follows at once starts there
  realtime ring_free_time = -1.0;

  // A node write lands about one clk cycle later for each level below the
  // root, so its repeat is held back one ring_clk cycle from level 3 and
  // two from level 13, to find the write done
  task automatic node_write_holdback(logic [79:0] frame);
    if (frame[67:64] == 4'(NODE_WRITE)) repeat ((int'(frame[59:56]) + 7) / 10) @(negedge ring_clk);
  endtask

  task automatic ring_command(input logic [79:0] frame, input int final_status,
                              input bit check_data, input logic [39:0] data,
                              input string what, output logic [79:0] answer, output bit ok,
                              input bit any_data = 0);
    logic [79:0] first;
    int          tries;
    bit          received;
    ok = 0;
    if ($realtime != ring_free_time) @(negedge ring_clk);
    ring_send(frame);
    node_write_holdback(frame);
    ring_send(frame);
    ring_receive(first, received);
    if (!received) return;
    if (frame_status(first) != ST_BUSY && frame_status(first) != final_status) begin
      fail($sformatf("%s: first answer status %0d", what, frame_status(first)));
    end
    if (frame_status(first) == ST_BUSY) check_answer(frame, first, ST_BUSY, 0, '0, what);
    ring_receive(answer, received);
    if (!received) return;
    tries = 0;
    while (frame_status(answer) == ST_BUSY && tries < 200 && !ring_abort) begin
      ring_send(frame);
      ring_receive(answer, received);
      if (!received) return;
      tries++;
    end
    if (ring_abort) return;
    if (any_data) check_answer(frame, answer, final_status, 1, frame_data(answer), what);
    else check_answer(frame, answer, final_status, check_data && final_status == ST_DONE, data, what);
    ring_tag       = ~ring_tag;
    ok             = 1;
    ring_free_time = $realtime;
  endtask

  // Commands go through one server process, so that the command sequence
  // is elaborated once and not at every call.
  typedef struct {
    logic [79:0] frame;
    int          final_status;
    bit          check_data;
    logic [39:0] data;
    string       what;
    bit          quick;
    int          capture;
  } ring_request_t;

  ring_request_t ring_requests [$];
  int            requests_issued = 0;
  int            requests_done   = 0;
  int            stream_retries  = 0;

  // Data of answered reads, by the index that the request names
  logic [39:0]   captured [int];

  function automatic void keep_answer(ring_request_t request, logic [79:0] answer);
    if (request.capture >= 0) captured[request.capture] = frame_data(answer);
  endfunction

  // Answers of streamed commands, both passes of each. A repeat that is
  // still BUSY puts the command on the retry list.
  task automatic stream_answers(inout ring_request_t sent [$], inout ring_request_t retry [$],
                                input bit all);
    ring_request_t request;
    logic [79:0]   first;
    logic [79:0]   second;
    bit            received;
    while (sent.size() > 0 && (all || ring_rx.size() >= 2)) begin
      request = sent.pop_front();
      ring_receive(first, received);
      if (received) ring_receive(second, received);
      if (!received) return;
      if (frame_status(first) != ST_BUSY && frame_status(first) != ST_DONE) begin
        fail($sformatf("%s: first answer status %0d", request.what, frame_status(first)));
      end
      if (frame_status(second) == ST_BUSY) begin
        retry.push_back(request);
      end else if (request.capture >= 0 && !request.check_data) begin
        check_answer(request.frame, second, request.final_status, 1, frame_data(second), request.what);
        keep_answer(request, second);
      end else begin
        check_answer(request.frame, second, request.final_status, request.check_data, request.data,
                     request.what);
        keep_answer(request, second);
      end
    end
  endtask

  // Quick commands are sent back to back, each with its repeat, without
  // waiting for the answers. Only commands that can run twice without
  // harm are streamed, so a command whose repeat found it still running
  // is simply sent again on its own afterwards.
  task automatic stream_commands();
    ring_request_t request;
    ring_request_t sent  [$];
    ring_request_t retry [$];
    logic [79:0]   answer;
    int            count;
    bit            ok;
    count = 0;
    if ($realtime != ring_free_time) @(negedge ring_clk);
    while (ring_requests.size() > 0 && ring_requests[0].quick && retry.size() == 0 && !ring_abort) begin
      request = ring_requests.pop_front();
      request.frame[70] = ring_tag;
      ring_tag = ~ring_tag;
      ring_send(request.frame);
      node_write_holdback(request.frame);
      ring_send(request.frame);
      sent.push_back(request);
      count++;
      stream_answers(sent, retry, 0);
    end
    stream_answers(sent, retry, 1);
    foreach (retry[i]) begin
      stream_retries++;
      retry[i].frame[70] = ring_tag;
      ring_command(retry[i].frame, retry[i].final_status, retry[i].check_data, retry[i].data,
                   retry[i].what, answer, ok, retry[i].capture >= 0 && !retry[i].check_data);
      if (ok) keep_answer(retry[i], answer);
    end
    requests_done += count;
    ring_free_time = $realtime;
  endtask

  initial begin
    ring_request_t request;
    logic [79:0]   answer;
    bit            ok;
    forever begin
      wait (ring_requests.size() > 0);
      request = ring_requests[0];
      if (request.quick) begin
        stream_commands();
      end else begin
        ring_command(request.frame, request.final_status, request.check_data, request.data,
                     request.what, answer, ok, request.capture >= 0 && !request.check_data);
        if (ok) keep_answer(request, answer);
        void'(ring_requests.pop_front());
        requests_done++;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Bench state shared by the steps
  // ----------------------------------------------------------------------

  int          traffic_time  = 0;
  int          next_tag      = 1;
  bit          ring_stream   = 0;
  logic [47:0] ensemble [0:MAX_ENSEMBLE - 1];
  int          ensemble_size = 0;
  bit          slot_opened [SLOTS];

  // ----------------------------------------------------------------------
  // Counter preload
  // ----------------------------------------------------------------------

  // Only flow_classifier_saturation_tb answers a request, by a deposit into
  // the counter that stop and address name. This bench alone never
  // answers, so the saturation run fails in it.
  int          preload_stop     = 0;
  int          preload_address  = 0;
  logic [15:0] preload_value    = '0;
  int          preload_requests = 0;
  int          preload_answers  = 0;

  // The steps and tests are methods of a class because Verilator inlines
  // every module task into its caller, and one process holding all tests
  // then compiles for many minutes. Class methods stay separate functions.
  class bench_steps;

    task automatic ring_expect_frame(logic [79:0] frame, int final_status, bit check_data,
                                     logic [39:0] read_data, string what);
      int ticket;
      ring_sync();
      ring_requests.push_back('{frame, final_status, check_data, read_data, what, 0, -1});
      requests_issued++;
      ticket = requests_issued;
      wait (requests_done >= ticket);
    endtask

    task automatic ring_expect(int hop, bit broadcast, int opcode, int address, logic [39:0] data,
                               int final_status, bit check_data, logic [39:0] read_data, string what);
      ring_sync();
      ring_expect_frame(make_frame(hop, broadcast, opcode, address, data), final_status,
                        check_data, read_data, what);
    endtask

    // A command that may run twice without harm, streamed with its
    // neighbours. The caller goes on at once and waits with ring_sync.
    function automatic void ring_post(int hop, bit broadcast, int opcode, int address, logic [39:0] data,
                                      bit check_data, logic [39:0] read_data, string what,
                                      int capture = -1);
      ring_requests.push_back('{make_frame(hop, broadcast, opcode, address, data), ST_DONE,
                                check_data, read_data, what, 1, capture});
      requests_issued++;
    endfunction

    // Reads a register whose value the bench only learns, streamed
    function automatic void post_capture(int stop, int address, int capture, string what);
      ring_post(stop, 0, REG_READ, address, 40'h5A5A5A5A5A, 0, '0, what, capture);
    endfunction

    // Reads a register on its own and returns what it holds
    task automatic read_value(int stop, int address, output logic [39:0] value, input string what);
      int ticket;
      ring_sync();
      ring_requests.push_back('{make_frame(stop, 0, REG_READ, address, 40'h5A5A5A5A5A), ST_DONE,
                                0, '0, what, 0, 1 << 30});
      requests_issued++;
      ticket = requests_issued;
      wait (requests_done >= ticket);
      value = captured.exists(1 << 30) ? captured[1 << 30] : '1;
      captured.delete(1 << 30);
    endtask

    task automatic ring_sync();
      wait (requests_done >= requests_issued);
    endtask

    task automatic read_register(int stop, int address, logic [39:0] value, string what);
      ring_expect(stop, 0, REG_READ, address, 40'h5A5A5A5A5A, ST_DONE, 1, value, what);
    endtask

    function automatic void post_read(int stop, int address, logic [39:0] value, string what);
      ring_post(stop, 0, REG_READ, address, 40'h5A5A5A5A5A, 1, value, what);
    endfunction

    function automatic void note_register_write(int stop, int address, logic [39:0] value);
      if (stop == 0 && address >= A_REC_FLIP && address < A_REC_FLIP + 4) begin
        bench_final_pkg::record_flip[address - A_REC_FLIP] = value[38:0];
      end
      if (stop > 0 && address == A_NODE_FLIP) bench_final_pkg::node_flip[stop - 1] = value[33:0];
    endfunction

    task automatic write_register(int stop, int address, logic [39:0] value, string what);
      ring_expect(stop, 0, REG_WRITE, address, value, ST_DONE, 0, '0, what);
      note_register_write(stop, address, value);
    endtask

    // A repeated register write leaves the same value, so it may be streamed
    function automatic void post_write(int stop, int address, logic [39:0] value, string what);
      ring_post(stop, 0, REG_WRITE, address, value, 0, '0, what);
      note_register_write(stop, address, value);
    endfunction

    function automatic bit any_flip_armed();
      for (int e = 0; e < ENGINES; e++) if (node_flip[e] != '0) return 1;
      return 0;
    endfunction

    // Skips a write that would leave every engine's word as it is
    task automatic update_node(int level, int address, logic [26:0] fields);
      bit same;
      same = 1;
      for (int e = 0; e < ENGINES; e++) begin
        if (!node_set[e][level][address] || node_flip[e] != '0
            || node_word[e][level][address] !== stored_node(fields)) same = 0;
      end
      if (!same) post_node(level, address, fields);
    endtask

    task automatic write_node(int level, int address, logic [26:0] fields);
      ring_expect(0, 1, NODE_WRITE, level << 8 | address, {13'd0, fields}, ST_DONE, 0, '0,
                  $sformatf("node write %0d/%0d", level, address));
      for (int e = 0; e < ENGINES; e++) bench_final_pkg::node_write(e, level, address, fields);
    endtask

    // A broadcast node write with no mask armed stores the same word when
    // it runs twice, so it is streamed. With a mask armed it is sent on its
    // own, because a second run would store the clean word.
    task automatic post_node(int level, int address, logic [26:0] fields);
      if (any_flip_armed()) begin
        write_node(level, address, fields);
        return;
      end
      ring_post(0, 1, NODE_WRITE, level << 8 | address, {13'd0, fields}, 0, '0,
                $sformatf("node write %0d/%0d", level, address));
      for (int e = 0; e < ENGINES; e++) bench_final_pkg::node_write(e, level, address, fields);
    endtask

    // A node write that stores an error in engine 0 alone, streamed behind
    // its mask. Without traffic each write lands before its repeat comes,
    // so neither command is sent a third time, which would store the clean
    // word.
    function automatic void post_engine0_error(int level, int address, logic [26:0] fields, logic [33:0] mask);
      post_write(1, A_NODE_FLIP, {6'b0, mask}, $sformatf("NODE_FLIP for %0d/%0d", level, address));
      ring_post(0, 1, NODE_WRITE, level << 8 | address, {13'd0, fields}, 0, '0,
                $sformatf("node write %0d/%0d with an error in engine 0", level, address));
      for (int e = 0; e < ENGINES; e++) bench_final_pkg::node_write(e, level, address, fields);
    endfunction

    // ----------------------------------------------------------------------
    // Expected registers
    // ----------------------------------------------------------------------

    function automatic logic [39:0] top_id();
      return {8'h00, 16'hCF70, 8'(REVISION), 8'(TREE_DEPTH)};
    endfunction

    function automatic logic [39:0] engine_id();
      return {8'h00, 16'hCF7E, 8'(REVISION), 8'(TREE_DEPTH)};
    endfunction

    function automatic void post_engine_counters(int e, string when);
      post_read(e + 1, A_VECTORS,     40'(vectors[e] & 64'hFFFFFFFF), $sformatf("%s engine %0d VECTORS", when, e));
      post_read(e + 1, A_NODE_UNCORR, 40'(node_uncorrectable[e]),     $sformatf("%s engine %0d NODE_UNCORRECTABLE", when, e));
      post_read(e + 1, A_FORMAT,      40'(format_errors[e]),          $sformatf("%s engine %0d FORMAT_ERRORS", when, e));
      post_read(e + 1, A_NODE_CORR,   40'(node_corrected[e]),         $sformatf("%s engine %0d NODE_CORRECTED", when, e));
    endfunction

    task automatic check_counters(string when);
      ring_sync();
      post_read(0, A_DESCRIPTORS, 40'(descriptors & 64'hFFFFFFFF), {when, " DESCRIPTORS"});
      post_read(0, A_TRIGGERS,    40'(triggers & 64'hFFFFFFFF),    {when, " TRIGGERS"});
      post_read(0, A_VERDICTS,    40'(bench_final_pkg::verdicts & 64'hFFFFFFFF), {when, " VERDICTS"});
      post_read(0, A_CORRECTED,   40'(rec_corrected),              {when, " REC_CORRECTED"});
      post_read(0, A_UNCORRECT,   40'(rec_uncorrectable),          {when, " REC_UNCORRECTABLE"});
      for (int e = 0; e < ENGINES; e++) post_engine_counters(e, when);
      ring_sync();
    endtask

    task automatic check_engine_counters(int engine, string when);
      ring_sync();
      post_engine_counters(engine, when);
      ring_sync();
    endtask

    task automatic check_flip_registers(string when);
      ring_sync();
      for (int n = 0; n < 4; n++) begin
        post_read(0, A_REC_FLIP + n, {1'b0, record_flip[n]}, $sformatf("%s REC_FLIP%0d", when, n));
      end
      for (int e = 0; e < ENGINES; e++) begin
        post_read(e + 1, A_NODE_FLIP, {6'b0, node_flip[e]}, $sformatf("%s engine %0d NODE_FLIP", when, e));
      end
      ring_sync();
    endtask

    // ----------------------------------------------------------------------
    // Traffic
    // ----------------------------------------------------------------------

    function automatic int pick_protocol();
      int choices [6] = '{6, 6, 17, 17, 1, 47};
      return choices[$urandom_range(0, 5)];
    endfunction

    function automatic logic [111:0] packet(int slot, bit start, int protocol, int src_port,
                                            int dst_port, int tag);
      int length;
      traffic_time = (traffic_time + $urandom_range(1, 300)) & 16'hFFFF;
      length = ($urandom_range(0, 1) == 1) ? $urandom_range(40, 200) : $urandom_range(200, 1518);
      return make_descriptor(slot, start, protocol, src_port, dst_port, length, traffic_time, tag);
    endfunction

    task automatic push(logic [111:0] data, int gap);
      desc_queue.push_back('{data, gap, '0, 0, -1});
    endtask

    task automatic push_probe(logic [111:0] data, int gap, logic [9:0] file_result, bit has_file,
                              int separation_case);
      desc_queue.push_back('{data, gap, file_result, has_file, separation_case});
    endtask

    // Random traffic starts each flow with a start bit, because a start-less
    // first packet gives no record and no verdict (run start_bit)
    function automatic bit first_packet(int slot);
      first_packet      = !slot_opened[slot];
      slot_opened[slot] = 1;
    endfunction

    // Pushes packets of one flow, all with the same header fields
    task automatic push_packets(int slot, int first, int count, int gap);
      int protocol;
      int src_port;
      int dst_port;
      protocol = pick_protocol();
      src_port = $urandom_range(1024, 65535);
      dst_port = $urandom_range(0, 3) == 0 ? $urandom_range(1, 1023) : $urandom_range(1024, 65535);
      for (int i = 0; i < count; i++) begin
        push(packet(slot, first && i == 0, protocol, src_port, dst_port, next_tag), gap);
        next_tag = (next_tag + 1) & 16'hFFFF;
      end
    endtask

    task automatic wait_descriptors();
      while (desc_queue.size() > 0) @(negedge clk);
    endtask

    task automatic wait_verdicts();
      int guard;
      wait_descriptors();
      guard = 0;
      while (expected.size() > 0 && guard < 4 * LATENCY_BOUND + 200) begin
        @(negedge clk);
        guard++;
      end
      if (expected.size() > 0) fail($sformatf("%0d verdicts missing", expected.size()));
      repeat (2 * LATENCY_BOUND) @(negedge clk);
    endtask

    // Feature check trees
    // Tree t gives weight 1 to class 0 when feature t equals its value, and
    // weight 7 to class 1 + t % 7 otherwise, so one wrong feature drops the
    // margin from 8 to 0. Tree 4 descends a chain of always-true nodes
    // first, so that its compare on equal values runs at level 5.
    task automatic load_feature_check(logic [127:0] values);
      logic [15:0] value;
      logic [26:0] same;
      logic [26:0] differs;
      logic [26:0] always_high;
      int          level;
      int          root;
      same        = 27'h400_0001;
      always_high = {1'b0, 3'd0, 16'd0, 7'd120};
      for (int t = 0; t < 8; t++) begin
        value   = values[16 * t +: 16];
        differs = {1'b1, 2'b00, 24'(7) << (3 * (1 + t % 7))};
        level   = 0;
        root    = t;
        if (t == 4) begin
          write_node(0, t, always_high);
          for (level = 1; level < 5; level++) write_node(level, 241, always_high);
          root = 241;
        end
        write_node(level, root, {1'b0, 3'(t), value, 7'(100 + t)});
        write_node(level + 1, 2 * (100 + t), differs);
        if (value == 16'hFFFF) begin
          write_node(level + 1, 2 * (100 + t) + 1, same);
        end else begin
          write_node(level + 1, 2 * (100 + t) + 1, {1'b0, 3'(t), value + 16'd1, 7'(110 + t)});
          write_node(level + 2, 2 * (110 + t), same);
          write_node(level + 2, 2 * (110 + t) + 1, differs);
        end
      end
    endtask

    // Sends d as the trigger of engine 0, behind the feature check trees
    // for its expected vector
    task automatic checked_trigger(logic [111:0] d, int spare_slot);
      wait_descriptors();
      while (bench_final_pkg::pointer != 0) begin
        push_packets(spare_slot, 1, 4, 2);
        spare_slot++;
        wait_descriptors();
      end
      load_feature_check(predicted_values(d));
      push(d, 2);
      wait_verdicts();
    endtask

    task automatic run_probe_flows(int count, int first_slot);
      logic [111:0] probes [0:MAX_TRAFFIC - 1];
      logic [111:0] d;
      for (int i = 0; i < MAX_TRAFFIC; i++) probes[i] = '1;
      $readmemh("tests/cases/probe_flows.hex", probes);
      for (int i = 0; i < 4 * count && probes[i] !== '1; i++) begin
        d         = probes[i];
        d[10:0]   = 11'(first_slot + i / 4);
        d[99:84]  = 16'(next_tag);
        next_tag  = (next_tag + 1) & 16'hFFFF;
        push(d, 2);
      end
      wait_verdicts();
    endtask

    // ----------------------------------------------------------------------
    // Bring-up
    // ----------------------------------------------------------------------

    task automatic load_ensemble(string name);
      for (int i = 0; i < MAX_ENSEMBLE; i++) ensemble[i] = '1;
      $readmemh(name, ensemble);
      ensemble_size = 0;
      while (ensemble_size < MAX_ENSEMBLE && ensemble[ensemble_size] !== '1) begin
        post_node(int'(ensemble[ensemble_size][47:40]), int'(ensemble[ensemble_size][39:32]),
                  ensemble[ensemble_size][26:0]);
        ensemble_size++;
      end
      ring_sync();
      if (ensemble_size == 0) fail($sformatf("%s holds no node writes", name));
    endtask

    // Node writes of a generated file, {level, address, fields} a line
    task automatic load_node_file(string name, output logic [47:0] writes [$]);
      logic [47:0] lines [0:MAX_ENSEMBLE - 1];
      writes.delete();
      for (int i = 0; i < MAX_ENSEMBLE; i++) lines[i] = '1;
      $readmemh(name, lines);
      for (int i = 0; i < MAX_ENSEMBLE && lines[i] !== '1; i++) begin
        writes.push_back(lines[i]);
        post_node(int'(lines[i][47:40]), int'(lines[i][39:32]), lines[i][26:0]);
      end
      ring_sync();
      if (writes.size() == 0) fail($sformatf("%s holds no node writes", name));
    endtask

    // Runs that check records, resets and the ring load the compact
    // ensemble, which takes a fifth of the ring time of the full one
    task automatic bring_up(string ensemble_file = "tests/cases/ensemble.hex");
      bench_final_pkg::core_reset();
      bench_final_pkg::ring_reset();
      for (int e = 0; e < ENGINES; e++)
        for (int l = 0; l < 16; l++)
          for (int a = 0; a < 256; a++) node_set[e][l][a] = 0;
      for (int s = 0; s < SLOTS; s++) slot_opened[s] = 0;
      repeat (6) @(negedge ring_clk);
      ring_reset_release();
      core_reset_release();
      wait_ring_ready();
      load_ensemble(ensemble_file);
      wait_core_ready();
      read_register(0, A_STATUS, 40'd1, "STATUS after the sweep");
    endtask

    // ----------------------------------------------------------------------
    // Burst figures
    // ----------------------------------------------------------------------

    function automatic int burst_rate();
      if (burst_verdicts < 2) return 0;
      return int'((longint'(burst_verdicts) * 1000) / (burst_last - burst_first + 2));
    endfunction

    // Three packets of each flow, at random spacing unless a gap is given
    task automatic open_flows(int flows, int first_slot, output int slots [$], input int gap = 0);
      slots.delete();
      for (int i = 0; i < flows; i++) slots.push_back(first_slot + i);
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < flows; i++) push_packets(slots[i], round == 0, 1, (gap > 0) ? gap : $urandom_range(2, 6));
      end
      wait_descriptors();
    endtask

    task automatic burst_flows(int slots [$]);
      in_burst = 1;
      foreach (slots[i]) push_packets(slots[i], 0, 1, 2);
      wait_descriptors();
      in_burst = 0;
    endtask

    task automatic check_burst(int triggers_sent, string what);
      if (burst_verdicts != triggers_sent) fail($sformatf("%s: %0d burst verdicts for %0d triggers", what, burst_verdicts, triggers_sent));
      if (burst_rate() < 500) fail($sformatf("%s: %0d verdicts per 1,000 cycles", what, burst_rate()));
    endtask

    // ======================================================================
    // Tests
    // ======================================================================

    // ----------------------------------------------------------------------
    // workload
    // ----------------------------------------------------------------------

    task automatic test_workload();
      logic [111:0] opening [0:MAX_TRAFFIC - 1];
      logic [111:0] burst   [0:MAX_TRAFFIC - 1];
      logic [31:0]  verdict_file [0:MAX_TRAFFIC - 1];
      logic [33:0]  masks [ENGINES];
      logic [26:0]  root0;
      int           triggers_sent;
      int           second_sent;
      longint       corrected_sum;
      longint       uncorrectable_sum;
      int           rates [2];

      for (int i = 0; i < MAX_TRAFFIC; i++) begin
        opening[i]      = '1;
        burst[i]        = '1;
        verdict_file[i] = '1;
      end
      $readmemh("tests/cases/workload_open.hex", opening);
      $readmemh("tests/cases/workload_burst.hex", burst);
      $readmemh("tests/cases/workload_verdicts.hex", verdict_file);
      for (int i = 0; i < MAX_TRAFFIC && verdict_file[i] !== '1; i++) file_verdicts.push_back(verdict_file[i]);

      bring_up();
      root0 = node_fields(0, 0);

      // Opening packets
      for (int i = 0; i < MAX_TRAFFIC && opening[i] !== '1; i++) push(opening[i], $urandom_range(2, 5));

      // A single-bit error in a different field of the root in each engine
      masks = '{34'h1 << 14, 34'h1 << 24, 34'h1 << 0, 34'h1 << 33};
      for (int e = 0; e < ENGINES; e++) post_write(e + 1, A_NODE_FLIP, {6'b0, masks[e]}, $sformatf("engine %0d NODE_FLIP", e));
      for (int e = 0; e < ENGINES; e++) post_read(e + 1, A_NODE_FLIP, {6'b0, masks[e]}, $sformatf("engine %0d NODE_FLIP read back", e));
      ring_sync();
      write_node(0, 0, root0);
      for (int e = 0; e < ENGINES; e++) post_read(e + 1, A_NODE_FLIP, '0, $sformatf("engine %0d NODE_FLIP after the write", e));
      ring_expect(0, 1, REG_WRITE, A_NODE_CORR, '0, ST_DONE, 0, '0, "clear NODE_CORRECTED before the burst");
      for (int e = 0; e < ENGINES; e++) node_corrected[e] = 0;
      wait_descriptors();

      // Trigger burst, one every two cycles, each vector reading a
      // corrected root
      check_files   = 1;
      triggers_sent = 0;
      in_burst      = 1;
      for (int i = 0; i < MAX_TRAFFIC && burst[i] !== '1; i++) begin
        push(burst[i], 2);
        triggers_sent++;
      end
      wait_descriptors();
      in_burst = 0;
      wait_verdicts();
      check_files = 0;
      rates[0] = burst_rate();

      if (triggers_sent < 64) fail($sformatf("workload burst holds only %0d triggers", triggers_sent));
      if (file_verdicts.size() != 0) fail($sformatf("%0d verdicts of the generated file not delivered", file_verdicts.size()));
      check_burst(triggers_sent, "workload");
      for (int e = 0; e < ENGINES; e++) post_capture(e + 1, A_NODE_CORR, 100 + e, $sformatf("engine %0d NODE_CORRECTED", e));
      ring_sync();
      corrected_sum = 0;
      for (int e = 0; e < ENGINES; e++) corrected_sum += captured.exists(100 + e) ? longint'(captured[100 + e]) : 0;
      check_counters("workload");
      rewrite_clean(0, 0);

      // Second burst of the same flows, opened again, with a double-bit
      // error in the root of every engine
      burst_verdicts = 0;
      burst_first    = -1;
      burst_last     = -1;
      for (int i = 0; i < MAX_TRAFFIC && opening[i] !== '1; i++) push(opening[i], $urandom_range(2, 5));
      ring_expect(0, 1, REG_WRITE, A_NODE_FLIP, 40'h0000000180, ST_DONE, 0, '0, "broadcast NODE_FLIP, threshold bits 0 and 1");
      for (int e = 0; e < ENGINES; e++) node_flip[e] = 34'h180;
      write_node(0, 0, root0);
      for (int e = 0; e < ENGINES; e++) post_read(e + 1, A_NODE_FLIP, '0, $sformatf("engine %0d NODE_FLIP after the double-bit write", e));
      ring_expect(0, 1, REG_WRITE, A_NODE_UNCORR, '0, ST_DONE, 0, '0, "clear NODE_UNCORRECTABLE before the second burst");
      for (int e = 0; e < ENGINES; e++) node_uncorrectable[e] = 0;
      wait_descriptors();

      second_sent = 0;
      in_burst    = 2;
      for (int i = 0; i < MAX_TRAFFIC && burst[i] !== '1; i++) begin
        push(burst[i], 2);
        second_sent++;
      end
      wait_descriptors();
      in_burst = 0;
      wait_verdicts();
      rates[1] = burst_rate();
      check_burst(second_sent, "second workload burst");
      for (int e = 0; e < ENGINES; e++) post_capture(e + 1, A_NODE_UNCORR, 110 + e, $sformatf("engine %0d NODE_UNCORRECTABLE", e));
      ring_sync();
      uncorrectable_sum = 0;
      for (int e = 0; e < ENGINES; e++) uncorrectable_sum += captured.exists(110 + e) ? longint'(captured[110 + e]) : 0;
      check_counters("second workload burst");
      rewrite_clean(0, 0);

      if (corrected_sum != triggers_sent) fail($sformatf("NODE_CORRECTED sums to %0d for %0d triggers", corrected_sum, triggers_sent));
      if (burst_unknown[1] != 0) fail($sformatf("%0d unknown verdicts in the first burst", burst_unknown[1]));
      if (burst_unknown[2] != second_sent) fail($sformatf("%0d unknown verdicts of %0d in the second burst", burst_unknown[2], second_sent));
      if (uncorrectable_sum != second_sent) fail($sformatf("NODE_UNCORRECTABLE sums to %0d for %0d triggers", uncorrectable_sum, second_sent));

      $display("FIGURE verdicts_per_1000_cycles %0d", (rates[0] < rates[1]) ? rates[0] : rates[1]);
      $display("FIGURE trigger_latency_cycles %0d", (burst_max_latency[1] > burst_max_latency[2]) ? burst_max_latency[1] : burst_max_latency[2]);
      $display("FIGURE tree_depth %0d", TREE_DEPTH);
      $display("FIGURE workload_triggers %0d", triggers_sent);
      $display("FIGURE node_corrected_vectors %0d", corrected_sum);
      $display("FIGURE changed_verdicts %0d", changed_verdicts);
      $display("FIGURE unknown_verdicts %0d", burst_unknown[1]);
      $display("FIGURE double_burst_triggers %0d", second_sent);
      $display("FIGURE double_burst_unknown %0d", burst_unknown[2]);
      $display("FIGURE double_burst_uncorrectable %0d", uncorrectable_sum);
    endtask

    // ----------------------------------------------------------------------
    // same_slot
    // ----------------------------------------------------------------------

    task automatic test_same_slot();
      int slot;
      bit start;
      bring_up("tests/cases_final/compact_ensemble.hex");

      // Four packets two cycles apart
      push_packets(100, 1, 4, 2);
      wait_verdicts();

      // Two slots interleaved, four cycles apart in each
      push_packets(101, 1, 1, 20);
      push_packets(102, 1, 1, 2);
      for (int i = 0; i < 3; i++) begin
        push_packets(101, 0, 1, 2);
        push_packets(102, 0, 1, 2);
      end
      wait_verdicts();

      // Three slots interleaved, six cycles apart
      for (int i = 0; i < 4; i++) begin
        push_packets(103, i == 0, 1, 2);
        push_packets(104, i == 0, 1, 2);
        push_packets(105, i == 0, 1, 2);
      end
      wait_verdicts();

      // Eight and more cycles apart
      for (int i = 0; i < 4; i++) push_packets(106, i == 0, 1, 8 + 4 * i);
      wait_verdicts();

      // Start bits reopen a slot
      push_packets(107, 1, 2, 2);
      push_packets(107, 1, 1, 4);
      push_packets(107, 0, 2, 2);
      push_packets(107, 1, 4, 6);
      wait_verdicts();

      // Saturation: no second verdict, then a restart
      push_packets(108, 1, 9, 2);
      push_packets(109, 1, 9, 6);
      wait_verdicts();
      push_packets(108, 1, 4, 2);
      wait_verdicts();

      // Same slot mixed with others at random spacing
      for (int i = 0; i < 200; i++) begin
        slot  = $urandom_range(110, 113);
        start = $urandom_range(0, 15) == 0;
        push_packets(slot, start || first_packet(slot), 1, 2 * $urandom_range(1, 4));
      end
      wait_verdicts();

      for (int k = 0; k < 4; k++) begin
        if (spacing_seen[k] == 0) fail($sformatf("no same-slot pair at spacing class %0d (2, 4, 6, 8 and more)", k));
      end
      check_counters("same_slot");
    endtask

    // ----------------------------------------------------------------------
    // ring_burst
    // ----------------------------------------------------------------------

    task automatic test_ring_burst();
      int          slots [$];
      int          busy_in_burst;
      logic [79:0] frame;
      logic [79:0] answer;
      bit          received;
      bit          burst_over;
      int          tries;
      logic [26:0] new_leaf;
      logic [26:0] link;

      bring_up();
      open_flows(240, 300, slots);

      // Rewrite the root of tree 3 while the burst runs
      new_leaf = {1'b1, 2'b00, 3'd6, 3'd0, 3'd7, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};
      busy_in_burst = 0;
      burst_over    = 0;
      fork
        burst_flows(slots);
        begin
          repeat (60) @(negedge clk);
          alternate_active  = 1;
          alternate_level   = 0;
          alternate_address = 3;
          alternate_fields  = new_leaf;
          frame = make_frame(0, 1, NODE_WRITE, 3, {13'd0, new_leaf});
          @(negedge ring_clk);
          ring_send(frame);
          tries = 0;
          do begin
            ring_send(frame);
            ring_receive(answer, received);
            if (!received) break;
            if (in_burst) begin
              if (frame_status(answer) != ST_BUSY) fail($sformatf("node write answered %0d during the burst", frame_status(answer)));
              else busy_in_burst++;
            end
            tries++;
          end while (frame_status(answer) == ST_BUSY && tries < 400);
          ring_receive(answer, received);
          if (received && frame_status(answer) != ST_DONE && frame_status(answer) != ST_BUSY) begin
            fail($sformatf("node write after the burst answered %0d", frame_status(answer)));
          end
          while (received && frame_status(answer) == ST_BUSY && tries < 400) begin
            ring_send(frame);
            ring_receive(answer, received);
            tries++;
          end
          if (frame_status(answer) != ST_DONE) fail("node write issued during the burst never answered DONE");
          ring_tag = ~ring_tag;
          for (int e = 0; e < ENGINES; e++) bench_final_pkg::node_write(e, 0, 3, new_leaf);
          alternate_active = 0;
        end
      join
      wait_verdicts();
      if (busy_in_burst < 2) fail($sformatf("only %0d BUSY answers during the burst", busy_in_burst));
      check_burst(slots.size(), "ring_burst");

      // New subtree under tree 5, then verdicts that use it
      write_node(1, 250, {1'b1, 2'b00, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd5, 3'd0});
      write_node(1, 251, {1'b1, 2'b00, 3'd7, 3'd0, 3'd0, 3'd4, 3'd0, 3'd0, 3'd0, 3'd0});
      link = {1'b0, 3'd4, 16'd600, 7'd125};
      write_node(0, 5, link);
      for (int i = 0; i < 24; i++) push_packets(600 + i, 1, 4, 2);
      wait_verdicts();
      check_counters("ring_burst");

      // Rewrite of a stored error at the full rate
      full_rate_rewrite();

      // Broadcast write behind a busy node loader
      for (int round = 0; round < 17; round++) broadcast_behind_loader(round, 100 + 260 * (round % 2));
      status_never_lowered();
      check_counters("broadcast behind a busy loader");
    endtask

    // The root of tree 0 holds the error of worked case 2, every record is
    // brought to count three, and the clean rewrite of the root is sent as
    // the burst of fourth packets starts. The write must wait for the end
    // of the burst, so every vector of the burst meets the stored error.
    task automatic full_rate_rewrite();
      logic [26:0] root0;
      logic [79:0] frame;
      logic [79:0] answer;
      bit          received;
      int          busy_seen;
      int          tries;
      longint      sent_edge;
      longint      done_edge;
      longint      last_trigger;
      longint      corrected;

      wait_verdicts();
      root0 = node_fields(0, 0);
      store_error(-1, 0, 0, 34'h1 << 14, "full-rate burst");
      ring_expect(0, 1, REG_WRITE, A_NODE_CORR, '0, ST_DONE, 0, '0, "clear NODE_CORRECTED before the full-rate burst");
      for (int e = 0; e < ENGINES; e++) node_corrected[e] = 0;
      for (int n = 0; n < 3; n++) begin
        for (int s = 0; s < SLOTS; s++) push_packets(s, n == 0, 1, 2);
      end
      wait_descriptors();

      burst_verdicts = 0;
      burst_first    = -1;
      burst_last     = -1;
      busy_seen      = 0;
      done_edge      = -1;
      fork
        begin
          in_burst = 4;
          for (int s = 0; s < SLOTS; s++) push_packets(s, 0, 1, 2);
          wait_descriptors();
          last_trigger = last_transfer_edge;
          in_burst = 0;
        end
        begin
          wait (in_burst == 4 && desc_queue.size() < SLOTS - 4);
          alternate_active  = 1;
          alternate_level   = 0;
          alternate_address = 0;
          alternate_fields  = root0;
          frame = make_frame(0, 1, NODE_WRITE, 0, {13'd0, root0});
          @(negedge ring_clk);
          sent_edge = clk_edge;
          ring_send(frame);
          tries = 0;
          do begin
            ring_send(frame);
            ring_receive(answer, received);
            if (!received) break;
            if (frame_status(answer) == ST_BUSY) busy_seen++;
            tries++;
          end while (frame_status(answer) == ST_BUSY && tries < 400);
          ring_receive(answer, received);
          while (received && frame_status(answer) == ST_BUSY && tries < 400) begin
            ring_send(frame);
            ring_receive(answer, received);
            tries++;
          end
          if (!received || frame_status(answer) != ST_DONE) fail("rewrite of the root during the full-rate burst never answered DONE");
          done_edge = clk_edge;
          ring_tag = ~ring_tag;
        end
      join
      for (int e = 0; e < ENGINES; e++) bench_final_pkg::node_write(e, 0, 0, root0);
      alternate_active = 0;
      wait_verdicts();

      if (done_edge < last_trigger) fail("rewrite of the root answered DONE during the full-rate burst");
      if (busy_seen < 2) fail($sformatf("only %0d BUSY answers to the rewrite during the full-rate burst", busy_seen));
      if (done_edge - sent_edge > 4100 + 600) fail($sformatf("rewrite answered DONE %0d cycles after it was sent", done_edge - sent_edge));
      check_burst(SLOTS, "full-rate burst");
      corrected = sum_of(node_corrected);
      if (corrected != SLOTS) fail($sformatf("model counts %0d corrected vectors of %0d", corrected, SLOTS));
      check_counters("full-rate burst");

      // After the rewrite nothing is counted
      flows_on_every_engine(600, 2);
      if (sum_of(node_corrected) != corrected) fail("vectors counted after the rewrite of the root");
      check_counters("after the full-rate rewrite");
    endtask

    // ----------------------------------------------------------------------
    // Armed node writes across resets
    // ----------------------------------------------------------------------

    // NODE_FLIP of engine 0 armed, then a broadcast node write of the root
    // of tree 1 held BUSY by a burst, then a reset of one domain delay
    // ring_clk cycles after the write's first byte
    localparam logic [33:0] ARMED_MASK = 34'h1 << 14;

    task automatic hold_armed_write(int first_slot, output logic [26:0] fields, output int slots [$]);
      wait_verdicts();
      fields = node_fields(0, 1);
      open_flows(200, first_slot, slots, 2);
      write_register(1, A_NODE_FLIP, {6'b0, ARMED_MASK}, "engine 0 NODE_FLIP before the held write");
    endtask

    // After a ring reset the NODE_FLIP read-back tells whether engine 0
    // had taken the write. A taken write lands after the burst with the
    // mask, and a dropped one is sent again.
    task automatic armed_write_ring_reset(int delay, int first_slot, inout int taken, inout int dropped);
      int          slots [$];
      logic [26:0] fields;
      logic [79:0] frame;
      logic [39:0] value;
      hold_armed_write(first_slot, fields, slots);
      fork
        burst_flows(slots);
        begin
          repeat (20) @(negedge clk);
          frame = make_frame(0, 1, NODE_WRITE, 1, {13'd0, fields});
          @(negedge ring_clk);
          fork
            ring_send(frame);
            begin
              repeat (delay) @(negedge ring_clk);
              ring_reset_assert();
              if (!in_burst) fail("burst over before the ring reset");
            end
          join
          ring_tag = ~ring_tag;
          bench_final_pkg::ring_reset();
          repeat (4) @(negedge ring_clk);
          ring_reset_release();
          wait_ring_ready();
          read_value(1, A_NODE_FLIP, value, "engine 0 NODE_FLIP after the ring reset");
          if (value == '0) begin
            taken++;
            for (int e = 0; e < ENGINES; e++) bench_final_pkg::node_write(e, 0, 1, fields);
          end else if (value == {6'b0, ARMED_MASK}) begin
            dropped++;
            write_node(0, 1, fields);
          end else begin
            fail($sformatf("engine 0 NODE_FLIP reads %010h after the ring reset", value));
          end
        end
      join
      wait_verdicts();
      read_register(1, A_NODE_FLIP, '0, "engine 0 NODE_FLIP after the held write");
      flows_on_every_engine(first_slot + 210, 2);
      check_counters($sformatf("armed write, ring reset %0d cycles after its first byte", delay));
      rewrite_clean(0, 1);
    endtask

    // After a core reset the mask is written again and the write sent again
    task automatic armed_write_core_reset(int delay, int first_slot);
      int          slots [$];
      logic [26:0] fields;
      logic [79:0] frame;
      logic [79:0] answer;
      bit          received;
      hold_armed_write(first_slot, fields, slots);
      fork
        burst_flows(slots);
        begin
          repeat (20) @(negedge clk);
          frame = make_frame(0, 1, NODE_WRITE, 1, {13'd0, fields});
          @(negedge ring_clk);
          ring_send(frame);
          repeat (delay) @(negedge ring_clk);
          core_reset_assert();
          desc_queue.delete();
        end
      join
      ring_receive(answer, received);
      ring_tag = ~ring_tag;
      repeat (6) @(negedge ring_clk);
      core_reset_release();
      command_until_done(1, 0, REG_READ, A_NODE_FLIP, '0, 1, '0, "engine 0 NODE_FLIP after the core reset");
      command_until_done(1, 0, REG_WRITE, A_NODE_FLIP, {6'b0, ARMED_MASK}, 0, '0, "engine 0 NODE_FLIP armed again");
      node_flip[0] = ARMED_MASK;
      command_until_done(0, 1, NODE_WRITE, 1, {13'd0, fields}, 0, '0, "held write sent again");
      for (int e = 0; e < ENGINES; e++) bench_final_pkg::node_write(e, 0, 1, fields);
      read_register(1, A_NODE_FLIP, '0, "engine 0 NODE_FLIP after the write sent again");
      wait_core_ready();
      flows_on_every_engine(first_slot + 210, 2);
      check_counters($sformatf("armed write, core reset %0d cycles after its first byte", delay));
      rewrite_clean(0, 1);
    endtask

    // ----------------------------------------------------------------------
    // core_reset
    // ----------------------------------------------------------------------

    task automatic core_reset_once(int commands_before);
      logic [79:0] frame;
      logic [79:0] answer;
      bit          ok;
      bit          received;
      logic [26:0] root;

      // A mask that the core reset must clear, written and read back
      write_register(2, A_NODE_FLIP, 40'h0_0000_0100, "engine 1 NODE_FLIP before the core reset");
      read_register(2, A_NODE_FLIP, 40'h0_0000_0100, "engine 1 NODE_FLIP read back");

      // Completed commands, then one taken and left in progress
      for (int i = 0; i < commands_before; i++) read_register(0, A_ID, top_id(), "ID before core reset");
      for (int i = 0; i < 40; i++) push_packets(700 + i % 20, i < 20, 1, $urandom_range(2, 4));
      repeat (30) @(negedge clk);
      frame = make_frame(0, 0, REG_WRITE, A_REC_FLIP, 40'h0000000003);
      @(negedge ring_clk);
      ring_send(frame);
      core_reset_assert();
      desc_queue.delete();
      ring_receive(answer, received);
      repeat (5) @(negedge ring_clk);

      // Commands while the core is in reset
      ring_expect(0, 0, REG_READ, A_DESCRIPTORS, '0, ST_NOT_READY, 0, '0, "REG_READ in core reset");
      ring_expect(0, 1, NODE_WRITE, 0, '0, ST_NOT_READY, 0, '0, "NODE_WRITE in core reset");
      for (int stop = 1; stop <= 4; stop++) begin
        ring_expect(stop, 0, REG_READ, A_VECTORS, '0, ST_NOT_READY, 0, '0, $sformatf("stop %0d read in core reset", stop));
      end
      repeat (3) @(negedge ring_clk);
      if (desc_ready) fail("desc_ready high in core reset");

      // Offer a descriptor through the release and the sweep
      push_packets(760, 1, 1, 0);
      core_reset_release();
      repeat (6) @(negedge ring_clk);
      read_register(0, A_REC_FLIP, '0, "REC_FLIP0 after core reset");
      read_register(2, A_NODE_CORR, '0, "engine 1 NODE_CORRECTED after core reset");
      read_register(2, A_NODE_FLIP, '0, "engine 1 NODE_FLIP after core reset");
      read_register(0, A_DESCRIPTORS, '0, "DESCRIPTORS during the sweep");
      read_register(0, A_STATUS, '0, "STATUS during the sweep");
      wait_core_ready();
      @(negedge clk);
      @(negedge clk);
      if (first_transfer_after_reset != core_ready_edge) begin
        fail($sformatf("descriptor offered through the sweep taken at edge %0d, desc_ready rose for edge %0d",
                       first_transfer_after_reset, core_ready_edge));
      end
      push_packets(760, 0, 3, 2);
      for (int i = 0; i < 16; i++) push_packets(770 + i, 1, 4, 2);
      wait_verdicts();
      check_counters("after core reset");
      check_flip_registers("after core reset");
    endtask

    // The root of tree 2 holds a single-bit error through the whole run,
    // so every vector before and after each reset is counted
    task automatic test_core_reset();
      bring_up("tests/cases_final/compact_ensemble.hex");
      store_error(-1, 0, 2, 34'h1 << 14, "root of tree 2");
      for (int i = 0; i < 16; i++) push_packets(650 + i, 1, 4, 2);
      wait_verdicts();
      core_reset_once(3);
      core_reset_once(4);
      armed_write_core_reset(3, 1000);
      armed_write_core_reset(14, 1200);
    endtask

    // ----------------------------------------------------------------------
    // ring_reset
    // ----------------------------------------------------------------------

    task automatic ring_reset_once(int commands_before, int interrupt_after_bytes);
      logic [79:0] frame;

      for (int i = 0; i < commands_before; i++) read_register(1 + i % 4, A_ID, engine_id(), "ID before ring reset");

      // Traffic across the reset
      for (int i = 0; i < 48; i++) push_packets(800 + i, 1, 4, 2);
      repeat (40) @(negedge clk);

      // A command in progress, interrupted mid-frame or between frames
      frame = make_frame(0, 1, NODE_WRITE, 0, {13'd0, node_fields(0, 0)});
      @(negedge ring_clk);
      ring_send(frame);
      fork
        ring_send(frame);
        begin
          repeat (interrupt_after_bytes) @(negedge ring_clk);
          ring_reset_assert();
        end
      join
      bench_final_pkg::ring_reset();
      repeat (8) @(negedge ring_clk);
      if (ring_in_ready) fail("ring_in_ready high during the ring reset");
      ring_reset_release();
      wait_ring_ready();

      // First frame in the first cycle ring_in_ready is high
      read_register(0, A_ID, top_id(), "ID right after the ring reset");
      read_register(3, A_ID, engine_id(), "engine 2 ID right after the ring reset");
      wait_verdicts();
      read_register(3, A_NODE_CORR, 40'(node_corrected[2]), "engine 2 NODE_CORRECTED after the ring reset");
      check_counters("after ring reset");
      check_flip_registers("after ring reset");
    endtask

    // A ring reset clears the command that each stop holds, so the same
    // frame sent again, tag included, is a new command and runs again
    task automatic repeat_after_ring_reset(int first_slot);
      logic [79:0] frame;
      logic [79:0] answer;
      bit          received;

      wait_verdicts();
      ring_sync();
      frame = make_frame(1, 0, REG_WRITE, A_VECTORS, '0);
      ring_expect_frame(frame, ST_DONE, 0, '0, "clear engine 0 VECTORS before the ring reset");
      vectors[0] = 0;

      // Vectors while no frame passes the stops
      for (int i = 0; i < 8; i++) push_packets(first_slot + i, 1, 4, 2);
      wait_verdicts();
      ring_reset_cycle();

      // First pass, then the repeat
      @(negedge ring_clk);
      ring_send(frame);
      ring_receive(answer, received);
      if (received) check_answer(frame, answer, ST_BUSY, 0, '0, "clear sent again after the ring reset");
      ring_send(frame);
      ring_receive(answer, received);
      if (received) check_answer(frame, answer, ST_DONE, 0, '0, "repeat of the clear sent again");
      ring_tag       = ~ring_tag;
      ring_free_time = $realtime;
      vectors[0]     = 0;
      read_register(1, A_VECTORS, '0, "engine 0 VECTORS after the clear sent again");
      check_counters("clear sent again after a ring reset");
    endtask

    // The root of tree 2 holds a single-bit error through the whole run,
    // so a vector lost or counted twice across a ring reset shows
    task automatic test_ring_reset();
      int taken;
      int dropped;
      bring_up("tests/cases_final/compact_ensemble.hex");
      store_error(-1, 0, 2, 34'h1 << 14, "root of tree 2");
      ring_reset_once(3, 4);
      ring_reset_once(2, 14);
      for (int i = 0; i < 16; i++) push_packets(900 + i, 1, 4, 2);
      wait_verdicts();

      // The reset moves across the cycle in which engine 0 takes the write
      taken   = 0;
      dropped = 0;
      for (int k = 0; k < 3; k++) armed_write_ring_reset(7 + 4 * k, 1000 + 300 * (k % 2), taken, dropped);
      $display("armed write across a ring reset: taken in %0d rounds, dropped in %0d", taken, dropped);
      repeat_after_ring_reset(1700);
      check_counters("ring_reset end");
    endtask

    // ----------------------------------------------------------------------
    // short_ring_reset
    // ----------------------------------------------------------------------

    // A ring reset of one ring_clk period at the pin, after n bytes of a
    // frame that the master goes on sending. ring_in_ready must fall once
    // and rise once, the master starts the frame again from byte 0, and
    // that frame and every later one must be answered as sent.
    task automatic one_period_ring_reset(int bytes_before, int first_slot);
      int base;
      int falls;
      int rises;
      bit ready_before;

      wait_verdicts();
      base = ring_bytes_taken;
      fork
        begin
          if (bytes_before % 2 == 0) read_register(0, A_ID, top_id(), "top ID across a one-period ring reset");
          else read_register(2, A_ID, engine_id(), "engine 1 ID across a one-period ring reset");
        end
        begin
          wait (ring_bytes_taken >= base + bytes_before);
          ready_before = ring_in_ready;
          #(RING_PERIOD / 4.0);
          ring_rst_n   = 0;
          ring_r1      = ring_edge + 1;
          ring_blocked = 1;
          ring_release = -1;
          bench_final_pkg::ring_reset();
          @(negedge ring_clk);
          #(RING_PERIOD / 4.0);
          ring_rst_n   = 1;
          ring_release = ring_edge + 1;

          // ring_in_ready over the reset and after it
          falls = 0;
          rises = 0;
          repeat (12) begin
            @(negedge ring_clk);
            if (ready_before && !ring_in_ready) falls++;
            if (!ready_before && ring_in_ready) rises++;
            ready_before = ring_in_ready;
          end
          if (falls != 1 || rises != 1) begin
            fail($sformatf("one-period ring reset after %0d bytes: ring_in_ready fell %0d and rose %0d times", bytes_before, falls, rises));
          end
        end
      join
      if (ring_bytes_taken < base + 10 + bytes_before) fail("frame was not started again after the one-period ring reset");

      // Later commands and traffic
      read_register(0, A_ID, top_id(), "top ID after a one-period ring reset");
      for (int e = 0; e < ENGINES; e++) read_register(e + 1, A_ID, engine_id(), "engine ID after a one-period ring reset");
      for (int i = 0; i < 8; i++) push_packets(first_slot + i, 1, 4, 2);
      wait_verdicts();
      check_counters($sformatf("one-period ring reset after %0d bytes", bytes_before));
      check_flip_registers($sformatf("one-period ring reset after %0d bytes", bytes_before));
    endtask

    task automatic test_short_ring_reset();
      bring_up("tests/cases_final/compact_ensemble.hex");
      for (int n = 1; n <= 4; n++) one_period_ring_reset(n, 1000 + 10 * n);
    endtask

    // ----------------------------------------------------------------------
    // reset_edges
    // ----------------------------------------------------------------------

    // Offers the bytes of ID reads in every ring cycle, from byte 0 again
    // whenever ring_in_ready falls
    task automatic stream_frames();
      logic [79:0] frame;
      int          index;
      frame = make_frame(0, 0, REG_READ, A_ID, '0);
      index = 0;
      @(negedge ring_clk);
      while (ring_stream || index != 0) begin
        ring_in_valid = 1;
        ring_in_data  = frame[79 - 8 * index -: 8];
        if (ring_in_ready) index = (index + 1) % 10;
        else index = 0;
        @(negedge ring_clk);
      end
      ring_in_valid = 0;
      repeat (10) @(negedge ring_clk);
    endtask

    // A core reset of one clk period while the last tree of a vector walks
    // the first levels of engine 0. The walk is dropped with the rest of
    // the work in flight, and no verdict leaves before the sweep ends.
    task automatic core_pulse_in_walk(int first_slot);
      int slot;
      slot = first_slot;
      align_engines(slot);
      push_packets(slot, 1, 4, 2);
      slot++;
      wait_descriptors();
      while (clk_edge < last_transfer_edge + 12) @(negedge clk);
      core_reset_assert();
      core_reset_release();
      wait_core_ready();
      for (int i = 0; i < 8; i++) push_packets(slot + i, 1, 4, 2);
      wait_verdicts();
      check_counters("after a core reset of one cycle");
    endtask

    task automatic test_reset_edges();
      bring_up("tests/cases_final/compact_ensemble.hex");

      // A stored error that every vector counts, and a mask for the core
      // reset to clear
      store_error(-1, 0, 2, 34'h1 << 14, "root of tree 2");
      write_register(4, A_NODE_FLIP, 40'h0_0000_0200, "engine 3 NODE_FLIP before the core reset");

      // Core reset with a descriptor offered in every cycle
      for (int i = 0; i < 60; i++) push_packets(1000 + i, 1, 4, 0);
      repeat (200) @(negedge clk);
      core_reset_assert();
      repeat (6) @(negedge clk);
      desc_queue.delete();
      for (int i = 0; i < 40; i++) push_packets(1100 + i, 1, 4, 0);
      repeat (6) @(negedge ring_clk);
      core_reset_release();
      command_until_done(4, 0, REG_READ, A_NODE_CORR, '0, 1, '0, "engine 3 NODE_CORRECTED first after the core reset");
      command_until_done(4, 0, REG_READ, A_NODE_FLIP, '0, 1, '0, "engine 3 NODE_FLIP first after the core reset");
      wait_core_ready();
      wait_verdicts();
      check_counters("after core reset");

      // Ring reset with ring bytes offered in every cycle
      ring_stream = 1;
      fork
        stream_frames();
        begin
          repeat (37) @(negedge ring_clk);
          ring_reset_assert();
          repeat (6) @(negedge ring_clk);
          ring_reset_release();
          wait_ring_ready();
          repeat (25) @(negedge ring_clk);
          ring_stream = 0;
        end
      join
      ring_rx.delete();
      ring_tag = ~ring_tag;
      read_register(4, A_NODE_CORR, 40'(node_corrected[3]), "engine 3 NODE_CORRECTED after the ring reset");
      read_register(4, A_NODE_FLIP, '0, "engine 3 NODE_FLIP after the ring reset");

      // Both again, the ring reset during the core reset
      for (int i = 0; i < 40; i++) push_packets(1200 + i, 1, 4, 0);
      repeat (150) @(negedge clk);
      core_reset_assert();
      ring_reset_assert();
      desc_queue.delete();
      push_packets(1300, 1, 4, 0);
      repeat (5) @(negedge ring_clk);
      ring_reset_release();
      wait_ring_ready();
      ring_expect(0, 0, REG_READ, A_ID, '0, ST_NOT_READY, 0, '0, "ID read during core reset");
      core_reset_release();
      wait_core_ready();
      wait_verdicts();
      read_register(0, A_ID, top_id(), "ID after both resets");
      check_counters("after both resets");

      // One cycle of core reset in a walk
      core_pulse_in_walk(1400);

      // Core reset of one clk period with a descriptor offered in every
      // cycle, once on each phase of desc_ready. desc_ready stays low from
      // E1 + 1 until the sweep has finished.
      for (int phase = 0; phase < 2; phase++) begin
        for (int i = 0; i < 40; i++) push_packets(1500 + 40 * phase + i, 1, 4, 0);
        do @(negedge clk); while (!desc_ready);
        repeat (60 + phase) @(negedge clk);
        core_reset_assert();
        core_reset_release();
        wait_core_ready();
        wait_verdicts();
        check_counters($sformatf("one-period core reset on phase %0d", phase));
      end
    endtask

    // ----------------------------------------------------------------------
    // record_errors
    // ----------------------------------------------------------------------

    task automatic arm_record_flip(int word, logic [38:0] mask);
      wait_verdicts();
      write_register(0, A_REC_FLIP + word, {1'b0, mask}, $sformatf("REC_FLIP%0d", word));
      read_register(0, A_REC_FLIP + word, {1'b0, mask}, $sformatf("REC_FLIP%0d read back", word));
    endtask

    task automatic test_record_errors();
      longint count_before;
      bring_up("tests/cases_final/compact_ensemble.hex");

      // Single-bit error, corrected, verdict unchanged
      push_packets(1400, 1, 1, 2);
      arm_record_flip(1, 39'h1 << 17);
      push_packets(1400, 0, 1, 20);
      wait_verdicts();
      read_register(0, A_REC_FLIP + 1, '0, "REC_FLIP1 after its write");
      push_packets(1400, 0, 2, 20);
      wait_verdicts();
      if (rec_corrected != 1) fail("single-bit error was not met by the model");

      // Single-bit error in the check bits and in the overall parity bit
      push_packets(1401, 1, 2, 2);
      arm_record_flip(0, 39'h1 << 38);
      push_packets(1401, 0, 1, 20);
      arm_record_flip(3, 39'h1 << 33);
      push_packets(1401, 0, 1, 20);
      push_packets(1401, 0, 1, 20);
      wait_verdicts();

      // Double-bit error in a record at count two: no verdict until a start
      push_packets(1402, 1, 1, 2);
      arm_record_flip(2, 39'h3 << 4);
      push_packets(1402, 0, 1, 20);
      push_packets(1402, 0, 5, 20);
      wait_verdicts();
      push_packets(1402, 1, 4, 20);
      wait_verdicts();

      // Double-bit error in a saturated record: no second verdict
      push_packets(1403, 1, 5, 2);
      arm_record_flip(3, (39'h1 << 38) | 39'h1);
      push_packets(1403, 0, 1, 20);
      push_packets(1403, 0, 6, 20);
      wait_verdicts();
      push_packets(1403, 1, 4, 8);
      wait_verdicts();

      // Double-bit error with a start bit on the read
      push_packets(1404, 1, 2, 2);
      arm_record_flip(0, 39'h5 << 20);
      push_packets(1404, 0, 1, 20);
      push_packets(1404, 1, 4, 20);
      wait_verdicts();

      // Bypass window: hidden two and four cycles after, seen six after
      for (int spacing = 2; spacing <= 8; spacing += 2) begin
        push_packets(1410 + spacing, 1, 2, 2);
        arm_record_flip(1, 39'h3 << 8);
        count_before = rec_uncorrectable;
        push_packets(1410 + spacing, 0, 1, 20);
        push_packets(1410 + spacing, 0, 1, spacing);
        wait_verdicts();
        if ((spacing >= 6) != (rec_uncorrectable > count_before)) begin
          fail($sformatf("bypass case at spacing %0d did not reach the intended read", spacing));
        end
        push_packets(1410 + spacing, 1, 4, 2);
        wait_verdicts();
      end

      // Parity bit error in word 2, which holds last_time and the low sum
      // bits. The lengths leave the sum at 3 mod 4 when the word is read,
      // so a wrong bit 0 or 1 still moves the sum feature.
      arm_record_flip(2, 39'h1 << 38);
      count_before = rec_corrected;
      push(make_descriptor(1430, 1, 8'hA5, 16'hC35A, 16'h0F0F, 1023, 16'h8000, next_tag), 20);
      push(make_descriptor(1430, 0, 8'hA5, 16'hC35A, 16'h0F0F, 200, 16'h83E8, next_tag + 1), 20);
      push(make_descriptor(1430, 0, 8'hA5, 16'hC35A, 16'h0F0F, 300, 16'h87D0, next_tag + 2), 20);
      next_tag = (next_tag + 4) & 16'hFFFF;
      checked_trigger(make_descriptor(1430, 0, 8'hA5, 16'hC35A, 16'h0F0F, 101, 16'h8BB8, next_tag - 1), 1440);
      if (rec_corrected != count_before + 1) fail("word 2 error was not read as corrected");

      check_counters("record_errors");
      check_flip_registers("record_errors");

      // Counters clear one at a time
      if (rec_corrected == 0 || rec_uncorrectable == 0) fail("record counters not both set before the clear");
      write_register(0, A_CORRECTED, '0, "clear REC_CORRECTED");
      rec_corrected = 0;
      read_register(0, A_UNCORRECT, 40'(rec_uncorrectable), "REC_UNCORRECTABLE after the other clear");
      write_register(0, A_UNCORRECT, '0, "clear REC_UNCORRECTABLE");
      rec_uncorrectable = 0;
      check_counters("record counters cleared");
    endtask

    // ----------------------------------------------------------------------
    // Compare ladder
    // ----------------------------------------------------------------------

    // Threshold equal to the feature, or one bit above or below it. The
    // search for that bit runs down from the preferred bit, so a stuck
    // greater flag of that bit group or any above it turns the branch.
    function automatic bit ladder_threshold(logic [15:0] value, int relation, int preferred_bit,
                                            output logic [15:0] threshold);
      int b;
      threshold = value;
      if (relation == LADDER_EQUAL) return 1;
      for (int i = 0; i < 16; i++) begin
        b = (preferred_bit + 16 - i) % 16;
        if (relation == LADDER_BELOW && !value[b]) begin
          threshold = value | (16'h1 << b);
          return 0;
        end
        if (relation == LADDER_ABOVE && value[b]) begin
          threshold = value & ~(16'h1 << b);
          return 1;
        end
      end
      return 1;
    endfunction

    // Every tree compares a different feature at each level, so one vector
    // passes each feature through the compare of every level. Trees 2p and
    // 2p + 1 share their child pairs and take opposite branches, so a wrong
    // branch carries a walk into the other tree's path and its final leaf.
    // Even trees end with weight 7 for class 0, odd trees weight 6 for
    // class 1, and any single crossing moves the margin.
    task automatic load_compare_ladder(logic [127:0] values, int variant);
      int          address [8];
      int          feature;
      int          relation;
      int          free;
      int          other;
      bit          branch [8];
      logic [15:0] threshold;
      for (int t = 0; t < 8; t++) address[t] = t;
      for (int level = 0; level < TREE_DEPTH - 1; level++) begin
        for (int pair = 0; pair < 4; pair++) begin
          free  = 2 * pair + level % 2;
          other = free ^ 1;

          feature  = (free + level) % 8;
          relation = (level + feature + variant) % 3;
          branch[free] = ladder_threshold(values[16 * feature +: 16], relation,
                                          (relation == LADDER_BELOW) ? (3 * level + free + variant) % 8
                                                                     : (3 * level + free + variant) % 16,
                                          threshold);
          update_node(level, address[free], {1'b0, 3'(feature), threshold, 7'(64 + pair)});

          feature  = (other + level) % 8;
          relation = branch[free] ? LADDER_BELOW : (((level + other + variant) % 2 == 1) ? LADDER_ABOVE : LADDER_EQUAL);
          branch[other] = ladder_threshold(values[16 * feature +: 16], relation,
                                           (relation == LADDER_BELOW) ? (3 * level + other + variant) % 8
                                                                      : (3 * level + other + variant) % 16,
                                           threshold);
          update_node(level, address[other], {1'b0, 3'(feature), threshold, 7'(64 + pair)});

          if (branch[free] == branch[other]) fail($sformatf("ladder trees %0d and %0d branch alike at level %0d", free, other, level));
          address[free]  = 128 + 2 * pair + int'(branch[free]);
          address[other] = 128 + 2 * pair + int'(branch[other]);
        end
      end
      for (int t = 0; t < 8; t++) begin
        update_node(TREE_DEPTH - 1, address[t], (t % 2 == 0) ? 27'h400_0007 : 27'h400_0030);
      end
      ring_sync();
    endtask

    // Opens one flow in each of four slots with the same packets, so the
    // four triggers carry one vector to the four engines in turn
    task automatic ladder_vectors(int first_slot, int variant, int protocol, int src_port, int dst_port,
                                  int lengths [4], int times [4]);
      logic [111:0] trigger;
      for (int s = 0; s < ENGINES; s++) begin
        for (int i = 0; i < 3; i++) begin
          push(make_descriptor(first_slot + s, i == 0, protocol, src_port, dst_port, lengths[i], times[i], next_tag), 2);
          next_tag = (next_tag + 1) & 16'hFFFF;
        end
      end
      wait_descriptors();
      trigger = make_descriptor(first_slot, 0, protocol, src_port, dst_port, lengths[3], times[3], 0);
      load_compare_ladder(predicted_values(trigger), variant);
      for (int s = 0; s < ENGINES; s++) begin
        push(make_descriptor(first_slot + s, 0, protocol, src_port, dst_port, lengths[3], times[3], next_tag), 2);
        next_tag = (next_tag + 1) & 16'hFFFF;
      end
      wait_verdicts();
    endtask

    // ----------------------------------------------------------------------
    // Class sum ties
    // ----------------------------------------------------------------------

    // Tree 0 gives weight 7 to the class named by the source port (0 to 7).
    // Tree 1 gives weight 7 to the class named by the destination port
    // (0 to 7), or weight 6 to that port less 8 (8 to D - 1). Each chain
    // node sends port values at or above its level plus one further down.
    // The other trees add 1 to every class, which lifts the runner-up
    // above 8 and sets bit 3 of its sum.
    task automatic load_class_chains();
      update_node(0, 0, {1'b0, 3'd1, 16'd1, 7'd64});
      for (int level = 1; level < 8; level++) begin
        update_node(level, 128, 27'h400_0000 | (27'd7 << (3 * (level - 1))));
        if (level < 7) update_node(level, 129, {1'b0, 3'd1, 16'(level + 1), 7'd64});
        else update_node(level, 129, 27'h400_0000 | (27'd7 << 21));
      end
      update_node(0, 1, {1'b0, 3'd2, 16'd1, 7'd65});
      for (int level = 1; level < TREE_DEPTH; level++) begin
        update_node(level, 130, 27'h400_0000 | (27'(class_weight(level - 1)) << (3 * ((level - 1) % 8))));
        if (level < TREE_DEPTH - 1) update_node(level, 131, {1'b0, 3'd2, 16'(level + 1), 7'd65});
        else update_node(level, 131, 27'h400_0000 | (27'(class_weight(level)) << (3 * (level % 8))));
      end
      for (int t = 2; t < 8; t++) update_node(0, t, 27'h400_0000 | 27'h24_9249);
      ring_sync();
    endtask

    function automatic int class_weight(int port);
      return (port < 8) ? 7 : 6;
    endfunction

    task automatic class_ties(int first_slot);
      int slot;
      load_class_chains();
      slot = first_slot;
      for (int source = 0; source < 8; source++) begin
        for (int destination = 0; destination < TREE_DEPTH; destination++) begin
          for (int i = 0; i < 4; i++) begin
            push(packet(slot, i == 0, 6, source, destination, next_tag), 2);
            next_tag = (next_tag + 1) & 16'hFFFF;
          end
          slot++;
        end
        wait_verdicts();
      end
    endtask

    // ----------------------------------------------------------------------
    // Double-bit errors at every level
    // ----------------------------------------------------------------------

    // The class chains end tree 1 at the leaf of level p + 1 for destination
    // port p. Engine 0 stores a double-bit error in the tree-1 leaf of every
    // level, and each level is read by its own vector, so that every
    // stage's decoder alone must mark the verdict unknown. The root of
    // tree 1 takes the last error, for level 0.
    task automatic double_error_levels(inout int slot);
      longint uncorrectable;
      int     retries;

      retries = stream_retries;
      for (int level = 1; level < TREE_DEPTH; level++) begin
        post_engine0_error(level, 130, node_fields(level, 130), 34'h3 << (2 * level));
      end
      ring_sync();
      if (stream_retries != retries) fail("double errors: a node write with a mask was sent again");
      uncorrectable = node_uncorrectable[0];
      for (int port = 0; port < TREE_DEPTH - 1; port++) begin
        for (int e = 0; e < ENGINES; e++) begin
          for (int i = 0; i < 4; i++) begin
            push(packet(slot, i == 0, 6, 3, port, next_tag), 2);
            next_tag = (next_tag + 1) & 16'hFFFF;
          end
          slot++;
        end
      end
      wait_verdicts();
      expect_counter(node_uncorrectable[0] - uncorrectable, TREE_DEPTH - 1, "engine 0 NODE_UNCORRECTABLE after one vector per level");

      store_error(0, 0, 1, 34'h3 << 32, "double error at level 0");
      for (int e = 0; e < ENGINES; e++) begin
        for (int i = 0; i < 4; i++) begin
          push(packet(slot, i == 0, 6, 3, 5, next_tag), 2);
          next_tag = (next_tag + 1) & 16'hFFFF;
        end
        slot++;
      end
      wait_verdicts();
      expect_counter(node_uncorrectable[0] - uncorrectable, TREE_DEPTH, "engine 0 NODE_UNCORRECTABLE after the level-0 vector");
      check_counters("double errors at every level");
    endtask

    // ----------------------------------------------------------------------
    // Correction ladder
    // ----------------------------------------------------------------------

    localparam logic [26:0] LADDER_PASS = 27'h400_0001;
    localparam logic [26:0] LADDER_TRAP = 27'h4E0_0000;

    // First feature, from start on, with bit d at the wanted value and the
    // pull bit, if any, at the other
    function automatic int feature_with(logic [127:0] values, int start, int d, bit value_at_d, int pull);
      int c;
      for (int k = 0; k < 8; k++) begin
        c = (start + k) % 8;
        if (values[16 * c + d] == value_at_d && (pull < 0 || values[16 * c + pull] != value_at_d)) return c;
      end
      return -1;
    endfunction

    // Node of tree t at level L. Role (t + L) % 8 gives the error: 0 to 4 a
    // threshold bit, 5 to 7 feature index bit 0 to 2.
    //
    // The threshold equals the feature but for the bit d at which the
    // compare is decided and a pull bit 1 to 3 places lower, which differs
    // the other way, so that a wrong carry between bits or nibbles turns
    // the branch. The error bit steps by 3 from node to node and level to
    // level, and d by 2 and 5, so that every threshold bit holds an error
    // at four or five levels, each time against a compare decided at
    // another bit, in its own nibble or in another.
    //
    // An index error corrects to the smallest feature on odd levels and to
    // the largest on even ones, whose compare every other feature opposes.
    function automatic bit ladder_node(logic [127:0] values, int t, int level, int smallest, int largest,
                                       output logic [26:0] fields, output int error_bit);
      int          role;
      int          threshold_bit;
      int          d;
      int          pull;
      int          c;
      bit          greater;
      logic [15:0] value;
      logic [15:0] threshold;

      role = (t + level) % 8;
      if (role >= 5) begin
        c         = (level % 2 == 1) ? smallest : largest;
        value     = values[16 * c +: 16];
        threshold = (c == smallest) ? value + 16'd1 : value;
        fields    = {1'b0, 3'(c), threshold, 7'(64 + t)};
        error_bit = 23 + role - 5;
        return (c == largest);
      end

      threshold_bit = (3 * level + 3 * role + 4) % 16;
      d             = (5 * level + 2 * role + 9) % 16;
      greater       = ((level / 2 + role) % 2 == 1);
      pull          = d - 1 - (level + role) % 3;
      c = feature_with(values, t + level, d, greater, pull);
      if (c < 0) begin
        pull = -1;
        c    = feature_with(values, t + level, d, greater, pull);
      end
      if (c < 0) begin
        fail($sformatf("correction ladder: no feature with bit %0d at %0d", d, greater));
        c = 0;
      end
      value     = values[16 * c +: 16];
      threshold = value ^ (16'h1 << d);
      if (pull >= 0) threshold = threshold ^ (16'h1 << pull);
      fields    = {1'b0, 3'(c), threshold, 7'(64 + t)};
      error_bit = 7 + threshold_bit;
      return greater;
    endfunction

    // Packet n (0 to 3) of a flow that carries the ladder's vector
    function automatic logic [111:0] ladder_packet(int slot, int n, int tag);
      int lengths [4] = '{16'h0C35, 16'h4E2D, 16'h1A2B, 16'h2F00};
      int times   [4] = '{16'h1000, 16'h1100, 16'h1103, 16'hB4C9};
      return make_descriptor(slot, n == 0, 8'h96, 16'h2AAA, 16'hD555, lengths[n], times[n], tag);
    endfunction

    // First three packets of one flow for each engine
    task automatic open_ladder_flows(int first_slot);
      for (int s = 0; s < ENGINES; s++) begin
        for (int n = 0; n < 3; n++) begin
          push(ladder_packet(first_slot + s, n, next_tag), 2);
          next_tag = (next_tag + 1) & 16'hFFFF;
        end
      end
      wait_descriptors();
    endtask

    task automatic trigger_ladder_flows(int first_slot);
      for (int s = 0; s < ENGINES; s++) begin
        push(ladder_packet(first_slot + s, 3, next_tag), 2);
        next_tag = (next_tag + 1) & 16'hFFFF;
      end
    endtask

    function automatic void ladder_extremes(logic [127:0] values, output int smallest, output int largest);
      smallest = 0;
      largest  = 0;
      for (int c = 1; c < 8; c++) begin
        if (values[16 * c +: 16] < values[16 * smallest +: 16]) smallest = c;
        if (values[16 * c +: 16] > values[16 * largest +: 16]) largest = c;
      end
      for (int c = 0; c < 8; c++) begin
        if (c != smallest && values[16 * c +: 16] <= values[16 * smallest +: 16]) fail("correction ladder: smallest feature not alone");
        if (c != largest && values[16 * c +: 16] >= values[16 * largest +: 16]) fail("correction ladder: largest feature not alone");
      end
    endfunction

    // Every interior node of the eight trees holds a single-bit error in
    // engine 0, in its threshold or its feature index. The other child of
    // each node is a trap leaf, so a branch turned by a wrong correction at
    // any level moves the verdict off class 0 with margin 8.
    task automatic correction_ladder(inout int slot);
      logic [127:0] values;
      logic [26:0]  fields    [TREE_DEPTH - 1][8];
      int           error_bit [TREE_DEPTH - 1][8];
      int           address   [TREE_DEPTH][8];
      bit           branch;
      int           smallest;
      int           largest;
      int           separating;
      int           retries;
      longint       corrected;
      logic [9:0]   result;
      logic [9:0]   raw_result;
      bit           corrected_any;
      bit           uncorrectable_any;
      bit           format_any;
      logic [26:0]  raw_fields;
      logic [15:0]  selected;

      // Vector, in one flow for each engine
      open_ladder_flows(slot);
      values = predicted_values(ladder_packet(slot, 3, 0));
      ladder_extremes(values, smallest, largest);

      // Plan of the paths
      separating = 0;
      for (int t = 0; t < 8; t++) address[0][t] = t;
      for (int level = 0; level < TREE_DEPTH - 1; level++) begin
        for (int t = 0; t < 8; t++) begin
          branch = ladder_node(values, t, level, smallest, largest, fields[level][t], error_bit[level][t]);
          raw_fields = fields[level][t] ^ (27'h1 << error_bit[level][t]);
          selected   = values[16 * raw_fields[25:23] +: 16];
          if ((selected >= raw_fields[22:7]) != branch) separating++;
          address[level + 1][t] = 128 + 2 * t + int'(branch);
        end
      end

      // Leaves, then each node with its error in engine 0
      for (int level = 1; level < TREE_DEPTH; level++) begin
        for (int t = 0; t < 8; t++) update_node(level, address[level][t] ^ 1, LADDER_TRAP);
      end
      for (int t = 0; t < 8; t++) update_node(TREE_DEPTH - 1, address[TREE_DEPTH - 1][t], LADDER_PASS);
      ring_sync();
      retries = stream_retries;
      for (int level = 0; level < TREE_DEPTH - 1; level++) begin
        for (int t = 0; t < 8; t++) post_engine0_error(level, address[level][t], fields[level][t], 34'h1 << error_bit[level][t]);
      end
      ring_sync();
      if (stream_retries != retries) fail("correction ladder: a node write with a mask was sent again");
      check_flip_registers("correction ladder");

      // The model must give the planned verdict, and the uncorrected words another
      result     = bench_final_pkg::classify(0, values, 0, 0, corrected_any, uncorrectable_any, format_any);
      raw_result = bench_final_pkg::classify_raw(0, values);
      if (result !== {1'b0, 3'd0, 6'd8} || !corrected_any) fail($sformatf("correction ladder: model result %03h", result));
      if (raw_result === result) fail("correction ladder: the uncorrected words give the same verdict");
      $display("correction ladder: %0d of %0d nodes branch the other way uncorrected", separating, 8 * (TREE_DEPTH - 1));

      // The vector in every engine
      corrected = node_corrected[0];
      trigger_ladder_flows(slot);
      slot += ENGINES;
      wait_verdicts();
      expect_counter(node_corrected[0] - corrected, 1, "engine 0 NODE_CORRECTED after the correction ladder");
      check_counters("correction ladder");
    endtask

    // ----------------------------------------------------------------------
    // Nibble cases
    // ----------------------------------------------------------------------

    // Error bit and deciding bit of tree t's node at a level. The branch of
    // a threshold error is formed from the flags of the error's nibble and
    // of the nibbles above and below it, so each tree decides its compare
    // at another place against the error. Trees 0 to 2 decide in the
    // nibble above the error, tree 3 at bit 15 above an error in the top
    // nibble, trees 4 and 5 at the error bit itself, tree 6 one bit below
    // it and tree 7 in a lower nibble.
    function automatic void nibble_case(int t, int level, output int error_bit, output int decide_bit);
      int offset;
      offset = (level + t + 3) % 4;
      case (t)
        0, 1, 2: begin
          error_bit  = 4 * t + offset;
          decide_bit = 4 * (t + 1) + level % 4;
        end
        3: begin
          error_bit  = 12 + offset % 3;
          decide_bit = 15;
        end
        4, 5: begin
          error_bit  = 4 * (t - 4) + offset;
          decide_bit = error_bit;
        end
        6: begin
          error_bit  = 9 + offset % 3;
          decide_bit = error_bit - 1;
        end
        default: begin
          error_bit  = 12 + offset;
          decide_bit = 4 + level % 8;
        end
      endcase
    endfunction

    // Engine 0's ladder nodes at levels 5 and 11 are written again with a
    // threshold error placed by nibble_case. Each node keeps the branch
    // that the ladder's path takes there, so the trap leaf beside the path
    // still catches a wrong pick. The compared feature has the deciding
    // bit on that branch's side and a pull bit below it on the other.
    task automatic nibble_cases(inout int slot);
      int           levels [2] = '{5, 11};
      logic [127:0] values;
      int           smallest;
      int           largest;
      int           address [TREE_DEPTH][8];
      logic [26:0]  fields;
      int           error_bit;
      int           decide_bit;
      int           pull;
      int           feature;
      int           level;
      bit           branch;
      logic [15:0]  value;
      logic [15:0]  threshold;
      int           separating;
      int           retries;
      longint       corrected;
      logic [9:0]   result;
      bit           corrected_any;
      bit           uncorrectable_any;
      bit           format_any;

      open_ladder_flows(slot);
      values = predicted_values(ladder_packet(slot, 3, 0));
      ladder_extremes(values, smallest, largest);

      // Path of the ladder
      for (int t = 0; t < 8; t++) address[0][t] = t;
      for (int l = 0; l < TREE_DEPTH - 1; l++) begin
        for (int t = 0; t < 8; t++) begin
          branch = ladder_node(values, t, l, smallest, largest, fields, error_bit);
          address[l + 1][t] = 128 + 2 * t + int'(branch);
        end
      end

      // Nodes, each with its error in engine 0
      separating = 0;
      retries    = stream_retries;
      foreach (levels[n]) begin
        level = levels[n];
        for (int t = 0; t < 8; t++) begin
          branch = address[level + 1][t][0];
          nibble_case(t, level, error_bit, decide_bit);
          pull = decide_bit - 1 - (level + t) % 2;
          if (pull == error_bit) pull--;
          if (pull < 0) pull = -1;
          feature = feature_with(values, t + level, decide_bit, branch, pull);
          if (feature < 0) begin
            pull    = -1;
            feature = feature_with(values, t + level, decide_bit, branch, pull);
          end
          if (feature < 0) begin
            fail($sformatf("nibble cases: no feature with bit %0d at %0d", decide_bit, branch));
            feature = 0;
          end
          value     = values[16 * feature +: 16];
          threshold = value ^ (16'h1 << decide_bit);
          if (pull >= 0) threshold = threshold ^ (16'h1 << pull);
          fields    = {1'b0, 3'(feature), threshold, 7'(64 + t)};
          if ((value >= (threshold ^ (16'h1 << error_bit))) != branch) separating++;
          post_engine0_error(level, address[level][t], fields, 34'h1 << (7 + error_bit));
        end
      end
      ring_sync();
      if (stream_retries != retries) fail("nibble cases: a node write with a mask was sent again");
      check_flip_registers("nibble cases");

      result = bench_final_pkg::classify(0, values, 0, 0, corrected_any, uncorrectable_any, format_any);
      if (result !== {1'b0, 3'd0, 6'd8} || !corrected_any) fail($sformatf("nibble cases: model result %03h", result));
      $display("nibble cases: %0d of 16 nodes branch the other way uncorrected", separating);

      corrected = node_corrected[0];
      trigger_ladder_flows(slot);
      slot += ENGINES;
      wait_verdicts();
      expect_counter(node_corrected[0] - corrected, 1, "engine 0 NODE_CORRECTED after the nibble cases");
      check_counters("nibble cases");
    endtask

    // ----------------------------------------------------------------------
    // node_errors
    // ----------------------------------------------------------------------

    task automatic flows_on_every_engine(int first_slot, int rounds);
      for (int i = 0; i < 4 * rounds; i++) push_packets(first_slot + i, 1, 4, 2);
      wait_verdicts();
    endtask

    // Fillers until the next trigger goes to engine 0
    task automatic align_engines(inout int spare_slot);
      wait_descriptors();
      while (bench_final_pkg::pointer != 0) begin
        push_packets(spare_slot, 1, 4, 2);
        spare_slot++;
        wait_descriptors();
      end
      wait_verdicts();
    endtask

    // Arms NODE_FLIP in the engines named by engine (all four for -1),
    // writes the word with its clean fields and reads every NODE_FLIP back
    task automatic store_error(int engine, int level, int address, logic [33:0] mask, string what);
      if (engine < 0) begin
        ring_expect(0, 1, REG_WRITE, A_NODE_FLIP, {6'b0, mask}, ST_DONE, 0, '0, {what, ", broadcast NODE_FLIP"});
        for (int e = 0; e < ENGINES; e++) node_flip[e] = mask;
      end else begin
        write_register(engine + 1, A_NODE_FLIP, {6'b0, mask}, {what, ", NODE_FLIP"});
      end
      write_node(level, address, node_fields(level, address));
      for (int e = 0; e < ENGINES; e++) post_read(e + 1, A_NODE_FLIP, '0, {what, ", NODE_FLIP after the write"});
      ring_sync();
    endtask

    // Fields that the bench last wrote to a word. Engine 1 is asked,
    // because worked case 13 writes to engine 0 alone.
    function automatic logic [26:0] node_fields(int level, int address);
      return node_clean[1][level][address];
    endfunction

    task automatic rewrite_clean(int level, int address);
      post_node(level, address, node_fields(level, address));
      ring_sync();
    endtask

    // Four packets of one flow with the given protocol and source port
    task automatic probe_flow(int slot, int protocol, int src_port, int min_length = 0);
      int lengths [4];
      int dst_port;
      dst_port = $urandom_range(1024, 65535);
      for (int i = 0; i < 4; i++) lengths[i] = $urandom_range(40, 1518);
      if (min_length > 0) lengths[$urandom_range(0, 3)] = min_length;
      for (int i = 0; i < 4; i++) begin
        if (min_length > 0 && lengths[i] < min_length) lengths[i] = min_length + i;
        traffic_time = (traffic_time + $urandom_range(1, 300)) & 16'hFFFF;
        push(make_descriptor(slot, i == 0, protocol, src_port, dst_port, lengths[i], traffic_time, next_tag), 2);
        next_tag = (next_tag + 1) & 16'hFFFF;
      end
    endtask

    // The two node counters of every engine, against the model
    task automatic check_node_counters(string when);
      ring_sync();
      for (int e = 0; e < ENGINES; e++) begin
        post_read(e + 1, A_NODE_CORR,   40'(node_corrected[e]),     $sformatf("%s engine %0d NODE_CORRECTED", when, e));
        post_read(e + 1, A_NODE_UNCORR, 40'(node_uncorrectable[e]), $sformatf("%s engine %0d NODE_UNCORRECTABLE", when, e));
      end
      ring_sync();
    endtask

    function automatic void expect_counter(longint value, longint expected_value, string what);
      if (value != expected_value) fail($sformatf("%s is %0d, the worked case gives %0d", what, value, expected_value));
    endfunction

    function automatic longint sum_of(longint counts [ENGINES]);
      longint total;
      total = 0;
      for (int e = 0; e < ENGINES; e++) total += counts[e];
      return total;
    endfunction

    // Worked cases 1 to 13. The stored words are those of the node code,
    // checked here against the specification's values, and every verdict
    // and counter is checked against the model.
    task automatic worked_cases(inout int slot);
      localparam logic [26:0] ROOT0  = 27'h0004280;
      localparam logic [26:0] LEAF12 = 27'h400604A;
      localparam logic [26:0] NODE10 = 27'h0802801;
      longint      corrected;
      longint      uncorrectable;
      logic [33:0] masks [9];
      logic [33:0] words [9];
      logic [26:0] fields_used [9];
      node_outcome_t outcome;

      if (node_fields(0, 0) !== ROOT0 || node_fields(1, 2) !== LEAF12 || node_fields(1, 0) !== NODE10) begin
        fail("tests/cases/ensemble.hex does not hold the words of the worked cases");
        return;
      end

      // Stored words and decoded fields of cases 1 to 9
      masks       = '{34'h0, 34'h1 << 14, 34'h1 << 27, 34'h1 << 33, 34'h3 << 23,
                      34'h1 << 26, 34'h3, 34'h1 << 26 | 34'h1, 34'h7};
      words       = '{34'h0B0004280, 34'h0B0000280, 34'h0B8004280, 34'h2B0004280, 34'h0B1804280,
                      34'h37800604A, 34'h37C006049, 34'h37800604B, 34'h37C00604D};
      fields_used = '{27'h0004280, 27'h0004280, 27'h0004280, 27'h0004280, 27'h1804281,
                      27'h400604A, 27'h400604D, 27'h000604B, 27'h400604D};
      for (int c = 0; c < 9; c++) begin
        if ((stored_node(c < 5 ? ROOT0 : LEAF12) ^ masks[c]) !== words[c]) fail($sformatf("worked case %0d: stored word differs", c + 1));
        if (decode_node(words[c], outcome) !== fields_used[c]) fail($sformatf("worked case %0d: decoded fields differ", c + 1));
      end

      // Cases 1 to 5: the root of tree 0 and probes with protocol 6
      for (int c = 0; c < 5; c++) begin
        if (c > 0) store_error(-1, 0, 0, masks[c], $sformatf("worked case %0d", c + 1));
        corrected     = sum_of(node_corrected);
        uncorrectable = sum_of(node_uncorrectable);
        if (c == 4) begin
          probe_flow(slot, 6, 5000, 200);
          probe_flow(slot + 1, 6, 5000, 0);
        end else begin
          probe_flow(slot, 6, 5000);
          probe_flow(slot + 1, 6, 70);
        end
        slot += 2;
        wait_verdicts();
        expect_counter(sum_of(node_corrected) - corrected, (c >= 1 && c <= 3) ? 2 : 0, $sformatf("worked case %0d NODE_CORRECTED", c + 1));
        expect_counter(sum_of(node_uncorrectable) - uncorrectable, (c == 4) ? 2 : 0, $sformatf("worked case %0d NODE_UNCORRECTABLE", c + 1));
        if (c > 0) rewrite_clean(0, 0);
      end
      check_node_counters("worked cases 1 to 5");

      // Cases 6 to 9: the leaf reached by tree 1 below source port 80
      for (int c = 5; c < 9; c++) begin
        store_error(-1, 1, 2, masks[c], $sformatf("worked case %0d", c + 1));
        corrected     = sum_of(node_corrected);
        uncorrectable = sum_of(node_uncorrectable);
        probe_flow(slot, 100, 70);
        probe_flow(slot + 1, 200, 35);
        slot += 2;
        wait_verdicts();
        expect_counter(sum_of(node_corrected) - corrected, (c == 5 || c == 8) ? 2 : 0, $sformatf("worked case %0d NODE_CORRECTED", c + 1));
        expect_counter(sum_of(node_uncorrectable) - uncorrectable, (c == 6 || c == 7) ? 2 : 0, $sformatf("worked case %0d NODE_UNCORRECTABLE", c + 1));
        rewrite_clean(1, 2);
      end
      check_node_counters("worked cases 6 to 9");

      // Case 10: tree 0 meets case 2 and tree 3 a double-bit error
      store_error(-1, 0, 0, 34'h1 << 14, "worked case 10, root");
      store_error(-1, 0, 3, 34'h3, "worked case 10, word 3");
      corrected     = sum_of(node_corrected);
      uncorrectable = sum_of(node_uncorrectable);
      probe_flow(slot, 6, 5000);
      slot++;
      wait_verdicts();
      expect_counter(sum_of(node_corrected) - corrected, 0, "worked case 10 NODE_CORRECTED");
      expect_counter(sum_of(node_uncorrectable) - uncorrectable, 1, "worked case 10 NODE_UNCORRECTABLE");
      check_node_counters("worked case 10");
      rewrite_clean(0, 3);

      // Case 11: corrected words at levels 0 and 1 of one path
      store_error(-1, 1, 0, 34'h1, "worked case 11, word 0 of level 1");
      if (node_word[0][1][0] !== 34'h2E0802800) fail("worked case 11: level-1 word not stored as 0x2E0802800");
      corrected = sum_of(node_corrected);
      probe_flow(slot, 6, 5000);
      probe_flow(slot + 1, 6, 70);
      slot += 2;
      wait_verdicts();
      expect_counter(sum_of(node_corrected) - corrected, 2, "worked case 11 NODE_CORRECTED");
      rewrite_clean(1, 0);

      // Case 12: the root still holds case 2, then a clean rewrite
      corrected = sum_of(node_corrected);
      for (int i = 0; i < 4; i++) probe_flow(slot + i, 6, 5000 + i);
      slot += 4;
      wait_verdicts();
      expect_counter(sum_of(node_corrected) - corrected, 4, "worked case 12 NODE_CORRECTED before the rewrite");
      rewrite_clean(0, 0);
      corrected = sum_of(node_corrected);
      for (int i = 0; i < 4; i++) probe_flow(slot + i, 6, 5000 + i);
      slot += 4;
      wait_verdicts();
      expect_counter(sum_of(node_corrected) - corrected, 0, "worked case 12 NODE_CORRECTED after the rewrite");
      check_node_counters("worked case 12");

      // Case 13: engine 0 alone, vectors A and B, then a clear
      align_engines(slot);
      write_register(1, A_NODE_UNCORR, '0, "worked case 13, clear NODE_UNCORRECTABLE");
      node_uncorrectable[0] = 0;
      write_register(1, A_NODE_FLIP, 40'h3, "worked case 13, NODE_FLIP engine 0");
      ring_expect(1, 0, NODE_WRITE, 1 << 8 | 2, {13'd0, LEAF12}, ST_DONE, 0, '0, "worked case 13, node write to engine 0");
      bench_final_pkg::node_write(0, 1, 2, LEAF12);
      if (node_word[0][1][2] !== 34'h37C006049) fail("worked case 13: word not stored as 0x37C006049");
      read_register(1, A_NODE_FLIP, '0, "worked case 13, NODE_FLIP after the write");
      for (int i = 0; i < 8; i++) probe_flow(slot + i, 6, 70 - i);
      slot += 8;
      wait_verdicts();
      read_register(1, A_NODE_UNCORR, 40'd2, "worked case 13, NODE_UNCORRECTABLE before the clear");
      write_register(1, A_NODE_UNCORR, '0, "worked case 13, clear by REG_WRITE of 0x0011");
      node_uncorrectable[0] = 0;
      read_register(1, A_NODE_UNCORR, 40'd0, "worked case 13, NODE_UNCORRECTABLE after the clear");
      align_engines(slot);
      probe_flow(slot, 6, 12);
      slot++;
      wait_verdicts();
      expect_counter(node_uncorrectable[0], 1, "worked case 13, a later vector");
      check_counters("worked case 13");
      rewrite_clean(1, 2);
    endtask

    // A double-bit error in a leaf that no vector reaches yet: nothing is
    // counted until the first vector that reaches it
    task automatic unread_leaf(inout int slot);
      longint uncorrectable;
      store_error(-1, 1, 2, 34'h3 << 10, "leaf unread");
      uncorrectable = sum_of(node_uncorrectable);
      for (int i = 0; i < 4; i++) probe_flow(slot + i, 17, 443 + i);
      slot += 4;
      wait_verdicts();
      expect_counter(sum_of(node_uncorrectable) - uncorrectable, 0, "NODE_UNCORRECTABLE before a vector reaches the leaf");
      check_node_counters("leaf unread");
      probe_flow(slot, 17, 53);
      slot++;
      wait_verdicts();
      expect_counter(sum_of(node_uncorrectable) - uncorrectable, 1, "NODE_UNCORRECTABLE after the first vector reaches the leaf");
      check_node_counters("leaf reached");
      rewrite_clean(1, 2);
    endtask

    // ----------------------------------------------------------------------
    // Mask cases
    // ----------------------------------------------------------------------

    localparam int CASE_LINES = 13;
    localparam int MAX_CASES  = 160;

    logic [111:0] case_lines [0:CASE_LINES * MAX_CASES];
    int           case_count;
    int           node_single_cases;
    int           node_double_cases;
    int           node_case_misses;
    longint       corrected_by_probes;
    longint       uncorrectable_by_probes;
    longint       rewritten_counts;
    int           separating_in_file;
    int           probe_slot;

    function automatic logic [111:0] case_header(int index);
      return case_lines[CASE_LINES * index];
    endfunction

    // Descriptor n of probe flow p of a case, in its own slot
    function automatic logic [111:0] case_packet(int index, int probe, int n, int slot);
      logic [111:0] d;
      d        = case_lines[CASE_LINES * index + 1 + 4 * probe + n];
      d[10:0]  = 11'(slot);
      d[99:84] = 16'(next_tag);
      next_tag = (next_tag + 1) & 16'hFFFF;
      return d;
    endfunction

    // Reads both node counters of every engine, or with relevant set only
    // the counter that the case of each engine moves, into captures
    // base + 2e (NODE_CORRECTED) and base + 2e + 1 (NODE_UNCORRECTABLE)
    task automatic read_case_counters(int base, bit relevant, int kinds [ENGINES]);
      for (int e = 0; e < ENGINES; e++) begin
        if (!relevant || kinds[e] != 2) begin
          ring_post(e + 1, 0, REG_READ, A_NODE_CORR, 40'h5A5A5A5A5A, 1, 40'(node_corrected[e]),
                    $sformatf("engine %0d NODE_CORRECTED", e), base + 2 * e);
        end
        if (!relevant || kinds[e] == 2) begin
          ring_post(e + 1, 0, REG_READ, A_NODE_UNCORR, 40'h5A5A5A5A5A, 1, 40'(node_uncorrectable[e]),
                    $sformatf("engine %0d NODE_UNCORRECTABLE", e), base + 2 * e + 1);
        end
      end
      ring_sync();
    endtask

    function automatic longint counter_read(int capture);
      return captured.exists(capture) ? longint'(captured[capture]) : -1;
    endfunction

    // Up to four cases of one word, case e stored in engine e by its own
    // NODE_FLIP and one broadcast NODE_WRITE. Each engine takes two probes
    // of its case, then the word is written clean and each engine takes a
    // third probe. Engines without a case take the probes of the first
    // case on the clean word, so that every group keeps engine 0 first.
    task automatic run_case_group(int first, int count);
      logic [111:0] head;
      int           level;
      int           address;
      int           index [ENGINES];
      int           slots [ENGINES][3];
      int           errors_before;
      int           kind;
      int           kinds [ENGINES];

      errors_before = errors;
      head    = case_header(first);
      level   = int'(head[7:0]);
      address = int'(head[15:8]);
      for (int e = 0; e < ENGINES; e++) begin
        index[e] = (e < count) ? first + e : first;
        kinds[e] = (e < count) ? int'(case_header(index[e])[78:77]) : 0;
      end

      // Opening packets of the probe flows, while the ring works
      for (int e = 0; e < ENGINES; e++) begin
        for (int p = 0; p < 3; p++) begin
          slots[e][p] = probe_slot;
          probe_slot  = (probe_slot >= 1999) ? 200 : probe_slot + 1;
          for (int n = 0; n < 3; n++) push(case_packet(index[e], p, n, slots[e][p]), 2);
        end
      end

      // Masks, the word and the masks read back
      for (int e = 0; e < count; e++) begin
        post_write(e + 1, A_NODE_FLIP, {6'b0, case_header(first + e)[76:43]}, $sformatf("case %0d NODE_FLIP", first + e));
      end
      ring_sync();
      write_node(level, address, head[42:16]);
      for (int e = 0; e < ENGINES; e++) post_read(e + 1, A_NODE_FLIP, '0, $sformatf("case %0d NODE_FLIP after the write", index[e]));
      ring_sync();
      wait_descriptors();

      // Two probes in each engine, then the counters
      for (int p = 0; p < 2; p++) begin
        for (int e = 0; e < ENGINES; e++) begin
          kind = int'(case_header(index[e])[78:77]);
          push_probe(case_packet(index[e], p, 3, slots[e][p]), 2, case_header(index[e])[80 + 10 * p +: 10],
                     e < count, (e < count && kind == 1) ? index[e] : -1);
        end
      end
      wait_verdicts();
      for (int e = 0; e < ENGINES; e++) begin
        captured[2000 + 2 * e]     = captured[1000 + 2 * e];
        captured[2000 + 2 * e + 1] = captured[1000 + 2 * e + 1];
      end
      read_case_counters(2000, 1, kinds);

      // Clean word and a third probe in each engine
      rewrite_clean(level, address);
      for (int e = 0; e < ENGINES; e++) begin
        push_probe(case_packet(index[e], 2, 3, slots[e][2]), 2, case_header(index[e])[100 +: 10], e < count, -1);
      end
      wait_verdicts();
      read_case_counters(3000, 0, kinds);

      // Figures of the group
      for (int e = 0; e < count; e++) begin
        kind = int'(case_header(first + e)[78:77]);
        if (kind == 1) begin
          node_single_cases++;
          corrected_by_probes += counter_read(2000 + 2 * e) - counter_read(1000 + 2 * e);
          if (case_header(first + e)[79]) separating_in_file++;
        end else begin
          node_double_cases++;
          uncorrectable_by_probes += counter_read(2001 + 2 * e) - counter_read(1001 + 2 * e);
        end
        rewritten_counts += counter_read(3000 + 2 * e) - counter_read(2000 + 2 * e)
                          + counter_read(3001 + 2 * e) - counter_read(2001 + 2 * e);
      end
      for (int e = 0; e < ENGINES; e++) begin
        captured[1000 + 2 * e]     = captured[3000 + 2 * e];
        captured[1000 + 2 * e + 1] = captured[3000 + 2 * e + 1];
      end
      if (errors != errors_before) node_case_misses += count;
    endtask

    task automatic mask_cases(inout int slot);
      logic [47:0] shaping [$];
      logic [111:0] head;
      bit          shaped;
      int          first;
      int          count;

      for (int i = 0; i <= CASE_LINES * MAX_CASES; i++) case_lines[i] = '1;
      $readmemh("tests/cases_final/node_cases.hex", case_lines);
      case_count = 0;
      while (case_count < MAX_CASES && case_lines[CASE_LINES * case_count] !== '1) case_count++;
      if (case_count == 0) fail("tests/cases_final/node_cases.hex holds no cases");

      node_single_cases       = 0;
      node_double_cases       = 0;
      node_case_misses        = 0;
      corrected_by_probes     = 0;
      uncorrectable_by_probes = 0;
      rewritten_counts        = 0;
      separating_in_file      = 0;
      probe_slot              = 200;
      align_engines(slot);
      read_case_counters(1000, 0, '{0, 0, 0, 0});

      shaped = 0;
      first  = 0;
      while (first < case_count) begin
        head = case_header(first);
        if (head[110] && !shaped) begin
          load_node_file("tests/cases_final/shaping.hex", shaping);
          shaped = 1;
        end
        if (!head[110] && shaped) begin
          foreach (shaping[i]) begin
            for (int k = 0; k < ensemble_size; k++) begin
              if (ensemble[k][47:32] == shaping[i][47:32]) post_node(int'(ensemble[k][47:40]), int'(ensemble[k][39:32]), ensemble[k][26:0]);
            end
          end
          ring_sync();
          shaped = 0;
        end
        count = 1;
        while (count < ENGINES && first + count < case_count
               && case_header(first + count)[15:0] == head[15:0] && case_header(first + count)[110] == head[110]) count++;
        run_case_group(first, count);
        first += count;
      end
      check_counters("mask cases");
    endtask

    // ----------------------------------------------------------------------
    // Bursts of generated flows
    // ----------------------------------------------------------------------

    // Reads a file of a header and flows of four descriptors
    task automatic read_flow_file(string name, output logic [111:0] head, output logic [111:0] flows [$]);
      logic [111:0] lines [0:255];
      for (int i = 0; i < 256; i++) lines[i] = '1;
      $readmemh(name, lines);
      head = lines[0];
      flows.delete();
      for (int i = 1; i < 256 && lines[i] !== '1; i++) flows.push_back(lines[i]);
      if (flows.size() == 0 || flows.size() % 4 != 0) fail($sformatf("%s holds no whole flows", name));
    endtask

    // Opens the flows, then sends their fourth packets two cycles apart
    task automatic burst_of_flows(logic [111:0] flows [$], inout int slot);
      logic [111:0] d;
      int           first_slot;
      first_slot = slot;
      for (int n = 0; n < 4; n++) begin
        if (n == 3) begin
          wait_descriptors();
          in_burst = 3;
        end
        for (int f = 0; f < flows.size() / 4; f++) begin
          d        = flows[4 * f + n];
          d[10:0]  = 11'(first_slot + f);
          d[99:84] = 16'(next_tag);
          next_tag = (next_tag + 1) & 16'hFFFF;
          push(d, 2);
        end
      end
      wait_descriptors();
      in_burst = 0;
      slot += flows.size() / 4;
      wait_verdicts();
    endtask

    // DR-3: a single-bit error in a word of level D - 1 that the tree-0
    // walks of a whole burst read, and a double-bit error on another tree
    // of one vector
    task automatic last_level_burst(inout int slot);
      logic [111:0] head;
      logic [111:0] flows [$];
      longint       corrected;
      longint       uncorrectable;
      int           level;
      int           address;
      read_flow_file("tests/cases_final/last_level_burst.hex", head, flows);
      level   = int'(head[7:0]);
      address = int'(head[15:8]);
      if (level != TREE_DEPTH - 1 || node_fields(level, address) !== head[42:16]) fail("last-level burst word differs from the ensemble");
      store_error(-1, level, address, 34'h1 << 4, "last-level burst, single");
      store_error(-1, int'(head[50:43]), int'(head[58:51]), 34'h3, "last-level burst, double");
      corrected     = sum_of(node_corrected);
      uncorrectable = sum_of(node_uncorrectable);
      burst_of_flows(flows, slot);
      if (sum_of(node_uncorrectable) - uncorrectable != 1) fail("last-level burst: the double-bit error was not met by one vector");
      if (sum_of(node_corrected) - corrected != flows.size() / 4 - 1) fail("last-level burst: not every other vector met the single-bit error");
      check_counters("last-level burst");
      rewrite_clean(level, address);
      rewrite_clean(int'(head[50:43]), int'(head[58:51]));
    endtask

    // FR-12: vector A reads a double-bit error at level L + 1 with tree 7,
    // and the tree-0 walk of vector B, next in the same engine, ends at
    // level L in the slot behind it
    task automatic ended_walk(inout int slot);
      logic [111:0] head;
      logic [111:0] flows [$];
      longint       uncorrectable;
      read_flow_file("tests/cases_final/ended_walk.hex", head, flows);
      store_error(-1, int'(head[7:0]), int'(head[15:8]), 34'h3, "ended walk");
      align_engines(slot);
      uncorrectable = node_uncorrectable[0];
      burst_of_flows(flows, slot);
      if (node_uncorrectable[0] - uncorrectable != 1) fail("ended walk: engine 0 did not count vector A alone");
      check_counters("ended walk");
      rewrite_clean(int'(head[7:0]), int'(head[15:8]));
    endtask

    task automatic test_node_errors();
      logic [47:0] decoys [$];
      longint      formats;
      int          slot;

      bring_up();
      load_node_file("tests/cases_final/decoys.hex", decoys);
      slot = 1000;
      $display("%0t: worked cases", $realtime);
      worked_cases(slot);
      unread_leaf(slot);
      $display("%0t: mask cases", $realtime);
      mask_cases(slot);
      $display("%0t: bursts", $realtime);
      last_level_burst(slot);
      ended_walk(slot);
      $display("%0t: format cases", $realtime);

      // Interior nodes at the last level of tree 0
      formats = 0;
      for (int a = 0; a < 256; a++) begin
        if (node_set[0][TREE_DEPTH - 1][a] && node_word[0][TREE_DEPTH - 1][a][26]) begin
          post_node(TREE_DEPTH - 1, a, {1'b0, 3'd2, 16'd1000, 7'd3});
        end
      end
      ring_sync();
      run_probe_flows(16, 1600);
      for (int e = 0; e < ENGINES; e++) formats += format_errors[e];
      if (formats == 0) fail("no walk reached an interior node at the last level");
      check_counters("node_errors");
      check_flip_registers("node_errors");

      // Engine counters clear one at a time
      for (int e = 0; e < ENGINES; e++) begin
        if (format_errors[e] == 0) fail($sformatf("engine %0d has no format errors before the clears", e));
        if (node_corrected[e] == 0 || node_uncorrectable[e] == 0) fail($sformatf("engine %0d node counters not both set before the clears", e));
      end
      // Engine e clears its counter e alone. The engines are alike, so the
      // four clears cover every counter address, and the read of all
      // counters shows that no write clears a neighbour.
      for (int e = 0; e < ENGINES; e++) begin
        case (e)
          0: begin write_register(1, A_VECTORS, '0, "clear engine 0 VECTORS"); vectors[0] = 0; end
          1: begin write_register(2, A_NODE_UNCORR, '0, "clear engine 1 NODE_UNCORRECTABLE"); node_uncorrectable[1] = 0; end
          2: begin write_register(3, A_FORMAT, '0, "clear engine 2 FORMAT_ERRORS"); format_errors[2] = 0; end
          default: begin write_register(4, A_NODE_CORR, '0, "clear engine 3 NODE_CORRECTED"); node_corrected[3] = 0; end
        endcase
      end
      check_counters("after one clear in each engine");

      // Every compare of every level, equal and one bit off
      $display("%0t: ladders", $realtime);
      ladder_vectors(1640, 0, 8'hA5, 16'h5A3C, 16'hC3E1, '{1000, 300, 1400, 64}, '{16'h1000, 16'h1234, 16'h2345, 16'h3001});
      ladder_vectors(1650, 1, 8'h3B, 16'hE817, 16'h0F4C, '{77, 1517, 260, 999}, '{16'hF000, 16'hF0F0, 16'h0321, 16'h0555});

      // Ties and near ties between every pair of classes
      class_ties(1660);

      // Each level's decoder and branch select
      $display("%0t: errors at every level", $realtime);
      slot = 1800;
      double_error_levels(slot);
      correction_ladder(slot);
      nibble_cases(slot);
      check_counters("node_errors end");

      if (separating_in_file != case_separating.size()) begin
        fail($sformatf("%0d separating cases in the bench's model, %0d in tests/cases_final",
                       case_separating.size(), separating_in_file));
      end
      $display("FIGURE node_single_cases %0d", node_single_cases);
      $display("FIGURE node_double_cases %0d", node_double_cases);
      $display("FIGURE node_separating_cases %0d", case_separating.size());
      $display("FIGURE node_case_corrected_vectors %0d", corrected_by_probes);
      $display("FIGURE node_uncorrectable_vectors %0d", uncorrectable_by_probes);
      $display("FIGURE node_rewritten_vectors %0d", rewritten_counts);
      $display("FIGURE node_case_misses %0d", node_case_misses);
      if (node_single_cases < 68) fail($sformatf("only %0d single-bit cases", node_single_cases));
      if (node_double_cases < 71) fail($sformatf("only %0d double-bit cases", node_double_cases));
      if (case_separating.size() < 52) fail($sformatf("only %0d separating cases", case_separating.size()));
      if (corrected_by_probes != 2 * node_single_cases) fail("node_case_corrected_vectors is not twice the single-bit cases");
      if (uncorrectable_by_probes != 2 * node_double_cases) fail("node_uncorrectable_vectors is not twice the double-bit cases");
      if (rewritten_counts != 0) fail("vectors counted after the clean rewrites");
      if (node_case_misses != 0) fail($sformatf("%0d cases missed", node_case_misses));
    endtask

    // ----------------------------------------------------------------------
    // Repeats and neighbours
    // ----------------------------------------------------------------------

    function automatic bit frame_tag_of(logic [79:0] frame);
      return frame[70];
    endfunction

    // Sends a frame until the stop has answered it, changing the data bytes
    // at each repeat, which a REG_READ must ignore
    task automatic read_with_changing_data(logic [79:0] frame, logic [39:0] value, string what);
      logic [79:0] sent;
      logic [79:0] answer;
      bit          received;
      int          tries;
      sent = frame;
      @(negedge ring_clk);
      ring_send(sent);
      ring_receive(answer, received);
      if (received) check_answer(sent, answer, ST_BUSY, 0, '0, {what, ", first pass"});
      tries = 0;
      do begin
        repeat (4) @(negedge ring_clk);
        sent[47:8] = {sent[46:8], ~sent[47]} ^ 40'h00_0000_0101;
        ring_send(sent);
        ring_receive(answer, received);
        tries++;
      end while (received && frame_status(answer) == ST_BUSY && tries < 12);
      if (received) check_answer(sent, answer, ST_DONE, 1, value, what);
      ring_tag = ~frame_tag_of(frame);
    endtask

    // A frame with the held command's tag and address but other data is a
    // new write, answered BUSY first
    task automatic write_with_changed_data(int stop, int address, logic [39:0] first_value,
                                           logic [39:0] second_value, string what);
      logic [79:0] first;
      logic [79:0] second;
      logic [79:0] answer;
      bit          received;
      int          tries;
      first  = make_frame(stop, 0, REG_WRITE, address, first_value);
      second = make_frame(stop, 0, REG_WRITE, address, second_value);
      ring_expect_frame(first, ST_DONE, 0, '0, {what, ", first write"});
      @(negedge ring_clk);
      ring_send(second);
      ring_receive(answer, received);
      if (received) check_answer(second, answer, ST_BUSY, 0, '0, {what, ", second write"});
      tries = 0;
      while (received && frame_status(answer) == ST_BUSY && tries < 12) begin
        repeat (4) @(negedge ring_clk);
        ring_send(second);
        ring_receive(answer, received);
        tries++;
      end
      if (received) check_answer(second, answer, ST_DONE, 0, '0, {what, ", second write repeated"});
      ring_tag = ~frame_tag_of(second);
    endtask

    task automatic test_ring_repeats();
      logic [79:0] frame;
      logic [79:0] answer;
      bit          received;
      int          address;
      logic [39:0] value;

      // REG_READ repeats with other data bytes still return the register
      for (int stop = 0; stop <= 4; stop++) begin
        frame = make_frame(stop, 0, REG_READ, A_ID, 40'h5A5A5A5A5A);
        read_with_changing_data(frame, (stop == 0) ? top_id() : engine_id(), $sformatf("stop %0d ID read, data changed", stop));
      end

      // A read with the tag, address and data of the write just completed
      for (int stop = 0; stop <= 4; stop++) begin
        address = (stop == 0) ? A_REC_FLIP + 1 : A_NODE_FLIP;
        value   = 40'h1_2345_6789 + 40'(stop);
        frame   = make_frame(stop, 0, REG_WRITE, address, value);
        ring_expect_frame(frame, ST_DONE, 0, '0, $sformatf("stop %0d write before a read with its tag", stop));
        if (stop == 0) record_flip[1] = value[38:0];
        else node_flip[stop - 1] = value[33:0];
        frame[67:64] = 4'(REG_READ);
        read_with_changing_data(frame, value, $sformatf("stop %0d read with the write's tag", stop));
      end

      // REG_WRITE with other data executes again
      for (int e = 0; e < ENGINES; e++) begin
        write_with_changed_data(e + 1, A_NODE_FLIP, 40'h1_0000_0001, 40'h2_0F0F_0F0F, $sformatf("engine %0d NODE_FLIP", e));
        node_flip[e] = 34'h2_0F0F_0F0F;
      end
      write_with_changed_data(0, A_REC_FLIP + 2, 40'h11_0000_0011, 40'h22_F0F0_0022, "REC_FLIP2");
      record_flip[2] = 39'h22_F0F0_0022;
      check_flip_registers("data changed in a repeat");

      // Counter writes leave the masks alone
      for (int e = 0; e < ENGINES; e++) begin
        write_register(e + 1, A_VECTORS, 40'h15_5555_5555, "clear VECTORS with data");
        vectors[e] = 0;
        write_register(e + 1, A_NODE_UNCORR, 40'h2A_AAAA_AAAA, "clear NODE_UNCORRECTABLE with data");
        node_uncorrectable[e] = 0;
        write_register(e + 1, A_NODE_CORR, 40'h15_5555_5555, "clear NODE_CORRECTED with data");
        node_corrected[e] = 0;
        write_register(e + 1, A_FORMAT, 40'h0, "clear FORMAT_ERRORS with zero");
        format_errors[e] = 0;
      end
      write_register(0, A_CORRECTED, 40'h55_5555_5555, "clear REC_CORRECTED with data");
      rec_corrected = 0;
      write_register(0, A_UNCORRECT, 40'h0, "clear REC_UNCORRECTABLE with zero");
      rec_uncorrectable = 0;
      check_flip_registers("after neighbouring writes");
      for (int e = 0; e < ENGINES; e++) write_register(e + 1, A_NODE_FLIP, '0, "NODE_FLIP clear");
      write_register(0, A_REC_FLIP + 1, '0, "REC_FLIP1 clear");
      write_register(0, A_REC_FLIP + 2, '0, "REC_FLIP2 clear");
      for (int e = 0; e < ENGINES; e++) begin
        write_register(e + 1, A_FORMAT, 40'h3_FFFF_FFFF, "clear FORMAT_ERRORS with ones");
      end
      check_flip_registers("after counter writes with ones");

      // A broadcast REG_READ stays an error when repeated
      frame = make_frame(0, 1, REG_READ, A_ID, 40'h123456789A);
      @(negedge ring_clk);
      for (int i = 0; i < 4; i++) begin
        ring_send(frame);
        ring_receive(answer, received);
        if (received) check_answer(frame, answer, ST_ERROR, 0, '0, $sformatf("broadcast REG_READ, pass %0d", i));
        repeat (12) @(negedge ring_clk);
      end
      ring_tag = ~ring_tag;
    endtask

    // ----------------------------------------------------------------------
    // Counter clear across a count
    // ----------------------------------------------------------------------

    // Core reset whose release moves the transfer phase of desc_ready to
    // the parity given, counted in clk edges
    task automatic core_reset_to_phase(int parity);
      for (int attempt = 0; attempt < 2 && core_ready_edge % 2 != parity; attempt++) begin
        wait_verdicts();
        ring_sync();
        core_reset_assert();
        repeat (4 * 10 + attempt) @(negedge clk);
        core_reset_release();
        wait_core_ready();
        read_register(0, A_STATUS, 40'd1, "STATUS after the phase reset");
      end
      if (core_ready_edge % 2 != parity) fail("desc_ready phase did not move with the core reset");
    endtask

    // One round. Engine 0 counts a vector, which the read checks, and then
    // its NODE_CORRECTED is cleared. The trigger of its next vector is
    // offered delay clk cycles after the ring_clk edge at which the clear
    // is queued. The counter reads 0 when that vector is counted before
    // the clear or in its cycle, and 1 when it is counted later.
    task automatic clear_across_count(int delay, inout int slot, output logic [39:0] after_clear);
      logic [39:0] again;

      align_engines(slot);
      push_packets(slot, 1, 4, 2);
      for (int i = 1; i <= 3; i++) push_packets(slot + i, 1, 4, 2);
      push_packets(slot + 4, 1, 3, 2);
      wait_verdicts();
      read_register(1, A_NODE_CORR, 40'(node_corrected[0]), "NODE_CORRECTED before the clear across a count");

      ring_sync();
      @(negedge ring_clk);
      fork
        ring_expect(1, 0, REG_WRITE, A_NODE_CORR, 40'h00_0000_0001, ST_DONE, 0, '0,
                    $sformatf("clear NODE_CORRECTED across a count, delay %0d", delay));
        begin
          repeat (delay) @(negedge clk);
          push(packet(slot + 4, 0, 6, 4000, 80, next_tag), 2);
          next_tag = (next_tag + 1) & 16'hFFFF;
        end
      join
      wait_verdicts();
      slot += 5;

      read_value(1, A_NODE_CORR, after_clear, $sformatf("NODE_CORRECTED after the clear, delay %0d", delay));
      read_value(1, A_NODE_CORR, again, $sformatf("NODE_CORRECTED read again, delay %0d", delay));
      if (again !== after_clear) fail($sformatf("NODE_CORRECTED read %0d, then %0d", after_clear, again));
      if (after_clear > 1) fail($sformatf("NODE_CORRECTED holds %0d after a clear and one vector, delay %0d", after_clear, delay));
      node_corrected[0] = longint'(after_clear);
    endtask

    // Rounds at both parities of the transfer phase, so that the count
    // edge takes every position around the clear's cycle. The reading may
    // only step once from 0 to 1 as the trigger moves later.
    task automatic clear_sweep(inout int slot);
      logic [39:0] reading;
      int          zeros;
      int          ones;
      int          parity;

      write_register(1, A_NODE_FLIP, 40'h1 << 14, "engine 0 NODE_FLIP for the clear sweep");
      write_node(0, 0, node_fields(0, 0));
      parity = core_ready_edge % 2;
      for (int half = 0; half < 2; half++) begin
        if (half == 1) core_reset_to_phase(1 - parity);
        zeros = 0;
        ones  = 0;
        for (int round = 0; round < CLEAR_ROUNDS; round++) begin
          clear_across_count(CLEAR_DELAY + 2 * round, slot, reading);
          $display("clear sweep: phase %0d, delay %0d, NODE_CORRECTED %0d", core_ready_edge % 2,
                   CLEAR_DELAY + 2 * round, reading);
          if (reading == 0 && ones > 0) fail($sformatf("NODE_CORRECTED back to 0 at delay %0d after a 1", CLEAR_DELAY + 2 * round));
          if (reading == 0) zeros++;
          if (reading == 1) ones++;
        end
        if (zeros == 0 || ones == 0) begin
          fail($sformatf("clear sweep at phase %0d gave %0d zeros and %0d ones, so the rounds missed the count edge",
                         core_ready_edge % 2, zeros, ones));
        end
      end
      rewrite_clean(0, 0);
      align_engines(slot);
      check_counters("after the clear sweep");
    endtask

    // ----------------------------------------------------------------------
    // registers
    // ----------------------------------------------------------------------

    task automatic test_registers();
      logic [79:0] frame;
      logic [79:0] answer;
      bit          received;
      logic [26:0] root0;
      int          clear_slot;

      bring_up("tests/cases_final/compact_ensemble.hex");
      ring_max_gap = 3;

      // Identification and hop numbering
      read_register(0, A_ID, top_id(), "top ID");
      for (int e = 1; e <= 4; e++) read_register(e, A_ID, engine_id(), $sformatf("stop %0d ID", e));
      for (int hop = 5; hop <= 7; hop++) begin
        frame = make_frame(hop, 0, REG_READ, A_ID, 40'h1234567890);
        @(negedge ring_clk);
        ring_send(frame);
        ring_receive(answer, received);
        if (received) check_answer(frame, answer, ST_NONE, 0, '0, $sformatf("read at hop %0d", hop));
      end
      frame = make_frame(255, 0, REG_READ, A_ID, '0);
      @(negedge ring_clk);
      ring_send(frame);
      ring_receive(answer, received);
      if (received) check_answer(frame, answer, ST_NONE, 0, '0, "read at hop 255");

      // NOP frames, with and without broadcast
      for (int hop = 0; hop <= 4; hop++) begin
        frame = make_frame(hop, hop[0], NOP, 16'h0010, 40'hA5A5A5A5A5);
        @(negedge ring_clk);
        ring_send(frame);
        ring_receive(answer, received);
        if (received) check_answer(frame, answer, ST_NONE, 0, '0, $sformatf("NOP at hop %0d", hop));
      end

      // Counters after traffic, cleared by a write. The byte gaps stop
      // here, to keep the run short.
      for (int i = 0; i < 8; i++) push_packets(1700 + i, 1, 4, 2);
      wait_verdicts();
      check_counters("registers");
      ring_max_gap = 0;
      write_register(0, A_DESCRIPTORS, 40'hFFFFFFFFFF, "clear DESCRIPTORS");
      descriptors = 0;
      write_register(0, A_TRIGGERS, '0, "clear TRIGGERS");
      triggers = 0;
      write_register(0, A_VERDICTS, 40'h1, "clear VERDICTS");
      bench_final_pkg::verdicts = 0;
      write_register(0, A_CORRECTED, '0, "clear REC_CORRECTED");
      write_register(0, A_UNCORRECT, '0, "clear REC_UNCORRECTABLE");
      for (int e = 0; e < ENGINES; e++) begin
        write_register(e + 1, A_VECTORS, '0, "clear VECTORS");
        vectors[e] = 0;
        write_register(e + 1, A_NODE_UNCORR, '0, "clear NODE_UNCORRECTABLE");
        node_uncorrectable[e] = 0;
        write_register(e + 1, A_FORMAT, '0, "clear FORMAT_ERRORS");
        write_register(e + 1, A_NODE_CORR, '0, "clear NODE_CORRECTED");
        node_corrected[e] = 0;
      end
      check_counters("cleared");

      // Injection registers read back, unused bits zero
      for (int n = 0; n < 4; n++) begin
        write_register(0, A_REC_FLIP + n, 40'hFF_FFFF_FFFF >> n, $sformatf("REC_FLIP%0d", n));
      end
      for (int e = 0; e < ENGINES; e++) write_register(e + 1, A_NODE_FLIP, 40'hFF_FFFF_FFFF >> e, "NODE_FLIP");
      check_flip_registers("written");
      for (int n = 0; n < 4; n++) write_register(0, A_REC_FLIP + n, '0, "REC_FLIP clear");
      for (int e = 0; e < ENGINES; e++) write_register(e + 1, A_NODE_FLIP, '0, "NODE_FLIP clear");
      check_flip_registers("cleared");

      // Broadcast register write
      ring_expect(0, 1, REG_WRITE, A_NODE_FLIP, 40'h1, ST_DONE, 0, '0, "broadcast NODE_FLIP");
      for (int e = 0; e < ENGINES; e++) node_flip[e] = 34'h1;
      check_flip_registers("broadcast");
      ring_expect(0, 1, REG_WRITE, A_NODE_FLIP, 40'h0, ST_DONE, 0, '0, "broadcast NODE_FLIP clear");
      for (int e = 0; e < ENGINES; e++) node_flip[e] = '0;

      // ERROR answers
      ring_expect(0, 0, REG_READ, 16'h0002, '0, ST_ERROR, 0, '0, "top unknown address");
      ring_expect(0, 0, REG_WRITE, 16'h0024, '0, ST_ERROR, 0, '0, "top unknown write address");
      ring_expect(2, 0, REG_READ, 16'h0001, '0, ST_ERROR, 0, '0, "engine unknown address");
      ring_expect(4, 0, REG_READ, 16'h0014, '0, ST_ERROR, 0, '0, "engine unknown address");
      ring_expect(1, 0, REG_WRITE, 16'h0021, '0, ST_ERROR, 0, '0, "engine unknown write address");
      ring_expect(0, 0, REG_WRITE, A_ID, 40'h1, ST_ERROR, 0, '0, "write to top ID");
      ring_expect(1, 0, REG_WRITE, A_ID, 40'h1, ST_ERROR, 0, '0, "write to engine ID");
      for (int opcode = 4; opcode < 16; opcode += 5) begin
        ring_expect(0, 0, opcode, A_ID, '0, ST_ERROR, 0, '0, $sformatf("opcode %0d at the top", opcode));
        ring_expect(3, 0, opcode, A_ID, '0, ST_ERROR, 0, '0, $sformatf("opcode %0d at engine 2", opcode));
      end
      ring_expect(0, 1, REG_READ, A_ID, '0, ST_ERROR, 0, '0, "broadcast REG_READ");
      ring_expect(0, 0, NODE_WRITE, 0, '0, ST_ERROR, 0, '0, "NODE_WRITE to the top");
      if (TREE_DEPTH < 16) begin
        ring_expect(0, 1, NODE_WRITE, TREE_DEPTH << 8, '0, ST_ERROR, 0, '0, "NODE_WRITE at level D");
        ring_expect(0, 1, NODE_WRITE, 15 << 8 | 7, '0, ST_ERROR, 0, '0, "NODE_WRITE at level 15");
      end
      read_register(0, A_ID, top_id(), "top ID after errors");

      // The last level takes node writes
      write_node(TREE_DEPTH - 1, 255, 27'h400_0000);

      // Tag: a repeat after DONE is not executed, a toggled tag is
      root0 = node_word[0][0][0][26:0];
      write_register(2, A_NODE_FLIP, 40'h800, "NODE_FLIP engine 1");
      frame = make_frame(0, 1, NODE_WRITE, 0, {13'd0, root0});
      ring_expect_frame(frame, ST_DONE, 0, '0, "node write with tag");
      for (int e = 0; e < ENGINES; e++) bench_final_pkg::node_write(e, 0, 0, root0);
      @(negedge ring_clk);
      ring_send(frame);
      ring_receive(answer, received);
      if (received) check_answer(frame, answer, ST_DONE, 0, '0, "repeat of a completed node write");
      for (int i = 0; i < 8; i++) push_packets(1720 + i, 1, 4, 2);
      wait_verdicts();
      if (node_corrected[1] == 0) fail("tag case did not reach engine 1");
      write_node(0, 0, root0);
      for (int i = 0; i < 8; i++) push_packets(1740 + i, 1, 4, 2);
      wait_verdicts();

      // Both node counters of every engine, counted, read, cleared and read
      // again. Engine 2 stores a double-bit error and engine 3 a single-bit
      // error in the root, so that each counter holds a count.
      write_register(3, A_NODE_FLIP, 40'hC00, "NODE_FLIP engine 2, double");
      write_register(4, A_NODE_FLIP, 40'h1_0000_0000, "NODE_FLIP engine 3, single");
      write_node(0, 0, root0);
      read_register(3, A_NODE_FLIP, '0, "NODE_FLIP engine 2 after the write");
      read_register(4, A_NODE_FLIP, '0, "NODE_FLIP engine 3 after the write");
      for (int i = 0; i < 8; i++) push_packets(1760 + i, 1, 4, 2);
      wait_verdicts();
      if (node_uncorrectable[2] == 0 || node_corrected[3] == 0) fail("node counter case did not reach engines 2 and 3");
      check_counters("node counters set");
      for (int e = 0; e < ENGINES; e++) begin
        write_register(e + 1, A_NODE_CORR, 40'hFF_FFFF_FFFF, $sformatf("clear engine %0d NODE_CORRECTED", e));
        node_corrected[e] = 0;
        check_engine_counters(e, $sformatf("engine %0d after NODE_CORRECTED clear", e));
        write_register(e + 1, A_NODE_UNCORR, 40'h00_0000_0013, $sformatf("clear engine %0d NODE_UNCORRECTABLE", e));
        node_uncorrectable[e] = 0;
        check_engine_counters(e, $sformatf("engine %0d after NODE_UNCORRECTABLE clear", e));
      end
      write_node(0, 0, root0);
      clear_slot = 1500;
      clear_sweep(clear_slot);
      test_ring_repeats();
      check_counters("registers end");
    endtask

    // ----------------------------------------------------------------------
    // saturation
    // ----------------------------------------------------------------------

    // The 16-bit counters: both record counters of the top, then
    // NODE_CORRECTED, NODE_UNCORRECTABLE and FORMAT_ERRORS of each engine
    function automatic int counter_stop(int i);
      return (i < 2) ? 0 : 1 + (i - 2) / 3;
    endfunction

    function automatic int counter_address(int i);
      int engine_addresses [3] = '{A_NODE_CORR, A_NODE_UNCORR, A_FORMAT};
      if (i < 2) return (i == 0) ? A_CORRECTED : A_UNCORRECT;
      return engine_addresses[(i - 2) % 3];
    endfunction

    function automatic string counter_name(int i);
      string engine_names [3] = '{"NODE_CORRECTED", "NODE_UNCORRECTABLE", "FORMAT_ERRORS"};
      if (i < 2) return (i == 0) ? "REC_CORRECTED" : "REC_UNCORRECTABLE";
      return $sformatf("engine %0d %s", (i - 2) / 3, engine_names[(i - 2) % 3]);
    endfunction

    // Counters that the run's errors reach: both record counters, engine 0
    // NODE_CORRECTED, engine 1 NODE_UNCORRECTABLE, engine 2 FORMAT_ERRORS
    function automatic bit counter_driven(int i);
      return i == 0 || i == 1 || i == 2 || i == 6 || i == 10;
    endfunction

    function automatic longint model_counter(int i);
      int e;
      if (i == 0) return rec_corrected;
      if (i == 1) return rec_uncorrectable;
      e = (i - 2) / 3;
      case ((i - 2) % 3)
        0:       return node_corrected[e];
        1:       return node_uncorrectable[e];
        default: return format_errors[e];
      endcase
    endfunction

    function automatic void set_model_counter(int i, longint value);
      int e;
      e = (i - 2) / 3;
      if (i == 0) rec_corrected = value;
      else if (i == 1) rec_uncorrectable = value;
      else if ((i - 2) % 3 == 0) node_corrected[e] = value;
      else if ((i - 2) % 3 == 1) node_uncorrectable[e] = value;
      else format_errors[e] = value;
    endfunction

    // Deposit by the saturation bench, made while no traffic or command runs
    task automatic preload_counter(int i, logic [15:0] value);
      int guard;
      wait_verdicts();
      ring_sync();
      @(negedge clk);
      preload_stop    = counter_stop(i);
      preload_address = counter_address(i);
      preload_value   = value;
      preload_requests++;
      guard = 0;
      while (preload_answers < preload_requests && guard < 16) begin
        @(negedge clk);
        guard++;
      end
      if (preload_answers < preload_requests) begin
        fail($sformatf("no deposit into %s, which only flow_classifier_saturation_tb makes", counter_name(i)));
        return;
      end
      set_model_counter(i, value);
    endtask

    // Reads every 16-bit counter over the ring against the value that the
    // step gives it, after checking that the model agrees
    task automatic expect_counters(string when, logic [15:0] engine_value, logic [15:0] record_value,
                                   logic [15:0] idle_value);
      logic [15:0] value;
      ring_sync();
      for (int i = 0; i < 14; i++) begin
        if (i < 2) value = record_value;
        else if (counter_driven(i)) value = engine_value;
        else value = idle_value;
        if (model_counter(i) != longint'(value)) begin
          fail($sformatf("%s: the model holds %0d in %s, the step gives %0d", when, model_counter(i),
                         counter_name(i), value));
        end
        post_read(counter_stop(i), counter_address(i), 40'(value), $sformatf("%s %s", when, counter_name(i)));
      end
      ring_sync();
    endtask

    task automatic write_engine_node(int engine, int level, int address, logic [26:0] fields);
      ring_expect(engine + 1, 0, NODE_WRITE, level << 8 | address, {13'd0, fields}, ST_DONE, 0, '0,
                  $sformatf("engine %0d node write %0d/%0d", engine, level, address));
      bench_final_pkg::node_write(engine, level, address, fields);
    endtask

    // One flow for each engine in a round, four packets two cycles apart
    task automatic engine_rounds(inout int slot, input int rounds);
      if (bench_final_pkg::pointer != 0) fail("saturation traffic does not start at engine 0");
      for (int i = 0; i < 4 * rounds; i++) begin
        push_packets(slot, 1, 4, 2);
        slot = (slot + 1) % 1024;
      end
      wait_verdicts();
    endtask

    // Each descriptor reads the error stored by the one before it, so count
    // descriptors meet an error. The slot is never opened, so the series
    // gives no trigger and leaves the engines' turn as it was.
    task automatic record_error_series(int slot, logic [38:0] mask, int count);
      for (int i = 0; i < count; i++) begin
        arm_record_flip(i % 4, mask);
        push_packets(slot, 0, 1, 20);
      end
      wait_verdicts();
      push_packets(slot, 0, 1, 20);
      wait_verdicts();
    endtask

    task automatic error_steps(inout int slot, input int rounds, input int record_errors);
      engine_rounds(slot, rounds);
      record_error_series(1800 + slot % 200, 39'h1 << 17, record_errors);
      record_error_series(2000 + slot % 40, 39'h3 << 4, record_errors);
    endtask

    task automatic test_saturation();
      int          slot;
      logic [26:0] root0;
      logic [39:0] clear_data [3];
      bit          from_zero;
      logic [15:0] engine_start;
      logic [15:0] idle;

      bring_up("tests/cases_final/compact_ensemble.hex");
      root0 = node_fields(0, 0);
      slot  = 0;

      // Errors met by every vector: a single-bit error in the root of tree 0
      // in engine 0, a double-bit error there in engine 1, and in engine 2
      // interior nodes that always take tree 7 to level D - 1. Engine 3
      // keeps the clean words.
      write_register(1, A_NODE_FLIP, 40'h1 << 14, "engine 0 NODE_FLIP, threshold bit 7");
      write_register(2, A_NODE_FLIP, 40'h180, "engine 1 NODE_FLIP, threshold bits 0 and 1");
      write_node(0, 0, root0);
      write_engine_node(2, 0, 7, CHAIN_NODE);
      for (int level = 1; level < TREE_DEPTH; level++) write_engine_node(2, level, 255, CHAIN_NODE);

      // Counting from zero
      error_steps(slot, 8, 8);
      expect_counters("from zero", 16'd8, 16'd8, 16'd0);
      check_counters("saturation from zero");

      // Deposit near the limit, then real errors up to it and beyond. With
      // +from_zero the engine counters are not deposited and count on from
      // 8, which takes about 2 ms of simulated time.
      from_zero    = $test$plusargs("from_zero");
      engine_start = from_zero ? 16'd8 : 16'(ENGINE_PRELOAD);
      idle         = from_zero ? 16'd0 : 16'(ENGINE_PRELOAD);
      for (int i = 0; i < 14; i++) begin
        if (i < 2) preload_counter(i, RECORD_PRELOAD);
        else if (!from_zero) preload_counter(i, ENGINE_PRELOAD);
      end
      expect_counters("after the deposit", engine_start, RECORD_PRELOAD, idle);
      error_steps(slot, 16'hFFFE - engine_start, 16'hFFFE - RECORD_PRELOAD);
      expect_counters("one below the limit", 16'hFFFE, 16'hFFFE, idle);
      error_steps(slot, 1, 1);
      expect_counters("at the limit", 16'hFFFF, 16'hFFFF, idle);
      error_steps(slot, PAST_LIMIT, 3);
      expect_counters("beyond the limit", 16'hFFFF, 16'hFFFF, idle);
      expect_counters("read again", 16'hFFFF, 16'hFFFF, idle);
      check_counters("saturation at the limit");

      // A write of any data clears, and the next error counts from zero
      clear_data = '{40'hFF_FFFF_FFFF, 40'h00_0000_FFFF, 40'h00_0000_0000};
      for (int i = 0; i < 14; i++) begin
        write_register(counter_stop(i), counter_address(i), clear_data[i % 3], {"clear ", counter_name(i)});
        set_model_counter(i, 0);
      end
      expect_counters("after the clear", 16'd0, 16'd0, 16'd0);
      error_steps(slot, 1, 1);
      expect_counters("after the clear and one error", 16'd1, 16'd1, 16'd0);
      check_counters("saturation end");
      $display("saturation: %0d vectors in each engine counted from %0d, and %0d record errors of each kind from the deposit",
               16'hFFFF - engine_start + PAST_LIMIT, engine_start, 16'hFFFF - RECORD_PRELOAD + 3);
    endtask

    // ----------------------------------------------------------------------
    // Ring commands across resets
    // ----------------------------------------------------------------------

    // Sends one frame at a time until the command is answered DONE. A
    // NOT_READY answer means the command was dropped, so it is sent again
    // as a new command with the other tag.
    task automatic command_until_done(int hop, bit broadcast, int opcode, int address,
                                      logic [39:0] data, bit check_data, logic [39:0] read_data,
                                      string what);
      logic [79:0] frame;
      logic [79:0] answer;
      bit          received;
      int          tries;
      tries = 0;
      while (tries < 60) begin
        frame = make_frame(hop, broadcast, opcode, address, data);
        @(negedge ring_clk);
        ring_send(frame);
        ring_receive(answer, received);
        if (!received) return;
        tries++;
        case (frame_status(answer))
          ST_BUSY: begin
            check_answer(frame, answer, ST_BUSY, 0, '0, {what, ", busy"});
          end
          ST_NOT_READY: begin
            ring_tag = ~ring_tag;
          end
          ST_DONE: begin
            check_answer(frame, answer, ST_DONE, check_data, read_data, what);
            ring_tag = ~ring_tag;
            return;
          end
          default: begin
            fail($sformatf("%s: status %0d", what, frame_status(answer)));
            ring_tag = ~ring_tag;
            return;
          end
        endcase
      end
      fail($sformatf("%s: no DONE after %0d frames", what, tries));
    endtask

    // Clears every stop and its half of the crossing
    task automatic ring_reset_cycle();
      ring_reset_assert();
      bench_final_pkg::ring_reset();
      repeat (6) @(negedge ring_clk);
      ring_reset_release();
      wait_ring_ready();
    endtask

    // Ring reset that leaves the ring master running, so that a frame in
    // progress is started again from byte 0
    // Must be entered at a falling ring_clk edge
    task automatic ring_reset_under_master(int hold_cycles);
      #(RING_PERIOD / 4.0);
      ring_rst_n   = 0;
      ring_r1      = ring_edge + 1;
      ring_blocked = 1;
      ring_release = -1;
      repeat (hold_cycles) @(negedge ring_clk);
      ring_reset_release();
    endtask

    // Core reset of about 5 ns that falls between two ring_clk edges, so
    // the ring side never samples it. The specification asks for at least
    // four ring_clk cycles, so this checks only that no command runs twice
    // and no reply is made up.
    task automatic short_core_pulse();
      @(posedge ring_clk);
      #(2.6);
      rst_n             = 0;
      core_e1           = clk_edge + 1;
      core_blocked      = 1;
      core_release_edge = -1;
      flush_edge        = core_e1 + 3;
      bench_final_pkg::core_reset();
      verdicts_seen     = 0;
      #(5.0);
      rst_n             = 1;
      core_release_edge = clk_edge + 1;
    endtask

    // ----------------------------------------------------------------------
    // crossing
    // ----------------------------------------------------------------------

    // Ring reset after an odd number of completed commands at every stop,
    // the last of them a counter clear. A request toggle read as new after
    // the reset would clear the counters again under traffic.
    task automatic ring_reset_after_odd(int commands, int hold_cycles, int first_slot);
      ring_reset_cycle();
      for (int c = 0; c < commands - 1; c++) begin
        read_register(0, A_ID, top_id(), "top ID before the ring reset");
        for (int e = 0; e < ENGINES; e++) read_register(e + 1, A_ID, engine_id(), "engine ID before the ring reset");
      end
      wait_verdicts();
      write_register(0, A_DESCRIPTORS, '0, "clear DESCRIPTORS before the ring reset");
      descriptors = 0;
      for (int e = 0; e < ENGINES; e++) begin
        write_register(e + 1, A_VECTORS, '0, "clear VECTORS before the ring reset");
        vectors[e] = 0;
      end

      // Traffic through the reset
      for (int i = 0; i < 32; i++) push_packets(first_slot + i, 1, 4, 2);
      repeat (60) @(negedge clk);
      ring_reset_assert();
      bench_final_pkg::ring_reset();
      repeat (hold_cycles) @(negedge ring_clk);
      ring_reset_release();
      wait_ring_ready();
      for (int i = 32; i < 48; i++) push_packets(first_slot + i, 1, 4, 2);
      wait_verdicts();
      check_counters($sformatf("ring reset after %0d commands", commands));
    endtask

    // A short core reset while the ring master sends a new command. held
    // selects the last completed command of stop 0: 0 a read of ID, whose
    // reply data a made-up reply would return, 1 a write of REC_FLIP0,
    // which a repeat would arm again. Each engine's last command is a
    // write of NODE_FLIP.
    task automatic short_core_reset(int delay, int held, int first_slot);
      logic [38:0] mask;
      ring_reset_cycle();
      wait_verdicts();
      mask = 39'h1 << (3 + delay);
      if (held == 0) begin
        write_register(0, A_DESCRIPTORS, '0, "clear DESCRIPTORS");
        descriptors = 0;
        write_register(0, A_REC_FLIP, {1'b0, mask}, "REC_FLIP0 before the short reset");
        read_register(0, A_ID, top_id(), "ID before the short reset");
      end else begin
        read_register(0, A_ID, top_id(), "ID before the short reset");
        write_register(0, A_DESCRIPTORS, '0, "clear DESCRIPTORS");
        descriptors = 0;
        write_register(0, A_REC_FLIP, {1'b0, mask}, "REC_FLIP0 before the short reset");
      end
      for (int e = 0; e < ENGINES; e++) begin
        write_register(e + 1, A_NODE_FLIP, 40'h1 << (27 + e), "NODE_FLIP before the short reset");
      end

      fork
        begin
          if (held == 0) command_until_done(0, 0, REG_READ, A_DESCRIPTORS, '0, 1, '0, "DESCRIPTORS across a short core reset");
          else command_until_done(0, 0, REG_READ, A_ID, '0, 1, top_id(), "ID across a short core reset");
        end
        begin
          repeat (delay) @(negedge ring_clk);
          short_core_pulse();
        end
      join

      // Registers hold their reset values
      command_until_done(0, 0, REG_READ, A_REC_FLIP, '0, 1, '0, "REC_FLIP0 after a short core reset");
      command_until_done(0, 0, REG_READ, A_DESCRIPTORS, '0, 1, '0, "DESCRIPTORS after a short core reset");
      for (int e = 0; e < ENGINES; e++) begin
        command_until_done(e + 1, 0, REG_READ, A_NODE_FLIP, '0, 1, '0,
                           $sformatf("engine %0d NODE_FLIP after a short core reset", e));
      end
      command_until_done(2, 0, REG_READ, A_ID, '0, 1, engine_id(), "engine 1 ID after a short core reset");

      // Sweep and traffic as after any core reset. A repeated REC_FLIP0
      // write would reach one of the first records of the sweep, and its
      // single-bit error would be counted.
      wait_core_ready();
      if (core_ready_edge != core_release_edge + SWEEP_CYCLES + 3) begin
        fail($sformatf("desc_ready rose for edge X + %0d after a short core reset", core_ready_edge - core_release_edge));
      end
      read_register(0, A_STATUS, 40'd1, "STATUS after a short core reset");
      for (int i = 0; i < 48; i++) push_packets(i, 1, 4, 2);
      for (int i = 0; i < 8; i++) push_packets(first_slot + i, 1, 4, 2);
      wait_verdicts();
      check_counters($sformatf("short core reset %0d cycles into a command", delay));
    endtask

    // A ring reset after bytes 0 to n - 1 of a frame. The master starts the
    // frame again from byte 0, and that command and every later one must be
    // decoded and answered as sent.
    task automatic ring_reset_mid_frame(int bytes_before, int first_slot);
      int          base;
      logic [26:0] fields;
      logic [39:0] flip;
      wait_verdicts();
      base = ring_bytes_taken;
      fork
        begin
          case (bytes_before)
            1: read_register(0, A_ID, top_id(), "top ID restarted after a ring reset");
            2: begin
              flip = 40'h1 << (28 + bytes_before);
              write_register(3, A_NODE_FLIP, flip, "engine 2 NODE_FLIP restarted after a ring reset");
            end
            3: begin
              fields = {1'b1, 2'b00, 24'(3'd5) << (3 * (first_slot % 8))};
              write_node(1, 254, fields);
            end
            default: read_register(4, A_ID, engine_id(), "engine 3 ID restarted after a ring reset");
          endcase
        end
        begin
          wait (ring_bytes_taken >= base + bytes_before);
          ring_reset_under_master(6);
        end
      join
      if (ring_bytes_taken < base + 10 + bytes_before) fail("frame was not started again after the ring reset");

      // Later commands
      read_register(0, A_ID, top_id(), "top ID after a mid-frame ring reset");
      for (int e = 0; e < ENGINES; e++) read_register(e + 1, A_NODE_FLIP, {6'b0, node_flip[e]}, "NODE_FLIP after a mid-frame ring reset");
      write_register(3, A_NODE_FLIP, '0, "engine 2 NODE_FLIP clear");
      for (int i = 0; i < 8; i++) push_packets(first_slot + i, 1, 4, 2);
      wait_verdicts();
      check_counters($sformatf("ring reset after %0d bytes", bytes_before));
    endtask

    // A broadcast node write waits in every node loader through a burst
    // while the ring is reset, and its late reply comes while the stop
    // holds a read of an unknown address taken after the reset. That read
    // must still be answered ERROR. The write carries the word that the
    // node already holds, so the verdicts agree whether or not it lands.
    // delay moves the end of the burst against the read, in clk cycles.
    task automatic stale_node_reply(int stop, int delay, int first_slot);
      int          slots [$];
      int          extra;
      int          address;
      logic [26:0] fields;
      logic [79:0] frame;

      // The burst ends on engine 0 at the same cycle whatever its length
      extra = (5 - (bench_final_pkg::pointer + STALE_FLOWS) % 4) % 4;
      open_flows(STALE_FLOWS + extra, first_slot, slots, 2);

      // A level-1 word, so that the late reply can fall on the read's
      // command cycle, which a level-0 word misses by one cycle
      address = 0;
      while (address < 255 && !(node_set[0][1][address] && node_word[0][1][address] === node_word[1][1][address]
                                && node_word[0][1][address] === node_word[2][1][address]
                                && node_word[0][1][address] === node_word[3][1][address])) address++;
      if (!node_set[0][1][address]) fail("no level-1 word held alike by every engine");
      fields = node_word[0][1][address][26:0];

      @(negedge ring_clk);
      fork
        begin
          repeat (delay + 6 - 2 * extra) @(negedge clk);
          burst_flows(slots);
        end
        begin
          repeat (2) @(negedge ring_clk);
          frame = make_frame(0, 1, NODE_WRITE, 1 << 8 | address, {13'd0, fields});
          ring_send(frame);
          ring_tag = ~ring_tag;
          repeat (5) @(negedge ring_clk);
          if (!in_burst) fail("burst over before the node write reached the engines");

          ring_reset_assert();
          bench_final_pkg::ring_reset();
          repeat (2) @(negedge ring_clk);
          ring_reset_release();
          wait_ring_ready();
          ring_expect(stop, 0, REG_READ, 16'h0030, '0, ST_ERROR, 0, '0,
                      $sformatf("engine %0d unknown address behind a waiting node write, delay %0d", stop - 1, delay));
        end
      join
      for (int e = 0; e < ENGINES; e++) bench_final_pkg::node_write(e, 1, address, fields);
      wait_verdicts();
    endtask

    task automatic test_crossing();
      bring_up("tests/cases_final/compact_ensemble.hex");

      // Ring reset in mid-frame
      for (int n = 1; n <= 4; n++) ring_reset_mid_frame(n, 1300 + 10 * n);

      // Ring reset after odd and even command counts
      ring_reset_after_odd(1, 6, 1000);
      ring_reset_after_odd(3, 5, 1050);
      ring_reset_after_odd(2, 6, 1100);

      // Late node write reply after a ring reset
      for (int k = 0; k < 6; k++) stale_node_reply(1, 2 * k, 1400 + 210 * (k % 2));
      stale_node_reply(3, 13, 1400);
      stale_node_reply(3, 27, 1610);
      stale_node_reply(3, 29, 1400);
      for (int e = 0; e < ENGINES; e++) read_register(e + 1, A_ID, engine_id(), "engine ID after the late node write replies");
      write_register(1, A_NODE_FLIP, 40'h1, "engine 0 NODE_FLIP after the late node write replies");
      read_register(1, A_NODE_FLIP, 40'h1, "engine 0 NODE_FLIP read back");
      write_register(1, A_NODE_FLIP, '0, "engine 0 NODE_FLIP clear");
      check_counters("late node write replies");

      // Short core reset at several points of a new command
      for (int k = 0; k < 6; k++) short_core_reset(8 + k, k % 2, 1200 + 10 * k);
      check_flip_registers("crossing end");
    endtask

    // ----------------------------------------------------------------------
    // start_bit
    // ----------------------------------------------------------------------

    task automatic test_start_bit();
      longint triggers_before;
      bring_up("tests/cases_final/compact_ensemble.hex");

      // Start-less packets to records that the sweep left invalid, at each
      // spacing of the record pipeline
      for (int i = 0; i < 4; i++) push_packets(1900 + i, 0, 6, 2 + 2 * i);
      wait_verdicts();
      if (triggers != 0) fail($sformatf("model gave %0d triggers for start-less flows", triggers));
      check_counters("start-less flows after the sweep");

      // Two packets of each flow, then a core reset alone
      for (int i = 0; i < 8; i++) push_packets(1910 + i, 1, 2, 2);
      wait_descriptors();
      repeat (40) @(negedge clk);
      core_reset_assert();
      repeat (6) @(negedge ring_clk);
      core_reset_release();
      wait_core_ready();

      // Packets 3 to 6 without start give no verdict
      for (int i = 0; i < 8; i++) push_packets(1910 + i, 0, 4, 2 * (1 + i % 4));
      wait_verdicts();
      if (triggers != 0) fail("model gave a verdict for a flow cut by the core reset");
      check_counters("flows cut by the core reset");

      // A start packet and three more give one verdict from a fresh record
      triggers_before = triggers;
      for (int i = 0; i < 8; i++) push_packets(1910 + i, 1, 4, 2 * (1 + i % 4));
      for (int i = 0; i < 8; i++) push_packets(1910 + i, 0, 3, 2);
      wait_verdicts();
      if (triggers != triggers_before + 8) fail("restarted flows did not give one verdict each");

      // A start bit as the fourth packet opens a fresh record, with no verdict
      push_packets(1920, 1, 3, 2);
      push_packets(1920, 1, 3, 4);
      push_packets(1920, 0, 1, 6);
      wait_verdicts();
      check_counters("start_bit");
    endtask

    // ----------------------------------------------------------------------
    // Broadcast write behind a busy node loader
    // ----------------------------------------------------------------------

    // Write A is taken by every engine during a burst and waits in the node
    // loaders. Frame B follows with the other tag. The burst ends with a
    // trigger to engine 0, so engine 0 is the last to finish A, and the
    // start of the ring traffic moves by one ring_clk cycle in each round so
    // that in some round B passes engine 0 while A still waits there and
    // reaches engines 1 to 3 after they have finished it. The master must
    // see BUSY until every engine has taken B.
    task automatic broadcast_behind_loader(int round, int first_slot);
      int          slots [$];
      logic [79:0] frame_a;
      logic [79:0] frame_b;
      logic [79:0] answer;
      logic [26:0] leaf_a;
      logic [26:0] leaf_b;
      logic [26:0] root5;
      bit          received;
      int          tries;
      longint      burst_end;

      open_flows(184 + (5 - (bench_final_pkg::pointer + 184) % 4) % 4, first_slot, slots, 2);
      if ((bench_final_pkg::pointer + slots.size()) % 4 != 1) fail("broadcast round does not end on engine 0");
      leaf_a = {1'b1, 2'b00, 24'(3'd7) << (3 * (round % 8))};
      leaf_b = {1'b1, 2'b00, 24'(3'd6) << (3 * ((round + 3) % 8))};
      burst_end = -1;
      fork
        begin
          burst_flows(slots);
          burst_end = clk_edge;
        end
        begin
          repeat (10) @(negedge clk);
          repeat (round) @(negedge ring_clk);
          @(negedge ring_clk);
          frame_a = make_frame(0, 1, NODE_WRITE, 1 << 8 | 252, {13'd0, leaf_a});
          ring_tag = ~ring_tag;
          frame_b = make_frame(0, 1, NODE_WRITE, 1 << 8 | 253, {13'd0, leaf_b});
          ring_send(frame_a);
          ring_send(frame_b);
          ring_receive(answer, received);
          if (received && frame_status(answer) != ST_BUSY) fail($sformatf("write A answered %0d on its only pass", frame_status(answer)));
          ring_receive(answer, received);
          tries = 0;
          while (received && frame_status(answer) == ST_BUSY && tries < 100) begin
            ring_send(frame_b);
            ring_receive(answer, received);
            tries++;
          end
          if (!received || frame_status(answer) != ST_DONE) fail($sformatf("write B ended with status %0d", frame_status(answer)));
          if (burst_end < 0) fail("write B answered DONE during the burst");
          ring_tag = ~ring_tag;
        end
      join
      for (int e = 0; e < ENGINES; e++) begin
        bench_final_pkg::node_write(e, 1, 252, leaf_a);
        bench_final_pkg::node_write(e, 1, 253, leaf_b);
      end
      wait_verdicts();

      // Every engine classifies with both new words
      root5 = node_word[0][0][5][26:0];
      write_node(0, 5, {1'b0, 3'd4, 16'd600, 7'd126});
      for (int i = 0; i < 16; i++) push_packets(first_slot + 192 + i, 1, 4, 2);
      wait_verdicts();
      write_node(0, 5, root5);
    endtask

    // A stop may raise the status byte of a frame but never lower it. A
    // frame sent with a status already written stands for an engine that
    // answered before.
    task automatic status_never_lowered();
      logic [79:0] frame;
      logic [79:0] answer;
      bit          received;
      ring_expect(0, 1, REG_WRITE, A_NODE_FLIP, 40'h0, ST_DONE, 0, '0, "broadcast NODE_FLIP before the status probe");
      for (int code = ST_BUSY; code <= ST_ERROR; code++) begin
        frame      = make_frame(0, 1, REG_WRITE, A_NODE_FLIP, 40'h0);
        frame[70]  = ~ring_tag;
        frame[7:0] = 8'(code);
        @(negedge ring_clk);
        ring_send(frame);
        ring_receive(answer, received);
        if (received && frame_status(answer) != code) begin
          fail($sformatf("repeat with status %0d already written came back with %0d", code, frame_status(answer)));
        end
      end
    endtask

    // ----------------------------------------------------------------------
    // random
    // ----------------------------------------------------------------------

    task automatic test_random();
      int slot;
      bit start;
      int gaps [6] = '{2, 2, 2, 4, 6, 12};
      bring_up("tests/cases_final/compact_ensemble.hex");
      for (int i = 0; i < 1000; i++) begin
        slot  = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 2047) : $urandom_range(1800, 1831);
        start = $urandom_range(0, 11) == 0;
        push_packets(slot, start || first_packet(slot), 1, gaps[$urandom_range(0, 5)]);
        if (i % 500 == 499) wait_descriptors();
      end
      wait_verdicts();
      check_counters("random");
      if (triggers < 50) fail($sformatf("random traffic gave only %0d triggers", triggers));
    endtask

  endclass

  // ======================================================================
  // Run
  // ======================================================================

  initial begin
    int         seed;
    bench_steps steps;
    seed  = 1;
    steps = new;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, TREE_DEPTH %0d", test_name, seed, TREE_DEPTH);

    case (test_name)
      "workload":         steps.test_workload();
      "same_slot":        steps.test_same_slot();
      "ring_burst":       steps.test_ring_burst();
      "core_reset":       steps.test_core_reset();
      "ring_reset":       steps.test_ring_reset();
      "reset_edges":      steps.test_reset_edges();
      "record_errors":    steps.test_record_errors();
      "node_errors":      steps.test_node_errors();
      "registers":        steps.test_registers();
      "random":           steps.test_random();
      "crossing":         steps.test_crossing();
      "short_ring_reset": steps.test_short_ring_reset();
      "start_bit":        steps.test_start_bit();
      "saturation":       steps.test_saturation();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    if (walk_of_unset != 0) fail($sformatf("%0d walks read node words the bench never wrote", walk_of_unset));
    finish_run();
  end

  // Watchdog
  initial begin
    real watchdog_us;
    watchdog_us = 600.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail("watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
