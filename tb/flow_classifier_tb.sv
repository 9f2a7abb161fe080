// ----------------------------------------------------------------------
// flow_classifier_tb.sv    Self-checking testbench of the classifier top
// ----------------------------------------------------------------------

module flow_classifier_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import clingfish_pkg::TREE_DEPTH;
  import bench_model_pkg::*;

  localparam real    CLK_PERIOD     = 1.0;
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
  localparam int     A_PARITY       = 16'h0011;
  localparam int     A_FORMAT       = 16'h0012;
  localparam int     A_NODE_FLIP    = 16'h0020;

  localparam int     STALE_FLOWS    = 180;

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

  // Every delay of the bench is a constant, because a delay read from a
  // variable makes Verilator evaluate most of the design in its active
  // region, at about 8% more run time. +period_ns is therefore checked
  // against CLK_PERIOD and not applied.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.99 * CLK_PERIOD || period_ns > 1.01 * CLK_PERIOD) begin
      fail($sformatf("+period_ns=%0.3f, but clk runs at %0.3f ns", period_ns, CLK_PERIOD));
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
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ----------------------------------------------------------------------
  // Descriptor source
  // ----------------------------------------------------------------------

  typedef struct {
    logic [111:0] data;
    int           gap;
  } offer_t;

  typedef struct {
    logic [31:0] primary;
    logic [31:0] alternate;
    longint      trigger_edge;
    bit          burst;
  } expect_t;

  offer_t  desc_queue [$];
  expect_t expected   [$];
  logic [31:0] file_verdicts [$];

  bit     taking             = 0;
  bit     ready_before       = 0;
  longint last_transfer_edge = -100;
  longint first_transfer_after_reset = -1;
  bit     in_burst           = 0;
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
        distance = clk_edge - bench_model_pkg::last_edge[slot];
        if (distance == 2) spacing_seen[0]++;
        else if (distance == 4) spacing_seen[1]++;
        else if (distance == 6) spacing_seen[2]++;
        else if (distance >= 8 && distance < 64) spacing_seen[3]++;
        if (first_transfer_after_reset < 0) first_transfer_after_reset = clk_edge;
        if (apply_descriptor(desc_queue[0].data, clk_edge, primary, alternate)) begin
          expected.push_back('{primary, alternate, clk_edge, in_burst});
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
  // Verdict monitor
  // ----------------------------------------------------------------------

  int     verdicts_seen   = 0;
  int     max_latency     = 0;
  int     burst_verdicts  = 0;
  longint burst_first     = -1;
  longint burst_last      = -1;
  bit     check_files     = 0;

  always @(negedge clk) begin
    expect_t     head;
    int          latency;
    logic [31:0] from_file;

    if (flush_edge >= 0 && clk_edge >= flush_edge) begin
      expected.delete();
      flush_edge = -1;
      bench_model_pkg::verdicts = 0;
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
        bench_model_pkg::verdicts++;
        if (verdict_data !== head.primary && verdict_data !== head.alternate) begin
          fail($sformatf("verdict %08h, expected %08h (tag %04h, trigger at edge %0d)",
                         verdict_data, head.primary, head.primary[15:0], head.trigger_edge));
        end
        if (latency > max_latency) max_latency = latency;
        if (latency > LATENCY_BOUND) fail($sformatf("latency %0d cycles for tag %04h", latency, head.primary[15:0]));
        if (head.burst) begin
          if (burst_first < 0) burst_first = clk_edge;
          burst_last = clk_edge;
          burst_verdicts++;
        end
        if (check_files) begin
          if (file_verdicts.size() == 0) fail("more verdicts than tests/cases/workload_verdicts.hex holds");
          else begin
            from_file = file_verdicts.pop_front();
            if (verdict_data !== from_file) fail($sformatf("verdict %08h, generated file expects %08h", verdict_data, from_file));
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
    bench_model_pkg::core_reset();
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
    // Waits on the monitor rather than on the edge, so that a frame
    // completed at this edge is taken at once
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

  // Falling ring_clk edge at which the last command ended
  realtime ring_free_time = -1.0;

  // Sends a command, and its repeat, until the answer is final. The first
  // answer of a new command must be BUSY unless final_status allows an
  // immediate answer. A command that follows another one at once starts at
  // the edge where that one ended.
  task automatic ring_command(input logic [79:0] frame, input int final_status,
                              input bit check_data, input logic [39:0] data,
                              input string what, output logic [79:0] answer, output bit ok);
    logic [79:0] first;
    int          tries;
    int          level;
    bit          received;
    ok = 0;
    if ($realtime != ring_free_time) @(negedge ring_clk);
    ring_send(frame);

    // A node write ends one clk cycle later for each level below the root.
    // Its repeat is held back one ring_clk cycle from level 3 and two from
    // level 13, so that it finds the write done and is answered DONE, not
    // BUSY. Were the RTL slower, a BUSY answer would only cost another pass.
    level = int'(frame[59:56]);
    if (frame[67:64] == 4'(NODE_WRITE)) repeat ((level + 7) / 10) @(negedge ring_clk);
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
    check_answer(frame, answer, final_status, check_data && final_status == ST_DONE, data, what);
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
  } ring_request_t;

  ring_request_t ring_requests [$];
  int            requests_issued = 0;
  int            requests_done   = 0;

  initial begin
    ring_request_t request;
    logic [79:0]   answer;
    bit            ok;
    forever begin
      wait (ring_requests.size() > 0);
      request = ring_requests[0];
      ring_command(request.frame, request.final_status, request.check_data, request.data,
                   request.what, answer, ok);
      void'(ring_requests.pop_front());
      requests_done++;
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

  // The steps and tests are methods of a class because Verilator inlines
  // every module task into its caller, and one process holding all tests
  // then compiles for many minutes. Class methods stay separate functions.
  class bench_steps;

    task automatic ring_expect_frame(logic [79:0] frame, int final_status, bit check_data,
                                     logic [39:0] read_data, string what);
      int ticket;
      ring_requests.push_back('{frame, final_status, check_data, read_data, what});
      requests_issued++;
      ticket = requests_issued;
      wait (requests_done >= ticket);
    endtask

    task automatic ring_expect(int hop, bit broadcast, int opcode, int address, logic [39:0] data,
                               int final_status, bit check_data, logic [39:0] read_data, string what);
      ring_expect_frame(make_frame(hop, broadcast, opcode, address, data), final_status,
                        check_data, read_data, what);
    endtask

    task automatic read_register(int stop, int address, logic [39:0] value, string what);
      ring_expect(stop, 0, REG_READ, address, 40'h5A5A5A5A5A, ST_DONE, 1, value, what);
    endtask

    task automatic write_register(int stop, int address, logic [39:0] value, string what);
      ring_expect(stop, 0, REG_WRITE, address, value, ST_DONE, 0, '0, what);
      if (stop == 0 && address >= A_REC_FLIP && address < A_REC_FLIP + 4) begin
        bench_model_pkg::record_flip[address - A_REC_FLIP] = value[38:0];
      end
      if (stop > 0 && address == A_NODE_FLIP) bench_model_pkg::node_flip[stop - 1] = value[33:0];
    endtask

    // Skips a write that would leave every engine's word as it is
    task automatic update_node(int level, int address, logic [26:0] fields);
      bit same;
      same = 1;
      for (int e = 0; e < ENGINES; e++) begin
        if (!node_set[e][level][address] || node_flip[e] != '0
            || node_word[e][level][address] !== stored_node(fields)) same = 0;
      end
      if (!same) write_node(level, address, fields);
    endtask

    task automatic write_node(int level, int address, logic [26:0] fields);
      ring_expect(0, 1, NODE_WRITE, level << 8 | address, {13'd0, fields}, ST_DONE, 0, '0,
                  $sformatf("node write %0d/%0d", level, address));
      for (int e = 0; e < ENGINES; e++) bench_model_pkg::node_write(e, level, address, fields);
    endtask

    // ----------------------------------------------------------------------
    // Expected registers
    // ----------------------------------------------------------------------

    function automatic logic [39:0] top_id();
      return {8'h00, 16'hCF70, 8'h01, 8'(TREE_DEPTH)};
    endfunction

    function automatic logic [39:0] engine_id();
      return {8'h00, 16'hCF7E, 8'h01, 8'(TREE_DEPTH)};
    endfunction

    task automatic check_counters(string when);
      read_register(0, A_DESCRIPTORS, 40'(descriptors & 64'hFFFFFFFF), {when, " DESCRIPTORS"});
      read_register(0, A_TRIGGERS,    40'(triggers & 64'hFFFFFFFF),    {when, " TRIGGERS"});
      read_register(0, A_VERDICTS,    40'(bench_model_pkg::verdicts & 64'hFFFFFFFF), {when, " VERDICTS"});
      read_register(0, A_CORRECTED,   40'(rec_corrected),              {when, " REC_CORRECTED"});
      read_register(0, A_UNCORRECT,   40'(rec_uncorrectable),          {when, " REC_UNCORRECTABLE"});
      for (int e = 0; e < ENGINES; e++) begin
        read_register(e + 1, A_VECTORS, 40'(vectors[e] & 64'hFFFFFFFF), $sformatf("%s engine %0d VECTORS", when, e));
        read_register(e + 1, A_PARITY,  40'(parity_errors[e]),          $sformatf("%s engine %0d PARITY_ERRORS", when, e));
        read_register(e + 1, A_FORMAT,  40'(format_errors[e]),          $sformatf("%s engine %0d FORMAT_ERRORS", when, e));
      end
    endtask

    task automatic check_engine_counters(int engine, string when);
      read_register(engine + 1, A_VECTORS, 40'(vectors[engine] & 64'hFFFFFFFF), {when, " VECTORS"});
      read_register(engine + 1, A_PARITY,  40'(parity_errors[engine]),          {when, " PARITY_ERRORS"});
      read_register(engine + 1, A_FORMAT,  40'(format_errors[engine]),          {when, " FORMAT_ERRORS"});
    endtask

    task automatic check_flip_registers(string when);
      for (int n = 0; n < 4; n++) begin
        read_register(0, A_REC_FLIP + n, {1'b0, record_flip[n]}, $sformatf("%s REC_FLIP%0d", when, n));
      end
      for (int e = 0; e < ENGINES; e++) begin
        read_register(e + 1, A_NODE_FLIP, {6'b0, node_flip[e]}, $sformatf("%s engine %0d NODE_FLIP", when, e));
      end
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
      desc_queue.push_back('{data, gap});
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
      while (bench_model_pkg::pointer != 0) begin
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

    task automatic load_ensemble();
      for (int i = 0; i < MAX_ENSEMBLE; i++) ensemble[i] = '1;
      $readmemh("tests/cases/ensemble.hex", ensemble);
      ensemble_size = 0;
      while (ensemble_size < MAX_ENSEMBLE && ensemble[ensemble_size] !== '1) begin
        write_node(int'(ensemble[ensemble_size][47:40]), int'(ensemble[ensemble_size][39:32]),
                   ensemble[ensemble_size][26:0]);
        ensemble_size++;
      end
      if (ensemble_size == 0) fail("tests/cases/ensemble.hex holds no node writes");
    endtask

    task automatic bring_up();
      bench_model_pkg::core_reset();
      bench_model_pkg::ring_reset();
      for (int e = 0; e < ENGINES; e++)
        for (int l = 0; l < 16; l++)
          for (int a = 0; a < 256; a++) node_set[e][l][a] = 0;
      for (int s = 0; s < SLOTS; s++) slot_opened[s] = 0;
      repeat (6) @(negedge ring_clk);
      ring_reset_release();
      core_reset_release();
      wait_ring_ready();
      load_ensemble();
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
      int           triggers_sent;

      for (int i = 0; i < MAX_TRAFFIC; i++) begin
        opening[i]      = '1;
        burst[i]        = '1;
        verdict_file[i] = '1;
      end
      $readmemh("tests/cases/workload_open.hex", opening);
      $readmemh("tests/cases/workload_burst.hex", burst);
      $readmemh("tests/cases/workload_verdicts.hex", verdict_file);
      for (int i = 0; i < MAX_TRAFFIC && verdict_file[i] !== '1; i++) file_verdicts.push_back(verdict_file[i]);
      check_files = 1;

      bring_up();

      // Opening packets
      for (int i = 0; i < MAX_TRAFFIC && opening[i] !== '1; i++) push(opening[i], $urandom_range(2, 5));
      wait_descriptors();

      // Trigger burst, one every two cycles
      triggers_sent = 0;
      in_burst = 1;
      for (int i = 0; i < MAX_TRAFFIC && burst[i] !== '1; i++) begin
        push(burst[i], 2);
        triggers_sent++;
      end
      wait_descriptors();
      in_burst = 0;
      wait_verdicts();

      if (triggers_sent < 64) fail($sformatf("workload burst holds only %0d triggers", triggers_sent));
      if (file_verdicts.size() != 0) fail($sformatf("%0d verdicts of the generated file not delivered", file_verdicts.size()));
      check_burst(triggers_sent, "workload");
      check_counters("workload");

      $display("FIGURE verdicts_per_1000_cycles %0d", burst_rate());
      $display("FIGURE trigger_latency_cycles %0d", max_latency);
      $display("FIGURE tree_depth %0d", TREE_DEPTH);
    endtask

    // ----------------------------------------------------------------------
    // same_slot
    // ----------------------------------------------------------------------

    task automatic test_same_slot();
      int slot;
      bit start;
      bring_up();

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
          for (int e = 0; e < ENGINES; e++) bench_model_pkg::node_write(e, 0, 3, new_leaf);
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

      // Broadcast write behind a busy node loader
      for (int round = 0; round < 17; round++) broadcast_behind_loader(round, 100 + 260 * (round % 2));
      status_never_lowered();
      check_counters("broadcast behind a busy loader");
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

    task automatic test_core_reset();
      bring_up();
      for (int i = 0; i < 16; i++) push_packets(650 + i, 1, 4, 2);
      wait_verdicts();
      core_reset_once(3);
      core_reset_once(4);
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
      frame = make_frame(0, 1, NODE_WRITE, 0, {13'd0, node_word[0][0][0][26:0]});
      @(negedge ring_clk);
      ring_send(frame);
      fork
        ring_send(frame);
        begin
          repeat (interrupt_after_bytes) @(negedge ring_clk);
          ring_reset_assert();
        end
      join
      bench_model_pkg::ring_reset();
      repeat (8) @(negedge ring_clk);
      if (ring_in_ready) fail("ring_in_ready high during the ring reset");
      ring_reset_release();
      wait_ring_ready();

      // First frame in the first cycle ring_in_ready is high
      read_register(0, A_ID, top_id(), "ID right after the ring reset");
      read_register(3, A_ID, engine_id(), "engine 2 ID right after the ring reset");
      wait_verdicts();
      check_counters("after ring reset");
      check_flip_registers("after ring reset");
    endtask

    task automatic test_ring_reset();
      bring_up();
      ring_reset_once(3, 4);
      ring_reset_once(2, 14);
      for (int i = 0; i < 16; i++) push_packets(900 + i, 1, 4, 2);
      wait_verdicts();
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
      while (ring_stream) begin
        ring_in_valid = 1;
        ring_in_data  = frame[79 - 8 * index -: 8];
        if (ring_in_ready) index = (index + 1) % 10;
        else index = 0;
        @(negedge ring_clk);
      end
      ring_in_valid = 0;
      repeat (10) @(negedge ring_clk);
    endtask

    task automatic test_reset_edges();
      bring_up();

      // Core reset with a descriptor offered in every cycle
      for (int i = 0; i < 60; i++) push_packets(1000 + i, 1, 4, 0);
      repeat (200) @(negedge clk);
      core_reset_assert();
      repeat (6) @(negedge clk);
      desc_queue.delete();
      for (int i = 0; i < 40; i++) push_packets(1100 + i, 1, 4, 0);
      repeat (6) @(negedge ring_clk);
      core_reset_release();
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
      bring_up();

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
    // node_errors
    // ----------------------------------------------------------------------

    task automatic flows_on_every_engine(int first_slot, int rounds);
      for (int i = 0; i < 4 * rounds; i++) push_packets(first_slot + i, 1, 4, 2);
      wait_verdicts();
    endtask

    task automatic test_node_errors();
      logic [26:0] root0;
      logic [26:0] bottom [2];
      int          address;
      longint      formats;

      bring_up();
      root0 = node_word[0][0][0][26:0];

      // Parity error in engine 2 only
      write_register(3, A_NODE_FLIP, 40'h400, "NODE_FLIP engine 2");
      read_register(3, A_NODE_FLIP, 40'h400, "NODE_FLIP engine 2 read back");
      write_node(0, 0, root0);
      read_register(3, A_NODE_FLIP, '0, "NODE_FLIP engine 2 after the write");
      flows_on_every_engine(1500, 3);
      if (parity_errors[2] == 0 || parity_errors[0] + parity_errors[1] + parity_errors[3] != 0) begin
        fail("parity case did not reach engine 2 alone");
      end
      check_counters("parity error");
      write_node(0, 0, root0);

      // Error in the parity bit itself, engine 0
      write_register(1, A_NODE_FLIP, 40'h1 << 27, "NODE_FLIP engine 0");
      write_node(0, 1, node_word[0][0][1][26:0]);
      flows_on_every_engine(1520, 2);
      write_node(0, 1, node_word[1][0][1][26:0]);

      // Spare bits change nothing
      write_register(2, A_NODE_FLIP, 40'h3F << 28, "NODE_FLIP engine 1 spare bits");
      write_node(0, 2, node_word[0][0][2][26:0]);
      flows_on_every_engine(1540, 2);

      // Two flips inside one word keep parity and move the walk
      write_register(4, A_NODE_FLIP, 40'h3 << 7, "NODE_FLIP engine 3 threshold");
      write_node(0, 0, root0);
      flows_on_every_engine(1560, 2);
      write_node(0, 0, root0);

      // Interior nodes at the last level of tree 0
      formats = 0;
      for (int a = 0; a < 256; a++) begin
        if (node_set[0][TREE_DEPTH - 1][a] && node_word[0][TREE_DEPTH - 1][a][26]) begin
          write_node(TREE_DEPTH - 1, a, {1'b0, 3'd2, 16'd1000, 7'd3});
        end
      end
      run_probe_flows(16, 1600);
      for (int e = 0; e < ENGINES; e++) formats += format_errors[e];
      if (formats == 0) fail("no walk reached an interior node at the last level");
      check_counters("node_errors");
      check_flip_registers("node_errors");

      // Engine counters clear one at a time
      for (int e = 0; e < ENGINES; e++) begin
        if (format_errors[e] == 0) fail($sformatf("engine %0d has no format errors before the clears", e));
      end
      for (int e = 0; e < ENGINES; e++) begin
        write_register(e + 1, A_VECTORS, '0, $sformatf("clear engine %0d VECTORS", e));
        vectors[e] = 0;
        check_engine_counters(e, $sformatf("engine %0d after VECTORS clear", e));
        write_register(e + 1, A_PARITY, '0, $sformatf("clear engine %0d PARITY_ERRORS", e));
        parity_errors[e] = 0;
        check_engine_counters(e, $sformatf("engine %0d after PARITY_ERRORS clear", e));
        write_register(e + 1, A_FORMAT, '0, $sformatf("clear engine %0d FORMAT_ERRORS", e));
        format_errors[e] = 0;
        check_engine_counters(e, $sformatf("engine %0d after FORMAT_ERRORS clear", e));
      end

      // Every compare of every level, equal and one bit off
      ladder_vectors(1640, 0, 8'hA5, 16'h5A3C, 16'hC3E1, '{1000, 300, 1400, 64}, '{16'h1000, 16'h1234, 16'h2345, 16'h3001});
      ladder_vectors(1650, 1, 8'h3B, 16'hE817, 16'h0F4C, '{77, 1517, 260, 999}, '{16'hF000, 16'hF0F0, 16'h0321, 16'h0555});

      // Ties and near ties between every pair of classes
      class_ties(1660);
      check_counters("node_errors end");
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
        write_register(e + 1, A_PARITY, 40'h2A_AAAA_AAAA, "clear PARITY_ERRORS with data");
        parity_errors[e] = 0;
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
    // registers
    // ----------------------------------------------------------------------

    task automatic test_registers();
      logic [79:0] frame;
      logic [79:0] answer;
      bit          received;
      logic [26:0] root0;

      bring_up();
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

      // Counters after traffic, cleared by a write
      for (int i = 0; i < 8; i++) push_packets(1700 + i, 1, 4, 2);
      wait_verdicts();
      check_counters("registers");
      write_register(0, A_DESCRIPTORS, 40'hFFFFFFFFFF, "clear DESCRIPTORS");
      descriptors = 0;
      write_register(0, A_TRIGGERS, '0, "clear TRIGGERS");
      triggers = 0;
      write_register(0, A_VERDICTS, 40'h1, "clear VERDICTS");
      bench_model_pkg::verdicts = 0;
      write_register(0, A_CORRECTED, '0, "clear REC_CORRECTED");
      write_register(0, A_UNCORRECT, '0, "clear REC_UNCORRECTABLE");
      for (int e = 0; e < ENGINES; e++) begin
        write_register(e + 1, A_VECTORS, '0, "clear VECTORS");
        vectors[e] = 0;
        write_register(e + 1, A_PARITY, '0, "clear PARITY_ERRORS");
        write_register(e + 1, A_FORMAT, '0, "clear FORMAT_ERRORS");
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
      ring_expect(4, 0, REG_READ, 16'h0013, '0, ST_ERROR, 0, '0, "engine unknown address");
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
      for (int e = 0; e < ENGINES; e++) bench_model_pkg::node_write(e, 0, 0, root0);
      @(negedge ring_clk);
      ring_send(frame);
      ring_receive(answer, received);
      if (received) check_answer(frame, answer, ST_DONE, 0, '0, "repeat of a completed node write");
      for (int i = 0; i < 8; i++) push_packets(1720 + i, 1, 4, 2);
      wait_verdicts();
      if (parity_errors[1] == 0) fail("tag case did not reach engine 1");
      write_node(0, 0, root0);
      for (int i = 0; i < 8; i++) push_packets(1740 + i, 1, 4, 2);
      wait_verdicts();
      test_ring_repeats();
      check_counters("registers end");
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
      bench_model_pkg::ring_reset();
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
      bench_model_pkg::core_reset();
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
      bench_model_pkg::ring_reset();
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
      extra = (5 - (bench_model_pkg::pointer + STALE_FLOWS) % 4) % 4;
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
          bench_model_pkg::ring_reset();
          repeat (2) @(negedge ring_clk);
          ring_reset_release();
          wait_ring_ready();
          ring_expect(stop, 0, REG_READ, 16'h0030, '0, ST_ERROR, 0, '0,
                      $sformatf("engine %0d unknown address behind a waiting node write, delay %0d", stop - 1, delay));
        end
      join
      for (int e = 0; e < ENGINES; e++) bench_model_pkg::node_write(e, 1, address, fields);
      wait_verdicts();
    endtask

    task automatic test_crossing();
      bring_up();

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
      bring_up();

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

      open_flows(184 + (5 - (bench_model_pkg::pointer + 184) % 4) % 4, first_slot, slots, 2);
      if ((bench_model_pkg::pointer + slots.size()) % 4 != 1) fail("broadcast round does not end on engine 0");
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
        bench_model_pkg::node_write(e, 1, 252, leaf_a);
        bench_model_pkg::node_write(e, 1, 253, leaf_b);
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
      bring_up();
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
      "workload":      steps.test_workload();
      "same_slot":     steps.test_same_slot();
      "ring_burst":    steps.test_ring_burst();
      "core_reset":    steps.test_core_reset();
      "ring_reset":    steps.test_ring_reset();
      "reset_edges":   steps.test_reset_edges();
      "record_errors": steps.test_record_errors();
      "node_errors":   steps.test_node_errors();
      "registers":     steps.test_registers();
      "random":        steps.test_random();
      "crossing":      steps.test_crossing();
      "start_bit":     steps.test_start_bit();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    if (walk_of_unset != 0) fail($sformatf("%0d walks read node words the bench never wrote", walk_of_unset));
    finish_run();
  end

  // Watchdog
  initial begin
    #(400_000.0);
    fail("watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
