// hns by default; the three-lane bench sets these before it includes this file
`ifndef HNS_TB_TOP
`define HNS_TB_TOP hns_tb
`define HNS_TB_DESIGN hns
`define HNS_TB_SCAN_PORTS 16
`define HNS_TB_CASES "tests/cases"
`define HNS_TB_CASE_COPIES 1
`define HNS_TB_COUNT_CHECKS 0
`endif

module `HNS_TB_TOP;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOAD_MAX = 1 << 17;
  localparam int VALVE_MAX = 1 << 16;
  localparam int SENSE_MAX = 1 << 17;
  localparam int STEP_MAX = 4096;
  localparam int STEP_CYCLES = 320;
  localparam int FRAME_SLOT = 31;
  localparam int RING_TIMEOUT = 400;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_MIN = 16 * RING_PERIOD;
  localparam longint EDGE_CLEAR_PS = 250;
  localparam int SWEEP_FIRST = -4;
  // March C- makes ten accesses to every word, so no test of a 512-word macro ends sooner
  localparam int MARCH_MIN = 10 * 512;
  // with the solver stopped and no load in flight, March C- starts within this many cycles of mbist_mode
  localparam int MARCH_START = 16;
  localparam logic [3:0] NODE_ID = 4'd1;
  localparam logic [31:0] ID_VALUE = 32'h484E5301;

  // Cases that sit in lane 0, or in lanes 0 and 1, run again moved by each shift up to the copy
  // count, each from a core reset, because the hardened lanes are separate copies. The count
  // checks take the event counters and the load command count past their low bits.
  localparam int CASE_COPIES = `HNS_TB_CASE_COPIES;
  localparam bit COUNT_CHECKS = `HNS_TB_COUNT_CHECKS;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_LANES = 8'h01;
  localparam logic [7:0] REG_CTRL = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_ERROR = 8'h04;
  localparam logic [7:0] REG_STEP_LO = 8'h05;
  localparam logic [7:0] REG_STEP_HI = 8'h06;
  localparam logic [7:0] REG_UNDERRUNS = 8'h07;
  localparam logic [7:0] REG_OVERRUNS = 8'h08;
  localparam logic [7:0] REG_FRAME_ERRORS = 8'h09;
  localparam logic [7:0] REG_UPDATES = 8'h0A;
  localparam logic [7:0] REG_MBIST_FAIL = 8'h0B;
  localparam logic [7:0] REG_LANE_ERROR = 8'h10;

  // ring outcomes
  localparam int ANSWERED = 0;
  localparam int ABORTED = 1;
  localparam int LOST = 2;

  // valve frame additions in the streams run
  localparam int EXTRA_NONE = 0;
  localparam int EXTRA_SHORT = 1;
  localparam int EXTRA_LONG = 2;
  localparam int EXTRA_STALE = 3;

  logic core_clk = 0;
  logic ring_clk = 0;
`ifdef HNS_TB_RESET_EDGE
  // The hardened levels keep RTL assertions beside netlists. A reset that is low from time 0
  // has no edge, so registers from a random start would wait for a clock edge to clear, and
  // the resets start high and fall 1 ns in, clear of both clocks.
  logic core_rst_n = 1;
  logic ring_rst_n = 1;

  initial begin
    #1.0;
    core_rst_n = 0;
    ring_rst_n = 0;
  end
`else
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
`endif
  logic [63:0] valve_tdata = '0;
  logic valve_tvalid = 0;
  logic valve_tlast = 0;
  wire valve_tready;
  wire [63:0] sense_tdata;
  wire sense_tvalid;
  wire sense_tlast;
  logic sense_tready = 1;
  wire step_strobe;
  logic [63:0] load_tdata = '0;
  logic load_tvalid = 0;
  logic load_tlast = 0;
  wire load_tready;
  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  logic mbist_mode = 0;
  wire mbist_done;
  wire mbist_fail;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [`HNS_TB_SCAN_PORTS-1:0] scan_in = '0;
  wire [`HNS_TB_SCAN_PORTS-1:0] scan_out;

  `HNS_TB_DESIGN dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .valve_tdata(valve_tdata),
    .valve_tvalid(valve_tvalid),
    .valve_tlast(valve_tlast),
    .valve_tready(valve_tready),
    .sense_tdata(sense_tdata),
    .sense_tvalid(sense_tvalid),
    .sense_tlast(sense_tlast),
    .sense_tready(sense_tready),
    .step_strobe(step_strobe),
    .load_tdata(load_tdata),
    .load_tvalid(load_tvalid),
    .load_tlast(load_tlast),
    .load_tready(load_tready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .mbist_mode(mbist_mode),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "basic";
  string case_name = "";
  bit case_given = 0;
  string cases_dir = `HNS_TB_CASES;
  int seed = 1;
  int lanes = 0;
  real core_period = 7.8125;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.8125;
    forever begin
      #(core_period / 2) core_clk = 1;
      #(core_period / 2) core_clk = 0;
    end
  end

  // the odd offset keeps ring edges off the core grid
  initial begin
    #(13.377);
    forever begin
      ring_clk = 1;
      #(RING_PERIOD / 2);
      ring_clk = 0;
      #(RING_PERIOD / 2);
    end
  end

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  real core_rise_time = 0.0;
  always @(posedge core_clk) core_rise_time = $realtime;

  // Clock edges in whole picoseconds, the time precision. Each clock comes from one delay per
  // half period, so its edges repeat exactly from the last one.
  function automatic longint picoseconds(real time_ns);
    return longint'(time_ns * 1000.0);
  endfunction

  longint core_edge_ps = 0;
  longint core_half_ps = 1;
  longint ring_edge_ps = 0;
  longint ring_half_ps = 1;

  // A reset edge on the instant of a clock edge leaves the outcome to the event order, so every
  // reset edge is placed EDGE_CLEAR_PS or more from both clocks. It is checked from both sides,
  // since either side of a tie may run first.
  longint reset_edge_ps = -1;
  int reset_edges = 0;
  longint nearest_ps = -1;

  function automatic void edge_gap(longint gap, string what);
    if (nearest_ps < 0 || gap < nearest_ps) nearest_ps = gap;
    if (gap < EDGE_CLEAR_PS) fail($sformatf("%s %0d ps apart", what, gap));
  endfunction

  always @(core_clk) begin
    core_half_ps = picoseconds($realtime) - core_edge_ps;
    core_edge_ps = picoseconds($realtime);
    if (reset_edge_ps > 0) edge_gap(core_edge_ps - reset_edge_ps, "a reset edge and the core_clk edge after it");
  end

  always @(ring_clk) begin
    ring_half_ps = picoseconds($realtime) - ring_edge_ps;
    ring_edge_ps = picoseconds($realtime);
    if (reset_edge_ps > 0) edge_gap(ring_edge_ps - reset_edge_ps, "a reset edge and the ring_clk edge after it");
  end

  always @(core_rst_n or ring_rst_n) begin
    reset_edge_ps = picoseconds($realtime);
    if (reset_edge_ps > 0) begin
      reset_edges++;
      edge_gap(reset_edge_ps - core_edge_ps, "a core_clk edge and the reset edge after it");
      edge_gap(reset_edge_ps - ring_edge_ps, "a ring_clk edge and the reset edge after it");
    end
  end

  // failures
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 60) $display("%0.3f ns, core cycle %0d: error: %s", $realtime, core_cycle, message);
    else if (failures == 61) $display("further errors are counted but not shown");
  endfunction

  function automatic void expect_equal(string what, logic [63:0] seen, logic [63:0] wanted);
    if (seen !== wanted) fail($sformatf("%s is %0h, expected %0h", what, seen, wanted));
  endfunction

  task automatic finish_run();
    $display("%0d reset edges, the nearest %0d ps from a clock edge", reset_edges, nearest_ps);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", failures, test_name);
    $finish;
  endtask

  // watchdog
  initial begin
    real limit_us;
    limit_us = 6000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("%0.3f ns: error: watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  task automatic core_wait(input longint count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_wait(input longint count);
    repeat (count) @(negedge ring_clk);
  endtask

  // reset bookkeeping
  int core_epoch = 0;
  int ring_epoch = 0;
  real core_reset_began = 0.0;
  real core_reset_ended = -1.0;
  real ring_reset_began = 0.0;
  longint core_release_cycle = 0;
  bit x_checks = 0;

  initial begin
    #(2 * RING_PERIOD);
    x_checks = 1;
  end

  // case data
  logic [63:0] load_file [LOAD_MAX];
  logic [63:0] valve_file [VALVE_MAX];
  logic [63:0] sense_file [SENSE_MAX];
  logic [63:0] errors_file [16];
  logic [63:0] info_file [8];
  int load_count = 0;
  int case_steps = 0;
  int case_updates = -1;
  bit have_errors = 0;
  bit head_point [32];
  string case_loaded = "";

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit valve_flag(int step);
    return valve_file[1 + 9 * step][0];
  endfunction

  function automatic logic [63:0] valve_word(int step, int index);
    return valve_file[2 + 9 * step + index];
  endfunction

  function automatic logic [63:0] sense_word(int step, int index);
    return sense_file[1 + 17 * step + index];
  endfunction

  // sense points written by NODE words of the load stream's slot words
  function automatic void find_head_points();
    int position;
    int count;
    logic [63:0] word;
    foreach (head_point[i]) head_point[i] = 0;
    position = 1;
    while (position <= load_count) begin
      count = int'(load_file[position][31:0]);
      if (position + count > load_count) break;
      if (load_file[position][63:60] == 0) begin
        for (int index = 1; index <= count; index++) begin
          word = load_file[position + index];
          if (word[63:62] == 2 && word[55]) head_point[word[54:50]] = 1;
        end
      end
      position += 1 + count;
    end
  endfunction

  task automatic read_case(input string name);
    string folder;
    bit ok;
    folder = $sformatf("%s/lanes%0d/%s", cases_dir, lanes, name);
    ok = 1;
    foreach (load_file[i]) load_file[i] = '1;
    foreach (valve_file[i]) valve_file[i] = '1;
    foreach (sense_file[i]) sense_file[i] = '1;
    foreach (errors_file[i]) errors_file[i] = '0;
    foreach (info_file[i]) info_file[i] = '1;
    load_count = 0;
    case_steps = 0;
    case_updates = -1;
    have_errors = 0;
    case_loaded = "";

    if (!file_exists({folder, "/load.hex"}) || !file_exists({folder, "/valve.hex"}) || !file_exists({folder, "/sense.hex"})) begin
      fail($sformatf("case %s is missing load.hex, valve.hex or sense.hex", folder));
      return;
    end
    $readmemh({folder, "/load.hex"}, load_file);
    $readmemh({folder, "/valve.hex"}, valve_file);
    $readmemh({folder, "/sense.hex"}, sense_file);

    if (load_file[0] == 0 || load_file[0] >= LOAD_MAX || load_file[load_file[0]] === '1) begin
      fail($sformatf("%s/load.hex holds no stream, or fewer words than its count", folder));
      ok = 0;
    end
    if (valve_file[0] == 0 || valve_file[0] >= STEP_MAX || 9 * valve_file[0] >= VALVE_MAX || valve_file[9 * valve_file[0]] === '1) begin
      fail($sformatf("%s/valve.hex holds no steps, or fewer lines than its count", folder));
      ok = 0;
    end
    if (sense_file[0] != valve_file[0] || 17 * sense_file[0] >= SENSE_MAX || sense_file[17 * sense_file[0]] === '1) begin
      fail($sformatf("%s/sense.hex does not hold %0d frames", folder, valve_file[0]));
      ok = 0;
    end
    if (file_exists({folder, "/errors.hex"})) begin
      $readmemh({folder, "/errors.hex"}, errors_file);
      if (errors_file[0] != lanes + 1) begin
        fail($sformatf("%s/errors.hex holds %0d entries for %0d lanes", folder, errors_file[0], lanes));
        ok = 0;
      end
      have_errors = 1;
    end
    if (file_exists({folder, "/info.hex"})) begin
      $readmemh({folder, "/info.hex"}, info_file);
      if (info_file[0] != 4 || info_file[1] != lanes || info_file[2] != valve_file[0]) begin
        fail($sformatf("%s/info.hex does not agree with the lane count or the step count", folder));
        ok = 0;
      end
      case_updates = int'(info_file[3]);
    end
    if (!ok) return;

    load_count = int'(load_file[0]);
    case_steps = int'(valve_file[0]);
    case_loaded = name;
    find_head_points();
    $display("case %s: %0d load words, %0d steps, %0d updates per step", folder, load_count, case_steps, case_updates);
  endtask

  // ring master
  bit ring_busy = 0;
  bit ring_outstanding = 0;
  logic [47:0] response_queue [$];
  real response_times [$];
  logic [15:0] packet_words [3];
  int packet_count = 0;

  always @(negedge ring_rst_n) begin
    ring_epoch++;
    ring_reset_began = $realtime;
    ring_in_valid = 0;
  end

  always @(negedge ring_clk) begin
    if (x_checks && $isunknown({ring_out_valid, mbist_done, mbist_fail}))
      fail("ring_out_valid, mbist_done or mbist_fail is unknown");
    // every memory BIST of this bench passes
    if (x_checks && mbist_fail === 1)
      fail(mbist_done === 1 ? "mbist_fail high after a passing memory BIST" : "mbist_fail high before mbist_done");
    if (!ring_rst_n) begin
      if (x_checks && ring_reset_began < $realtime - 3 * RING_PERIOD && ring_out_valid === 1)
        fail("ring_out_valid during ring reset");
      packet_count = 0;
    end else if (ring_out_valid === 1) begin
      if ($isunknown(ring_out_data)) fail("ring_out_data unknown while valid");
      packet_words[packet_count] = ring_out_data;
      packet_count++;
      if (packet_count == 3) begin
        packet_count = 0;
        if (!ring_outstanding) fail($sformatf("ring packet %h %h %h with no request outstanding", packet_words[0], packet_words[1], packet_words[2]));
        else if (response_queue.size() != 0) fail("a second ring packet for one request");
        response_queue.push_back({packet_words[0], packet_words[1], packet_words[2]});
        response_times.push_back($realtime);
      end
    end else if (packet_count != 0) begin
      fail($sformatf("ring response broken off after %0d words", packet_count));
      packet_count = 0;
    end
  end

  // The transfer runs in one process of its own, so that its code is built once.
  bit ring_request = 0;
  logic [3:0] request_node = '0;
  bit request_write = 0;
  logic [7:0] request_address = '0;
  logic [31:0] request_data = '0;
  bit request_now = 0;
  int reply_outcome = 0;
  logic [1:0] reply_status = '0;
  logic [31:0] reply_value = '0;
  real reply_sent = 0.0;
  real reply_latency = 0.0;

  task automatic ring_transfer();
    logic [15:0] words [3];
    logic [47:0] packet;
    int epoch;
    int delay;
    longint waited;

    reply_outcome = LOST;
    reply_status = 0;
    reply_value = 0;
    reply_latency = 0;
    words[0] = {request_node, request_write, 3'b000, request_address};
    words[1] = request_write ? request_data[31:16] : 16'($urandom);
    words[2] = request_write ? request_data[15:0] : 16'($urandom);

    epoch = ring_epoch;
    if (!request_now) @(negedge ring_clk);
    if (ring_epoch != epoch || !ring_rst_n) begin
      reply_outcome = ABORTED;
      return;
    end
    response_queue.delete();
    response_times.delete();
    ring_outstanding = 1;
    ring_in_valid = 1;
    ring_in_data = words[0];
    @(posedge ring_clk);
    reply_sent = $realtime;
    for (int index = 1; index <= 3; index++) begin
      @(negedge ring_clk);
      if (ring_epoch != epoch) break;
      if (index < 3) begin
        ring_in_data = words[index];
      end else begin
        ring_in_valid = 0;
        ring_in_data = 16'($urandom);
      end
    end

    waited = 0;
    while (response_queue.size() == 0 && ring_epoch == epoch && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_epoch != epoch) begin
      reply_outcome = ABORTED;
      ring_in_valid = 0;
      response_queue.delete();
      response_times.delete();
    end else if (response_queue.size() == 0) begin
      fail($sformatf("no ring response to %s of node %0d register %02h", request_write ? "a write" : "a read", request_node,
                     request_address));
    end else begin
      reply_outcome = ANSWERED;
      packet = response_queue.pop_front();
      reply_latency = response_times.pop_front() - reply_sent;
      if (request_node != NODE_ID) begin
        delay = int'(reply_latency / RING_PERIOD - 2.5);
        if (delay != 3) fail($sformatf("a word for node %0d left ring_out %0d ring_clk cycles after it was sampled, not 3", request_node, delay));
        if (packet !== {words[0], words[1], words[2]})
          fail($sformatf("packet for node %0d came back as %h, sent %h %h %h", request_node, packet, words[0], words[1], words[2]));
      end else begin
        reply_status = packet[41:40];
        reply_value = packet[31:0];
        delay = int'(reply_latency / RING_PERIOD - 4.5);
        if (delay > 16) fail($sformatf("response to register %02h left %0d ring_clk cycles after the request", request_address, delay));
        if (packet[47:44] != NODE_ID || packet[43] != request_write || packet[42] != 0 || packet[39:32] != request_address || reply_status == 3)
          fail($sformatf("response word %h does not answer %s of register %02h", packet[47:32], request_write ? "a write" : "a read",
                         request_address));
        if ((request_write || reply_status != 0) && reply_value != 0)
          fail($sformatf("response to register %02h (write %0d, status %0d) carries data %h", request_address, request_write,
                         reply_status, reply_value));
      end
    end
    ring_outstanding = 0;
  endtask

  initial begin : ring_master
    forever begin
      wait (ring_request);
      ring_transfer();
      ring_request = 0;
    end
  end

  // One request, and its one response. Inputs change on the falling edge. With now set, the first
  // word is driven at once, so that the edge right after a reset release samples it.
  task automatic ring_access(input logic [3:0] node, input bit write, input logic [7:0] address, input logic [31:0] data,
                             input bit now, output int outcome, output logic [1:0] status, output logic [31:0] value,
                             output real sent, output real latency);
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1;
    request_node = node;
    request_write = write;
    request_address = address;
    request_data = data;
    request_now = now;
    ring_request = 1;
    wait (!ring_request);
    outcome = reply_outcome;
    status = reply_status;
    value = reply_value;
    sent = reply_sent;
    latency = reply_latency;
    ring_busy = 0;
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [1:0] status,
                            output logic [31:0] value);
    int outcome;
    real sent;
    real latency;
    ring_access(NODE_ID, write, address, data, 0, outcome, status, value, sent, latency);
    if (outcome != ANSWERED) begin
      status = 3;
      if (outcome == ABORTED) fail($sformatf("access to register %02h cut by a ring reset", address));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] status;
    reg_access(0, address, 0, status, value);
    if (status != 0) fail($sformatf("read of register %02h answered with status %0d", address, status));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] value;
    reg_access(1, address, data, status, value);
    if (status != 0) fail($sformatf("write of register %02h answered with status %0d", address, status));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    reg_read(address, value);
    expect_equal(what, value, wanted);
  endtask

  // A read that retries while the ring still sees the core in reset.
  task automatic reg_read_settled(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] status;
    status = 1;
    for (int attempt = 0; attempt < 40 && status == 1; attempt++) begin
      reg_access(0, address, 0, status, value);
      if (status == 1) ring_wait(4);
    end
    if (status != 0) fail($sformatf("read of register %02h still answered with status %0d", address, status));
  endtask

  // Status 1 may answer a core register only when the ring side can have seen a core reset, and must
  // answer it when the reset covered the whole access.
  function automatic void judge_core_status(logic [7:0] address, logic [1:0] status, real sent, real answered);
    bit reset_near;
    bit reset_throughout;
    reset_near = core_reset_began <= answered && (core_reset_ended < core_reset_began || core_reset_ended > sent - 25 * RING_PERIOD);
    reset_throughout = core_reset_ended < core_reset_began && core_reset_began < sent - 8 * RING_PERIOD;
    if (status == 1 && !reset_near)
      fail($sformatf("register %02h answered with status 1 with no core reset near", address));
    if (status == 0 && reset_throughout)
      fail($sformatf("register %02h answered with status 0 while the core was in reset", address));
    if (status == 2)
      fail($sformatf("register %02h answered as unknown", address));
  endfunction

  // background ring traffic
  bit traffic_on = 0;
  int traffic_count = 0;

  initial begin : traffic
    logic [7:0] address;
    logic [1:0] status;
    logic [31:0] value;
    int outcome;
    real sent;
    real latency;
    forever begin
      @(negedge ring_clk);
      if (traffic_on && ring_rst_n) begin
        case ($urandom_range(7))
          0: address = REG_ID;
          1: address = REG_LANES;
          2: address = REG_CTRL;
          3: address = REG_STATUS;
          4: address = REG_STEP_LO;
          5: address = REG_UPDATES;
          6: address = REG_ERROR;
          default: address = REG_MBIST_FAIL;
        endcase
        ring_access(NODE_ID, 0, address, 0, 0, outcome, status, value, sent, latency);
        if (outcome == ANSWERED) begin
          traffic_count++;
          if (address == REG_ID) expect_equal("ID during traffic", {status, value}, {2'd0, ID_VALUE});
          else if (address == REG_LANES) expect_equal("LANES during traffic", {status, value}, {2'd0, 32'(lanes)});
          else judge_core_status(address, status, sent, sent + latency);
        end
        ring_wait($urandom_range(2));
      end
    end
  end

  task automatic traffic_stop();
    traffic_on = 0;
    while (ring_busy) @(negedge ring_clk);
  endtask

  // core resets
  bit run_open = 0;
  bit feed_enable = 0;
  bit strobe_forbidden = 0;
  longint strobes = 0;
  longint last_strobe_cycle = 0;
  real last_strobe_time = 0.0;
  longint step_cycles_min = 0;
  longint step_cycles_max = 0;
  bit strobe_previous = 0;

  always @(negedge core_rst_n) begin
    core_epoch++;
    core_reset_began = $realtime;
    load_tvalid = 0;
    valve_tvalid = 0;
    run_open = 0;
    feed_enable = 0;
    strobe_forbidden = 1;
    strobes = 0;
  end

  always @(posedge core_rst_n) begin
    core_reset_ended = $realtime;
    core_release_cycle = core_cycle;
  end

  // strobe and port rules
  always @(negedge core_clk) begin
    bit in_reset;
    longint spacing;
    in_reset = !core_rst_n && core_reset_began < $realtime - 3 * core_period && $realtime > 3 * core_period;
    if (x_checks && $isunknown({valve_tready, sense_tvalid, step_strobe, load_tready}))
      fail("valve_tready, sense_tvalid, step_strobe or load_tready is unknown");
    if (x_checks && sense_tvalid === 1 && $isunknown({sense_tdata, sense_tlast}))
      fail("sense_tdata or sense_tlast unknown while valid");
    if (in_reset && (valve_tready !== 0 || load_tready !== 0 || sense_tvalid !== 0 || step_strobe !== 0))
      fail($sformatf("a stream port or the strobe is active during core reset (tready valve %b load %b, sense_tvalid %b, strobe %b)",
                     valve_tready, load_tready, sense_tvalid, step_strobe));
    if (core_rst_n && core_reset_ended >= 0 && core_cycle > core_release_cycle + 16 && valve_tready !== 1)
      fail("valve_tready low with the core out of reset");
    if (run_open && strobes > 0 && core_cycle - last_strobe_cycle < STEP_CYCLES && load_tready === 1)
      fail("load_tready high while the solver runs");

    if (step_strobe === 1 && core_rst_n) begin
      if (strobe_previous) fail("step strobe longer than one cycle");
      if (strobe_forbidden) fail("step strobe after the solver should have stopped");
      if (strobes > 0) begin
        spacing = core_cycle - last_strobe_cycle;
        if (spacing != STEP_CYCLES) fail($sformatf("steps %0d cycles apart", spacing));
        if (step_cycles_min == 0 || spacing < step_cycles_min) step_cycles_min = spacing;
        if (spacing > step_cycles_max) step_cycles_max = spacing;
      end
      strobes++;
      last_strobe_cycle = core_cycle;
      last_strobe_time = $realtime;
    end
    strobe_previous = step_strobe === 1;
  end

  longint mbist_done_cycle = 0;
  always @(posedge mbist_done) mbist_done_cycle = core_cycle;

  longint mbist_high_cycles = 0;
  always @(negedge core_clk) begin
    mbist_high_cycles = mbist_mode ? mbist_high_cycles + 1 : 0;
    if (mbist_high_cycles > 4 && load_tready === 1) fail("load_tready high in memory BIST");
  end

  // sense monitor
  logic [63:0] frame [17];
  int frame_count = 0;
  logic [64:0] stall_word = '0;
  int compare_steps = 0;
  int frames_received = 0;
  longint last_frame_step = -1;
  bit frame_seen [STEP_MAX];
  int frame_mismatches = 0;
  bit finite_heads = 0;
  int heads_checked = 0;

  function automatic void check_frame();
    longint step;
    int wrong;
    step = longint'(frame[0][47:0]);
    if (frame[0][63:56] != 8'hA5 || frame[0][55:48] != lanes)
      fail($sformatf("sense header %h", frame[0]));
    if (!run_open) begin
      fail($sformatf("sense frame of step %0d with no run open", step));
      return;
    end
    if (step <= last_frame_step) fail($sformatf("sense frame of step %0d after that of step %0d", step, last_frame_step));
    if (step >= strobes) fail($sformatf("sense frame of step %0d before that step started", step));
    last_frame_step = step;
    frames_received++;
    if (step < STEP_MAX) frame_seen[step] = 1;
    if (finite_heads) begin
      for (int point = 0; point < 32; point++) begin
        if (!head_point[point]) continue;
        heads_checked++;
        if (frame[1 + point / 2][32 * (point % 2) + 23 +: 8] == 8'hFF)
          fail($sformatf("sense frame of step %0d holds head %h at point %0d, which is not finite", step,
                         frame[1 + point / 2][32 * (point % 2) +: 32], point));
      end
    end
    if (step < compare_steps) begin
      wrong = -1;
      for (int index = 16; index >= 0; index--)
        if (frame[index] !== sense_word(int'(step), index)) wrong = index;
      if (wrong >= 0) begin
        frame_mismatches++;
        fail($sformatf("sense frame of step %0d word %0d is %h, expected %h", step, wrong, frame[wrong], sense_word(int'(step), wrong)));
      end
    end
  endfunction

  // sense port, and its back-pressure for the next edge
  int tready_mode = 0;
  int tready_percent = 100;
  bit previous_valid = 0;
  bit previous_ready = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      frame_count = 0;
    end else begin
      if (previous_valid && previous_ready) begin
        frame[frame_count] = stall_word[63:0];
        if (stall_word[64] !== (frame_count == 16)) fail($sformatf("sense_tlast is %b on word %0d", stall_word[64], frame_count));
        frame_count++;
        if (frame_count == 17 || stall_word[64] === 1) begin
          if (frame_count == 17) check_frame();
          frame_count = 0;
        end
      end
      if (previous_valid && !previous_ready) begin
        if (sense_tvalid !== 1) fail("sense_tvalid fell before its transfer");
        else if ({sense_tlast, sense_tdata} !== stall_word) fail("sense_tdata or sense_tlast changed while stalled");
      end
    end
    case (tready_mode)
      0: sense_tready = 1;
      1: sense_tready = $urandom_range(99) < tready_percent;
      default: sense_tready = 0;
    endcase
    previous_valid = core_rst_n && sense_tvalid === 1;
    previous_ready = sense_tready;
    stall_word = {sense_tlast, sense_tdata};
  end

  // load port
  task automatic load_transfer(input int first, input int count, input bit gaps, input bit now, output bit done);
    int index;
    int idle;
    int epoch;
    bit valid;
    bit ready;
    longint start;
    done = 0;
    index = 0;
    idle = 0;
    epoch = core_epoch;
    start = core_cycle;
    if (count <= 0) begin
      done = 1;
      return;
    end
    if (!now) @(negedge core_clk);
    if (core_epoch != epoch) return;
    load_tvalid = 1;
    load_tdata = load_file[first];
    load_tlast = count == 1;
    valid = 1;
    ready = load_tready === 1;
    while (index < count) begin
      @(negedge core_clk);
      if (core_epoch != epoch) begin
        load_tvalid = 0;
        return;
      end
      if (core_cycle - start > 8 * longint'(count) + 200000) begin
        fail($sformatf("load stalled at word %0d of %0d", index, count));
        load_tvalid = 0;
        return;
      end
      if (valid && ready) begin
        index++;
        if (index == count) begin
          load_tvalid = 0;
          valid = 0;
        end else if (gaps && $urandom_range(3) == 0) begin
          load_tvalid = 0;
          valid = 0;
          idle = $urandom_range(3, 1);
        end else begin
          load_tdata = load_file[first + index];
          load_tlast = gaps ? 1'($urandom) : index == count - 1;
        end
      end else if (!valid) begin
        idle--;
        if (idle == 0) begin
          load_tvalid = 1;
          load_tdata = load_file[first + index];
          load_tlast = gaps ? 1'($urandom) : index == count - 1;
          valid = 1;
        end
      end
      ready = load_tready === 1;
    end
    done = 1;
  endtask

  bit load_request = 0;
  int load_request_first = 0;
  int load_request_count = 0;
  bit load_request_gaps = 0;
  bit load_request_now = 0;
  bit load_reply = 0;

  initial begin : load_driver
    forever begin
      wait (load_request);
      load_transfer(load_request_first, load_request_count, load_request_gaps, load_request_now, load_reply);
      load_request = 0;
    end
  end

  task automatic load_send(input int first, input int count, input bit gaps, input bit now, output bit done);
    while (load_request) @(negedge core_clk);
    load_request_first = first;
    load_request_count = count;
    load_request_gaps = gaps;
    load_request_now = now;
    load_request = 1;
    wait (!load_request);
    done = load_reply;
  endtask

  task automatic load_case(input bit gaps);
    bit done;
    load_send(1, load_count, gaps, 0, done);
    if (!done) fail("the load stream was not taken");
    core_wait(32);
  endtask

  // valve port
  logic [63:0] valve_words [16];
  bit valve_lasts [16];

  task automatic valve_transfer(input int count, input bit gaps, input bit now, output bit done);
    int index;
    int idle;
    int epoch;
    bit valid;
    bit ready;
    longint start;
    done = 0;
    index = 0;
    idle = 0;
    epoch = core_epoch;
    start = core_cycle;
    if (!now) @(negedge core_clk);
    if (core_epoch != epoch) return;
    valve_tvalid = 1;
    valve_tdata = valve_words[0];
    valve_tlast = valve_lasts[0];
    valid = 1;
    ready = valve_tready === 1;
    while (index < count) begin
      @(negedge core_clk);
      if (core_epoch != epoch) begin
        valve_tvalid = 0;
        return;
      end
      if (core_cycle - start > 1000) begin
        fail($sformatf("valve frame stalled at word %0d", index));
        valve_tvalid = 0;
        return;
      end
      if (valid && ready) begin
        index++;
        if (index == count) begin
          valve_tvalid = 0;
          valve_tlast = 0;
          valid = 0;
        end else if (gaps && $urandom_range(3) == 0) begin
          valve_tvalid = 0;
          valid = 0;
          idle = $urandom_range(2, 1);
        end else begin
          valve_tdata = valve_words[index];
          valve_tlast = valve_lasts[index];
        end
      end else if (!valid) begin
        idle--;
        if (idle == 0) begin
          valve_tvalid = 1;
          valve_tdata = valve_words[index];
          valve_tlast = valve_lasts[index];
          valid = 1;
        end
      end
      ready = valve_tready === 1;
    end
    done = 1;
  endtask

  bit valve_request = 0;
  int valve_request_count = 0;
  bit valve_request_gaps = 0;
  bit valve_request_now = 0;
  bit valve_reply = 0;

  initial begin : valve_driver
    forever begin
      wait (valve_request);
      valve_transfer(valve_request_count, valve_request_gaps, valve_request_now, valve_reply);
      valve_request = 0;
    end
  end

  task automatic valve_send(input int count, input bit gaps, input bit now, output bit done);
    while (valve_request) @(negedge core_clk);
    valve_request_count = count;
    valve_request_gaps = gaps;
    valve_request_now = now;
    valve_request = 1;
    wait (!valve_request);
    done = valve_reply;
  endtask

  task automatic valve_frame(input int step, input bit gaps);
    bit done;
    for (int index = 0; index < 8; index++) begin
      valve_words[index] = valve_word(step, index);
      valve_lasts[index] = index == 7;
    end
    valve_send(8, gaps, 0, done);
  endtask

  // Frames that the port must discard: tlast early, or a ninth word without tlast. A stale frame is
  // complete but is replaced by the right one before the step starts.
  task automatic valve_extra(input int kind, input bit gaps);
    bit done;
    int count;
    count = kind == EXTRA_SHORT ? 1 + $urandom_range(6) : kind == EXTRA_LONG ? 9 + $urandom_range(3) : 8;
    for (int index = 0; index < count; index++) begin
      valve_words[index] = {$urandom, $urandom};
      valve_lasts[index] = index == count - 1;
    end
    valve_send(count, gaps, 0, done);
  endtask

  // valve feeder
  int feed_limit = 0;
  bit feed_extend = 0;
  bit feed_gaps = 0;
  int feed_extra [STEP_MAX];
  bit feed_late [STEP_MAX];

  task automatic feed_step(input int step);
    if (step >= feed_limit) return;
    if (step < case_steps) begin
      if (feed_extra[step] != EXTRA_NONE) valve_extra(feed_extra[step], feed_gaps);
      if (valve_flag(step)) valve_frame(step, feed_gaps && !feed_late[step]);
    end else if (feed_extend) begin
      valve_frame(case_steps - 1, feed_gaps);
    end
  endtask

  initial begin : feeder
    longint handled;
    handled = 0;
    forever begin
      @(negedge core_clk);
      if (!feed_enable) begin
        handled = strobes;
      end else if (strobes > handled) begin
        handled = strobes;
        core_wait(handled < STEP_MAX && feed_late[handled] ? STEP_CYCLES - 24 : 16);
        if (feed_enable) feed_step(int'(handled));
      end
    end
  end

  // runs
  int expected_underruns = 0;
  int expected_frame_errors = 0;
  logic [31:0] updates_seen = 0;

  task automatic open_run(input int steps, input bit extend);
    compare_steps = steps < case_steps ? steps : case_steps;
    frames_received = 0;
    last_frame_step = -1;
    frame_mismatches = 0;
    foreach (frame_seen[i]) frame_seen[i] = 0;
    strobes = 0;
    strobe_forbidden = 0;
    feed_limit = steps;
    feed_extend = extend;
    expected_underruns = 0;
    expected_frame_errors = 0;
    for (int step = 0; step < compare_steps; step++) begin
      if (!valve_flag(step)) expected_underruns++;
      if (feed_extra[step] == EXTRA_SHORT || feed_extra[step] == EXTRA_LONG) expected_frame_errors++;
    end
    run_open = 1;
  endtask

  bit first_frame_sent = 0;

  task automatic start_run(input int steps, input bit extend);
    reg_write(REG_UNDERRUNS, 0);
    reg_write(REG_OVERRUNS, 0);
    reg_write(REG_FRAME_ERRORS, 0);
    open_run(steps, extend);
    if (feed_extra[0] != EXTRA_NONE) valve_extra(feed_extra[0], feed_gaps);
    if (case_steps > 0 && valve_flag(0) && !first_frame_sent) valve_frame(0, feed_gaps);
    first_frame_sent = 0;
    core_wait(4);
    feed_enable = 1;
    reg_write(REG_CTRL, 1);
    for (int cycle = 0; cycle < 2000 && strobes == 0; cycle++) core_wait(1);
    if (strobes == 0) fail("no step strobe after the run was started");
  endtask

  task automatic wait_strobes(input longint count);
    longint limit;
    limit = core_cycle + (count - strobes + 2) * STEP_CYCLES + 2000;
    while (strobes < count && run_open && core_cycle < limit) core_wait(1);
    if (strobes < count) fail($sformatf("%0d step strobes seen, waited for %0d", strobes, count));
  endtask

  task automatic wait_slot(input int slot);
    while (run_open && core_cycle - last_strobe_cycle < slot) core_wait(1);
  endtask

  // Stop with CTRL written in the last step, then wait for the running bit and the last frame.
  task automatic stop_run(input int steps, input int slot);
    logic [31:0] value;
    longint seen;
    longint start;
    wait_strobes(steps);
    wait_slot(slot);
    reg_write(REG_CTRL, 0);
    if (strobes != steps) fail($sformatf("the stop landed in step %0d, sent in step %0d", strobes - 1, steps - 1));
    strobe_forbidden = 1;
    reg_expect(REG_CTRL, 0, "CTRL after a stop");
    value = 1;
    start = core_cycle;
    while (value[0] && core_cycle - start < 4000) begin
      reg_read(REG_STATUS, value);
      seen = core_cycle;
      if (!value[0] && seen < last_strobe_cycle + STEP_CYCLES - 2)
        fail($sformatf("running fell %0d cycles into the last step", seen - last_strobe_cycle));
    end
    if (value[0]) fail("STATUS.running did not fall after a stop");
    start = core_cycle;
    while (last_frame_step < steps - 1 && core_cycle - start < 4000) core_wait(1);
    core_wait(64);
  endtask

  function automatic logic [31:0] lane_errors_expected(int lane);
    return have_errors ? errors_file[1 + lane][31:0] : 0;
  endfunction

  function automatic logic [31:0] error_expected();
    return have_errors ? errors_file[1 + lanes][31:0] : 0;
  endfunction

  task automatic check_errors(input logic [31:0] error_extra);
    logic [31:0] value;
    bit any;
    any = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      reg_read(REG_LANE_ERROR + 8'(lane), value);
      expect_equal($sformatf("LANE_ERROR[%0d]", lane), value, lane_errors_expected(lane));
      any |= value != 0;
    end
    reg_read(REG_ERROR, value);
    expect_equal("ERROR", value, error_expected() | error_extra);
    any |= value != 0;
    reg_read(REG_STATUS, value);
    expect_equal("STATUS.error", value[4], any);
  endtask

  // End of a run: every frame there or counted as dropped, the counters and the error registers.
  task automatic check_run(input int steps, input logic [31:0] error_extra, input bit check_underruns);
    logic [31:0] value;
    int missing;
    missing = 0;
    for (int step = 0; step < steps && step < STEP_MAX; step++) missing += !frame_seen[step];
    if (frames_received + missing != steps) fail($sformatf("%0d frames for %0d steps", frames_received, steps));
    reg_read(REG_OVERRUNS, value);
    expect_equal("OVERRUNS", value, missing);
    if (check_underruns) begin
      reg_read(REG_UNDERRUNS, value);
      expect_equal("UNDERRUNS", value, expected_underruns);
    end
    reg_read(REG_FRAME_ERRORS, value);
    expect_equal("FRAME_ERRORS", value, expected_frame_errors);
    reg_read(REG_STATUS, value);
    expect_equal("STATUS.running", value[0], 0);
    reg_read(REG_UPDATES, value);
    updates_seen = value;
    if (case_updates >= 0) expect_equal("UPDATES", value, case_updates);
    reg_read(REG_STEP_HI, value);
    expect_equal("STEP_HI", value, 0);
    reg_read(REG_STEP_LO, value);
    expect_equal("STEP_LO after the run", value, steps);
    check_errors(error_extra);
    $display("run of %0d steps: %0d frames, %0d compared, %0d dropped, %0d mismatched", steps, frames_received,
             compare_steps, missing, frame_mismatches);
    run_open = 0;
    feed_enable = 0;
  endtask

  // every error bit clear, whatever the case's errors.hex holds
  bit errors_clear = 0;

  task automatic expect_no_errors(input string when);
    logic [31:0] value;
    for (int lane = 0; lane < lanes; lane++) reg_expect(REG_LANE_ERROR + 8'(lane), 0, $sformatf("LANE_ERROR[%0d] %s", lane, when));
    reg_expect(REG_ERROR, 0, {"ERROR ", when});
    reg_read(REG_STATUS, value);
    expect_equal({"STATUS.error ", when}, value[4], 0);
  endtask

  // one case from load to stop
  task automatic run_case(input string name, input bit gaps);
    read_case(name);
    if (case_loaded != name) return;
    feed_gaps = gaps;
    tready_mode = gaps ? 1 : 0;
    tready_percent = 70;

    // a frame pending across the load replaces the loaded valve values at step 0
    if (gaps && valve_flag(0)) begin
      valve_frame(0, 1);
      first_frame_sent = 1;
    end
    load_case(gaps);
    start_run(case_steps, 0);
    if (case_steps >= 3) begin
      wait_strobes(3);
      reg_read(REG_UPDATES, updates_seen);
      if (case_updates >= 0) expect_equal("UPDATES while running", updates_seen, case_updates);
      if (errors_clear) expect_no_errors("while running");
    end
    stop_run(case_steps, $urandom_range(150, 8));
    check_run(case_steps, 0, 1);
    tready_mode = 0;
  endtask

  // A further case in the same run starts from a core reset, because sense points keep their values
  // from one run to the next and a case expects those it never writes to read zero.
  task automatic reset_for_case();
    core_wait(16);
    core_reset_pulse(RESET_MIN);
    expect_reset_values();
  endtask

  // Heads far out of range: every head in every frame finite, and no error bit set at any time.
  task automatic test_limits(input string name);
    finite_heads = 1;
    errors_clear = 1;
    heads_checked = 0;
    run_case(name, 0);
    expect_no_errors("after the run");
    if (heads_checked == 0) fail("no head was checked for a finite value");
    $display("%0d heads in sense frames checked finite", heads_checked);
    finite_heads = 0;
    errors_clear = 0;
  endtask

  // A pair case with a fault whose error bits the specification gives: a non-finite correction sets
  // the nonfinite bit, and a broken pair the loop hazard bit.
  task automatic test_pair_errors(input string name, input int lane, input logic [31:0] wanted);
    logic [31:0] value;
    reset_for_case();
    run_case(name, 0);
    if (case_loaded != name) return;
    reg_read(REG_LANE_ERROR + 8'(lane), value);
    expect_equal($sformatf("LANE_ERROR[%0d] after the %s case", lane, name), value, wanted);
  endtask

  task automatic test_workload();
    real steady_start;
    read_case(case_name);
    if (case_loaded != case_name) return;
    feed_gaps = 0;
    tready_mode = 0;
    load_case(0);
    start_run(case_steps, 0);
    steady_start = last_strobe_time;
    if (case_steps < 3) fail("the workload case has fewer than three steps");
    wait_strobes(3);
    reg_read(REG_UPDATES, updates_seen);
    if (case_updates >= 0) expect_equal("UPDATES while running", updates_seen, case_updates);
    $display("FIGURE updates_per_step %0d", updates_seen);
    stop_run(case_steps, 150);
    $display("FIGURE steady_start_ns %0.1f", steady_start);
    $display("FIGURE steady_end_ns %0.1f", last_strobe_time + STEP_CYCLES * core_period);
    check_run(case_steps, 0, 1);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE step_cycles %0d", step_cycles_max);
    if (step_cycles_max == 0) fail("no step length was measured");
  endtask

  task automatic test_streams();
    int hold_step;
    int boundary_step;
    int withheld;
    int kinds [3];
    int next_kind;
    logic [31:0] value;

    read_case(case_name);
    if (case_loaded != case_name) return;
    if (case_steps < 8) begin
      fail("the streams case needs eight steps or more");
      return;
    end
    withheld = 0;
    for (int step = 0; step < case_steps; step++) withheld += !valve_flag(step);
    if (withheld == 0) fail("the streams case withholds no frame");

    // discarded and replaced frames ahead of the real ones
    next_kind = 0;
    foreach (feed_extra[i]) feed_extra[i] = EXTRA_NONE;
    for (int step = 0; step < case_steps; step++) begin
      if (valve_flag(step)) begin
        feed_extra[step] = (next_kind % 4 == 0) ? EXTRA_STALE : (next_kind % 4 == 1) ? EXTRA_SHORT : (next_kind % 4 == 2) ? EXTRA_LONG : EXTRA_NONE;
        feed_late[step] = step > 0 && next_kind % 4 == 3;
        next_kind++;
      end else begin
        feed_extra[step] = step % 2 ? EXTRA_SHORT : EXTRA_LONG;
      end
    end

    feed_gaps = 1;
    tready_mode = 1;
    tready_percent = 60;
    load_case(0);
    start_run(case_steps, 0);

    // held across two boundaries: frames hold_step and hold_step + 1 find the buffer full
    hold_step = 3;
    wait_strobes(hold_step + 1);
    wait_slot(FRAME_SLOT - 8);
    tready_mode = 2;
    core_wait(2 * STEP_CYCLES + 60);
    tready_mode = 1;

    // held over one boundary and the copy slot, with the buffer free
    boundary_step = hold_step + 3;
    if (boundary_step + 1 < case_steps) begin
      wait_strobes(boundary_step + 1);
      wait_slot(STEP_CYCLES - 20);
      tready_mode = 2;
      wait_strobes(boundary_step + 2);
      wait_slot(FRAME_SLOT + 12);
      tready_mode = 1;
    end

    stop_run(case_steps, $urandom_range(150, 8));
    tready_mode = 0;
    core_wait(200);
    for (int step = 0; step < case_steps; step++) begin
      if (frame_seen[step] && (step == hold_step || step == hold_step + 1))
        fail($sformatf("sense frame of step %0d arrived although the buffer was full", step));
      if (!frame_seen[step] && step != hold_step && step != hold_step + 1)
        fail($sformatf("sense frame of step %0d is missing", step));
    end
    check_run(case_steps, 32'h2, 1);

    // counters clear on any write
    reg_write(REG_UNDERRUNS, 32'h0000_1234);
    reg_expect(REG_UNDERRUNS, 0, "UNDERRUNS after a write");
    reg_write(REG_OVERRUNS, 32'h8000_0000);
    reg_expect(REG_OVERRUNS, 0, "OVERRUNS after a write");
    reg_write(REG_FRAME_ERRORS, 0);
    reg_expect(REG_FRAME_ERRORS, 0, "FRAME_ERRORS after a write");
    foreach (feed_late[i]) feed_late[i] = 0;
    reg_write(REG_ERROR, 32'h2);
    reg_read(REG_ERROR, value);
    expect_equal("ERROR.frame after clearing", value[1], 0);
    foreach (feed_extra[i]) feed_extra[i] = EXTRA_NONE;
    if (COUNT_CHECKS) long_counts();
  endtask

  // The event counters past their low bits: a run of LONG_RUN_STEPS steps with no frame after the
  // case's own and sense_tready low throughout, then as many one-word valve frames.
  localparam int LONG_RUN_STEPS = 72;

  task automatic long_counts();
    int withheld;
    load_case(0);
    tready_mode = 2;
    start_run(LONG_RUN_STEPS, 0);
    stop_run(LONG_RUN_STEPS, $urandom_range(150, 8));
    tready_mode = 0;
    core_wait(200);
    withheld = LONG_RUN_STEPS - case_steps;
    for (int step = 0; step < case_steps; step++) withheld += !valve_flag(step);
    reg_expect(REG_UNDERRUNS, withheld, "UNDERRUNS after a long run without frames");
    check_run(LONG_RUN_STEPS, 0, 0);
    for (int count = 0; count < LONG_RUN_STEPS; count++) frame_error();
    reg_expect(REG_FRAME_ERRORS, LONG_RUN_STEPS, "FRAME_ERRORS after as many one-word frames");
    reg_write(REG_FRAME_ERRORS, 0);
    reg_write(REG_ERROR, 32'h2);
    expect_no_errors("after the long run");
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [1:0] status;
    logic [31:0] step_value;
    int outcome;
    real sent;
    real latency;
    real first_latency;
    bit done;
    bit reload_done;
    logic [7:0] unknown [6];
    logic [7:0] read_only [7];

    // reset values
    reg_expect(REG_CTRL, 0, "CTRL after reset");
    reg_expect(REG_STATUS, 0, "STATUS after reset");
    reg_expect(REG_ERROR, 0, "ERROR after reset");
    reg_expect(REG_UNDERRUNS, 0, "UNDERRUNS after reset");
    reg_expect(REG_OVERRUNS, 0, "OVERRUNS after reset");
    reg_expect(REG_FRAME_ERRORS, 0, "FRAME_ERRORS after reset");
    reg_expect(REG_MBIST_FAIL, 0, "MBIST_FAIL after reset");
    for (int lane = 0; lane < lanes; lane++) reg_expect(REG_LANE_ERROR + 8'(lane), 0, "LANE_ERROR after reset");

    // unknown registers
    unknown = '{8'h0C, 8'h0F, REG_LANE_ERROR + 8'(lanes), 8'h16, 8'h7F, 8'hFF};
    read_only = '{REG_ID, REG_LANES, REG_STATUS, REG_STEP_LO, REG_STEP_HI, REG_UPDATES, REG_MBIST_FAIL};
    foreach (unknown[i]) begin
      reg_access(0, unknown[i], 0, status, value);
      expect_equal($sformatf("status of a read of register %02h", unknown[i]), status, 2);
      reg_access(1, unknown[i], 32'hFFFF_FFFF, status, value);
      expect_equal($sformatf("status of a write of register %02h", unknown[i]), status, 2);
    end
    reg_expect(REG_ID, ID_VALUE, "ID");

    // a gap ends a partial packet, and the next valid word starts a new one
    for (int words = 1; words <= 2; words++) begin
      while (ring_busy) @(negedge ring_clk);
      ring_busy = 1;
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data = {NODE_ID, 1'b1, 3'b000, REG_CTRL};
      if (words == 2) begin
        @(negedge ring_clk);
        ring_in_data = 16'h0000;
      end
      @(negedge ring_clk);
      ring_in_valid = 0;
      ring_in_data = 16'h0001;
      ring_busy = 0;
      ring_wait(24);
      reg_expect(REG_CTRL, 0, $sformatf("CTRL after a write cut off after %0d words", words));
    end

    // writes to read-only registers and to unused bits
    foreach (read_only[i]) begin
      reg_read(read_only[i], value);
      reg_write(read_only[i], ~value);
      reg_expect(read_only[i], value, $sformatf("register %02h after a write", read_only[i]));
    end
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 0, "CTRL after writing its unused bits");

    // packets for other nodes pass unchanged after a fixed delay
    first_latency = -1.0;
    for (int node = 0; node < 16; node++) begin
      if (node == NODE_ID) continue;
      ring_access(4'(node), 1'(node % 2), 8'($urandom), $urandom, 0, outcome, status, value, sent, latency);
      if (outcome == ANSWERED) begin
        if (first_latency < 0) first_latency = latency;
        else if (latency != first_latency) fail($sformatf("forwarding took %0.1f ns, earlier %0.1f ns", latency, first_latency));
      end
    end

    // CTRL while stopped
    reg_write(REG_CTRL, 0);
    reg_expect(REG_CTRL, 0, "CTRL after writing 0");

    // a run with a second start, a load offered while running and a stop mid-step
    read_case(case_name);
    if (case_loaded != case_name) return;
    feed_gaps = 0;
    load_case(0);
    if (case_steps < 7) begin
      fail("the ring test needs a case of seven steps or more");
      return;
    end
    start_run(case_steps, 0);
    reg_expect(REG_CTRL, 1, "CTRL while running");
    reg_read(REG_STATUS, value);
    expect_equal("STATUS.running while running", value[0], 1);
    wait_strobes(2);
    wait_slot(100);
    reg_write(REG_CTRL, 1);
    reg_read(REG_STEP_LO, step_value);
    if (step_value + 1 != strobes && step_value + 2 != strobes) fail($sformatf("STEP_LO is %0d in step %0d", step_value, strobes - 1));
    reg_expect(REG_STEP_HI, 0, "STEP_HI while running");

    // a stop taken back within its step
    wait_strobes(4);
    wait_slot(20);
    reg_write(REG_CTRL, 0);
    reg_write(REG_CTRL, 1);
    if (strobes != 4) fail("clearing and setting CTRL took more than a step");
    wait_strobes(6);

    reload_done = 0;
    fork
      begin
        load_send(1, load_count, 0, 0, done);
        reload_done = done;
      end
    join_none
    stop_run(case_steps, $urandom_range(150, 100));
    check_run(case_steps, 0, 1);
    for (int cycle = 0; cycle < 8 * load_count + 5000 && !reload_done; cycle++) core_wait(1);
    if (!reload_done) fail("the load offered while running was not taken after the stop");

    // frame error counter and the error bits
    valve_words[0] = 64'h0123_4567_89AB_CDEF;
    valve_lasts[0] = 1;
    valve_words[1] = 0;
    valve_lasts[1] = 0;
    valve_send(1, 0, 0, done);
    core_wait(16);
    reg_expect(REG_FRAME_ERRORS, 1, "FRAME_ERRORS after a one-word frame");
    reg_expect(REG_ERROR, 32'h2, "ERROR after a one-word frame");
    reg_read(REG_STATUS, value);
    expect_equal("STATUS.error after a frame error", value[4], 1);
    reg_write(REG_FRAME_ERRORS, 32'h5);
    reg_expect(REG_FRAME_ERRORS, 0, "FRAME_ERRORS after a write");
    reg_write(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, 32'h2, "ERROR after writing 0");
    reg_write(REG_ERROR, 32'h1);
    reg_expect(REG_ERROR, 32'h2, "ERROR after writing 1 to a clear bit");
    reg_write(REG_ERROR, 32'h2);
    reg_expect(REG_ERROR, 0, "ERROR after writing 1 to its set bit");

    // load words for an unknown space and an unknown lane
    load_file[LOAD_MAX - 4] = {4'd9, 4'd0, 8'd0, 16'd0, 32'd1};
    load_file[LOAD_MAX - 3] = 64'hDEAD_BEEF_0000_0001;
    load_file[LOAD_MAX - 2] = {4'd0, 4'(lanes), 8'd0, 16'd320, 32'd1};
    load_file[LOAD_MAX - 1] = 64'hDEAD_BEEF_0000_0002;
    load_send(LOAD_MAX - 4, 2, 0, 0, done);
    core_wait(16);
    reg_expect(REG_ERROR, 32'h1, "ERROR after a load word for an unknown space");
    reg_write(REG_ERROR, 32'h3);
    reg_expect(REG_ERROR, 0, "ERROR after clearing");
    load_send(LOAD_MAX - 2, 2, 0, 0, done);
    core_wait(16);
    reg_expect(REG_ERROR, 32'h1, "ERROR after a load word for an unknown lane");
    reg_write(REG_ERROR, 32'h1);
    reg_expect(REG_ERROR, 0, "ERROR after clearing");
    reg_read(REG_STATUS, value);
    expect_equal("STATUS after clearing", value, 0);
    if (COUNT_CHECKS) long_command();
  endtask

  // A command of 2^19 + 2 words. Its third data word would be a header for an unknown space if the
  // count's upper half were lost, and the word after it would then set the load error.
  task automatic long_command();
    bit done;
    load_file[LOAD_MAX - 8] = {4'd0, 4'd0, 8'd0, 16'd0, 32'h0008_0002};
    load_file[LOAD_MAX - 7] = 64'h0;
    load_file[LOAD_MAX - 6] = 64'h0;
    load_file[LOAD_MAX - 5] = {4'd9, 4'd0, 8'd0, 16'd0, 32'd1};
    load_file[LOAD_MAX - 4] = 64'hDEAD_BEEF_0000_0003;
    load_send(LOAD_MAX - 8, 5, 0, 0, done);
    if (!done) fail("the start of a long load command was not taken");
    core_wait(16);
    reg_expect(REG_ERROR, 0, "ERROR inside a load command of 2^19 + 2 words");
    reset_for_case();
  endtask

  // A core reset some hundred cycles into March C-, with mbist_mode falling while it is held. The
  // SRAM wrappers' BIST_EN guard assertions judge the reset's edge, and the run after it the exit.
  task automatic mbist_reset();
    logic [31:0] value;
    longint entry;
    int into_march;
    int mode_fall;

    #($urandom_range(7000) * 0.001);
    mbist_mode = 1;
    entry = core_cycle;
    reg_read(REG_STATUS, value);
    expect_equal("STATUS bits 2 to 0 before a core reset in memory BIST", value[2:0], 3'b010);
    into_march = $urandom_range(700, 200);
    while (core_cycle < entry + MARCH_START + into_march) core_wait(1);

    #($urandom_range(7000) * 0.001);
    clear_of_clocks(RESET_MIN);
    core_rst_n = 0;
    mode_fall = $urandom_range(600, 40);
    #(mode_fall * 1.0);
    mbist_mode = 0;
    #(RESET_MIN - mode_fall);
    core_rst_n = 1;

    reg_read_settled(REG_STATUS, value);
    expect_equal("STATUS after a core reset in memory BIST", value, 0);
    expect_equal("mbist_done and mbist_fail after a core reset in memory BIST", {mbist_done, mbist_fail}, 2'b00);
    $display("core reset %0d cycles into memory BIST, mbist_mode low %0d ns into it", into_march + MARCH_START, mode_fall);
  endtask

  task automatic test_mbist();
    logic [31:0] value;
    bit done;
    bit load_done;
    int stop_step;
    longint start;
    longint entry;
    longint stopped_strobes;

    read_case(case_name);
    if (case_loaded != case_name) return;
    if (case_steps < 4) begin
      fail("the mbist test needs a case of four steps or more");
      return;
    end
    feed_gaps = 0;
    load_case(0);

    // entry while running, mid-step
    stop_step = 1 + $urandom_range(case_steps - 3);
    start_run(case_steps, 0);
    feed_limit = stop_step + 1;
    wait_strobes(stop_step + 1);
    core_wait($urandom_range(250, 30));
    #($urandom_range(7000) * 0.001);
    mbist_mode = 1;
    start = core_cycle;
    entry = core_cycle;
    while (last_frame_step < stop_step && core_cycle - start < 2 * STEP_CYCLES + 200) core_wait(1);
    core_wait(STEP_CYCLES);
    stopped_strobes = strobes;
    strobe_forbidden = 1;
    if (stopped_strobes != stop_step + 1)
      fail($sformatf("the solver ran %0d steps after memory BIST was asked for in step %0d", stopped_strobes - stop_step - 1, stop_step));
    if (last_frame_step != stop_step) fail($sformatf("the last frame before memory BIST is that of step %0d", last_frame_step));
    run_open = 0;
    feed_enable = 0;

    reg_read(REG_STATUS, value);
    expect_equal("STATUS.running in memory BIST", value[0], 0);
    if (value[2:1] == 0) fail("STATUS shows memory BIST neither active nor done");
    reg_expect(REG_CTRL, 0, "CTRL in memory BIST");

    // a start is refused
    reg_write(REG_CTRL, 1);
    reg_expect(REG_CTRL, 0, "CTRL after a start in memory BIST");
    core_wait(2 * STEP_CYCLES);
    reg_read(REG_STATUS, value);
    expect_equal("STATUS.running after a start in memory BIST", value[0], 0);

    start = core_cycle;
    while (mbist_done !== 1 && core_cycle - start < 400000) core_wait(16);
    if (mbist_done !== 1) fail("mbist_done did not rise");
    if (mbist_done_cycle - entry < MARCH_MIN)
      fail($sformatf("mbist_done rose %0d cycles after mbist_mode, sooner than a March C- test can end", mbist_done_cycle - entry));
    ring_wait(4);
    expect_equal("mbist_fail", mbist_fail, 0);
    reg_read(REG_STATUS, value);
    expect_equal("STATUS mbist done and fail", value[3:2], 2'b01);
    reg_expect(REG_MBIST_FAIL, 0, "MBIST_FAIL");
    $display("memory BIST done after %0d cycles", core_cycle - start);

    // exit, then a fresh load and run
    #($urandom_range(7000) * 0.001);
    mbist_mode = 0;
    start = core_cycle;
    value = 32'h2;
    while (value[1] && core_cycle - start < 20000) reg_read(REG_STATUS, value);
    if (value[1]) fail("STATUS.mbist active did not fall after mbist_mode fell");
    expect_equal("STATUS mbist done and fail after the exit", value[3:2], 2'b01);
    ring_wait(4);
    expect_equal("mbist_done and mbist_fail after the exit", {mbist_done, mbist_fail}, 2'b10);
    reg_expect(REG_CTRL, 0, "CTRL after the exit");

    // a load cut off by a second entry goes on after the exit, and a full load follows
    load_done = 0;
    fork
      begin
        load_send(1, load_count, 0, 0, done);
        load_done = done;
      end
    join_none
    core_wait(load_count / 2);
    #($urandom_range(7000) * 0.001);
    mbist_mode = 1;
    start = core_cycle;
    while (mbist_done !== 0 && core_cycle - start < 4000) core_wait(4);
    if (mbist_done !== 0) fail("mbist_done did not fall at the second entry");
    while (mbist_done !== 1 && core_cycle - start < 400000) core_wait(16);
    if (mbist_done !== 1) fail("mbist_done did not rise after the second entry");
    if (mbist_done_cycle - start < MARCH_MIN)
      fail($sformatf("mbist_done rose %0d cycles after the second entry, sooner than a March C- test can end", mbist_done_cycle - start));
    if (load_done) fail("the load went on through memory BIST");
    #($urandom_range(7000) * 0.001);
    mbist_mode = 0;
    for (int cycle = 0; cycle < 8 * load_count + 20000 && !load_done; cycle++) core_wait(1);
    if (!load_done) fail("the load cut off by memory BIST did not go on after the exit");
    reg_expect(REG_ERROR, 0, "ERROR after the resumed load");

    // a core reset in March C-, then a fresh load and run
    mbist_reset();
    load_case(0);
    start_run(4, 0);
    stop_run(4, $urandom_range(150, 8));
    check_run(4, 0, 1);
  endtask

  task automatic test_errors(input string name);
    logic [31:0] value;
    logic [31:0] wanted;
    bit nonfinite;
    bit ring_error;
    bit hazard;
    run_case(name, 0);
    if (!have_errors) begin
      fail("the errors case has no errors.hex");
      return;
    end
    nonfinite = 0;
    ring_error = 0;
    hazard = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      nonfinite |= lane_errors_expected(lane)[0];
      ring_error |= lane_errors_expected(lane)[2];
      hazard |= lane_errors_expected(lane)[4];
    end
    if (!nonfinite || !ring_error || !hazard) fail("the errors case sets no nonfinite, ring error or loop hazard bit");

    // write 0 keeps, write 1 clears
    for (int lane = 0; lane < lanes; lane++) begin
      wanted = lane_errors_expected(lane);
      reg_write(REG_LANE_ERROR + 8'(lane), 0);
      reg_expect(REG_LANE_ERROR + 8'(lane), wanted, $sformatf("LANE_ERROR[%0d] after writing 0", lane));
      reg_write(REG_LANE_ERROR + 8'(lane), wanted);
      reg_expect(REG_LANE_ERROR + 8'(lane), 0, $sformatf("LANE_ERROR[%0d] after writing its bits", lane));
    end
    wanted = error_expected();
    reg_write(REG_ERROR, 0);
    reg_expect(REG_ERROR, wanted, "ERROR after writing 0");
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR, 0, "ERROR after writing ones");
    reg_read(REG_STATUS, value);
    expect_equal("STATUS.error after clearing", value[4], 0);
  endtask

  // resets
  function automatic longint edge_shift(longint instant, longint last_edge, longint half);
    longint phase;
    phase = (instant - last_edge) % half;
    if (phase < EDGE_CLEAR_PS) return EDGE_CLEAR_PS - phase;
    if (phase > half - EDGE_CLEAR_PS) return half - phase + EDGE_CLEAR_PS;
    return 0;
  endfunction

  // Waits for the first instant at which a reset edge, and a second one length later, both stand
  // clear of every edge of both clocks.
  task automatic clear_of_clocks(input real length);
    longint start;
    longint span;
    longint instant;
    longint shift;
    bit moved;
    start = picoseconds($realtime);
    span = picoseconds(length);
    instant = start;
    moved = 1;
    for (int pass = 0; pass < 16 && moved; pass++) begin
      moved = 0;
      for (int later = 0; later < 2; later++) begin
        shift = edge_shift(instant + later * span, core_edge_ps, core_half_ps);
        if (shift == 0) shift = edge_shift(instant + later * span, ring_edge_ps, ring_half_ps);
        if (shift > 0) begin
          instant += shift;
          moved = 1;
        end
      end
    end
    if (moved) fail("no instant clear of both clocks for a reset edge");
    if (instant > start) #((instant - start) / 1000.0);
  endtask

  task automatic core_reset_pulse(input real length);
    clear_of_clocks(length);
    core_rst_n = 0;
    #(length);
    core_rst_n = 1;
  endtask

  task automatic ring_reset_pulse(input real length);
    clear_of_clocks(length);
    ring_rst_n = 0;
    #(length);
    ring_rst_n = 1;
  endtask

  task automatic random_delay(input int most_cycles);
    core_wait($urandom_range(most_cycles));
    #($urandom_range(7000) * 0.001 + 0.137);
  endtask

  task automatic now_access(input bit write, input logic [7:0] address, input logic [31:0] data, output int outcome,
                            output logic [1:0] status, output logic [31:0] value, output real sent, output real latency);
    traffic_on = 0;
    if (ring_busy) fail("the ring was still busy when the reset ended, so the first-cycle access was late");
    ring_access(NODE_ID, write, address, data, 1, outcome, status, value, sent, latency);
    if (outcome != ANSWERED) fail($sformatf("no answer to an access in the first ring cycle after a reset (register %02h)", address));
  endtask

  task automatic expect_reset_values();
    logic [31:0] value;
    reg_read_settled(REG_CTRL, value);
    expect_equal("CTRL after core reset", value, 0);
    reg_expect(REG_STATUS, 0, "STATUS after core reset");
    reg_expect(REG_ERROR, 0, "ERROR after core reset");
    reg_expect(REG_UNDERRUNS, 0, "UNDERRUNS after core reset");
    reg_expect(REG_OVERRUNS, 0, "OVERRUNS after core reset");
    reg_expect(REG_FRAME_ERRORS, 0, "FRAME_ERRORS after core reset");
    for (int lane = 0; lane < lanes; lane++) reg_expect(REG_LANE_ERROR + 8'(lane), 0, "LANE_ERROR after core reset");
  endtask

  // a short compared run on a fresh load
  task automatic recover(input int steps);
    start_run(steps, 1);
    stop_run(steps, $urandom_range(150, 8));
    check_run(steps, 0, steps <= case_steps);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [1:0] status;
    int outcome;
    real sent;
    real latency;
    bit done;
    bit load_done;
    longint earlier;
    int steps;

    read_case(case_name);
    if (case_loaded != case_name) return;
    feed_gaps = 1;
    tready_mode = 1;
    tready_percent = 80;
    steps = case_steps < 3 ? case_steps : 3;

    // core reset in mid-traffic
    load_case(0);
    start_run(STEP_MAX - 1, 1);
    traffic_on = 1;
    wait_strobes(2);
    random_delay(STEP_CYCLES);
    clear_of_clocks(0.0);
    core_rst_n = 0;
    ring_wait(12);
    traffic_stop();
    reg_access(0, REG_CTRL, 0, status, value);
    expect_equal("status of a CTRL read in core reset", status, 1);
    reg_access(1, REG_CTRL, 1, status, value);
    expect_equal("status of a CTRL write in core reset", status, 1);
    reg_access(0, REG_STEP_LO, 0, status, value);
    expect_equal("status of a STEP_LO read in core reset", status, 1);
    reg_expect(REG_ID, ID_VALUE, "ID in core reset");
    reg_expect(REG_LANES, lanes, "LANES in core reset");
    ring_access(4'd2, 0, REG_ID, 0, 0, outcome, status, value, sent, latency);
    traffic_on = 1;
    ring_wait(40);
    traffic_stop();
    #($urandom_range(7000) * 0.001);
    clear_of_clocks(0.0);
    core_rst_n = 1;
    load_done = 0;
    fork
      begin
        now_access(0, REG_CTRL, 0, outcome, status, value, sent, latency);
        if (outcome == ANSWERED && status == 0) expect_equal("CTRL just after core reset", value, 0);
      end
      begin
        load_send(1, load_count, 0, 1, done);
        load_done = done;
      end
    join
    if (!load_done) fail("the load offered in the first cycle after core reset was not taken");
    core_wait(32);
    expect_reset_values();
    recover(steps + 2);

    // ring reset in mid-traffic, with the solver running
    load_case(0);
    start_run(STEP_MAX - 1, 1);
    traffic_on = 1;
    wait_strobes(2);
    random_delay(STEP_CYCLES);
    earlier = strobes;
    ring_reset_pulse(2000.0 + $urandom_range(7000) * 0.001);
    now_access(0, REG_STATUS, 0, outcome, status, value, sent, latency);
    expect_equal("STATUS just after ring reset", {status, value[0]}, {2'd0, 1'b1});
    if (strobes < earlier + 1) fail("step strobes stopped in a ring reset");
    reg_expect(REG_CTRL, 1, "CTRL after ring reset");

    // minimum-length resets from a random point: ring alone
    traffic_on = 1;
    random_delay(2 * STEP_CYCLES);
    earlier = strobes;
    ring_reset_pulse(RESET_MIN);
    now_access(0, REG_ID, 0, outcome, status, value, sent, latency);
    expect_equal("ID just after a short ring reset", {status, value}, {2'd0, ID_VALUE});
    earlier = strobes;
    core_wait(STEP_CYCLES + 4);
    if (strobes <= earlier) fail("step strobes stopped after a short ring reset");
    reg_expect(REG_CTRL, 1, "CTRL after a short ring reset");

    // Core alone. The ring is left idle, since an access cut by this reset may outlast it and would
    // hold off the first-cycle access.
    traffic_on = 1;
    random_delay(2 * STEP_CYCLES);
    traffic_stop();
    #($urandom_range(7000) * 0.001);
    for (int index = 0; index < 8; index++) begin
      valve_words[index] = valve_word(0, index);
      valve_lasts[index] = index == 7;
    end
    core_reset_pulse(RESET_MIN);
    fork
      begin
        now_access(0, REG_CTRL, 0, outcome, status, value, sent, latency);
        if (outcome == ANSWERED && status == 0) expect_equal("CTRL just after a short core reset", value, 0);
        judge_core_status(REG_CTRL, status, sent, sent + latency);
      end
      if (valve_flag(0)) begin
        valve_send(8, 0, 1, done);
        if (!done) fail("the valve frame offered in the first cycle after core reset was not taken");
      end
    join
    core_wait(STEP_CYCLES + 4);
    expect_reset_values();
    load_case(0);
    recover(steps);

    // both together
    load_case(0);
    start_run(STEP_MAX - 1, 1);
    traffic_on = 1;
    random_delay(2 * STEP_CYCLES);
    fork
      core_reset_pulse(RESET_MIN);
      ring_reset_pulse(RESET_MIN);
    join
    now_access(0, REG_LANES, 0, outcome, status, value, sent, latency);
    expect_equal("LANES just after both resets", {status, value}, {2'd0, 32'(lanes)});
    core_wait(STEP_CYCLES + 4);
    expect_reset_values();
    load_case(0);
    recover(steps);
    $display("%0d background ring reads answered", traffic_count);
    test_scan_mode();
  endtask

  // Test mode with scan_en low, entered and left under both resets. The reset pins then act on
  // every flip-flop directly.
  task automatic test_scan_mode();
    #(2.1);
    clear_of_clocks(0.0);
    core_rst_n = 0;
    ring_rst_n = 0;
    #(RESET_MIN);
    test_mode = 1;
    #(RESET_MIN);
    if (valve_tready !== 0 || load_tready !== 0) fail("a stream port is ready in test_mode with core_rst_n low");
    clear_of_clocks(0.0);
    ring_rst_n = 1;
    #(37.9);
    clear_of_clocks(0.0);
    core_rst_n = 1;
    ring_wait(8);
    reg_expect(REG_ID, ID_VALUE, "ID in test_mode");
    reg_expect(REG_STATUS, 0, "STATUS in test_mode");
    if (valve_tready !== 1) fail("valve_tready low in test_mode with core_rst_n high");

    core_wait(400);
    #(2.1);
    clear_of_clocks(0.0);
    core_rst_n = 0;
    ring_rst_n = 0;
    #(RESET_MIN);
    test_mode = 0;
    #(RESET_MIN);
    clear_of_clocks(0.0);
    ring_rst_n = 1;
    #(37.9);
    clear_of_clocks(0.0);
    core_rst_n = 1;
    ring_wait(8);
    reg_expect(REG_ID, ID_VALUE, "ID after test_mode");
    expect_reset_values();
  endtask

  task automatic frame_error();
    bit done;
    valve_words[0] = 0;
    valve_lasts[0] = 1;
    valve_send(1, 0, 0, done);
    core_wait(8);
  endtask

  // A held request replayed after the reset would either change CTRL or leave a stale answer for
  // the next access, which then reads FRAME_ERRORS as it was before the frame error below.
  task automatic after_core_reset(input int offset, input string what);
    logic [31:0] value;
    ring_wait(40);
    frame_error();
    reg_expect(REG_FRAME_ERRORS, 1, $sformatf("FRAME_ERRORS after core reset at offset %0d of a %s", offset, what));
    reg_expect(REG_CTRL, 0, $sformatf("CTRL after core reset at offset %0d of a %s", offset, what));
    reg_write(REG_FRAME_ERRORS, 0);
  endtask

  // Returns on a ring_clk falling edge at one fixed phase to core_clk. 40 ns is 5.12 core periods,
  // so the phase repeats every 25 ring cycles. Without it each step of a sweep starts at another
  // phase, and a core cycle that is one core period wide can fall between two steps.
  task automatic ring_align();
    for (int edge_count = 0; edge_count < 32; edge_count++) begin
      @(negedge ring_clk);
      if ($realtime - core_rise_time < 0.3) break;
    end
  endtask

  // A point in the high half of a core cycle, far enough inside it that the shift of a reset edge
  // off a ring_clk edge never takes the reset into another core cycle.
  function automatic real sweep_phase();
    return core_period / 2 * (0.3 + $urandom_range(400) * 0.001);
  endfunction

  // One reset of a sweep, started on a ring_clk falling edge one ring cycle before the request's
  // first word is driven. It lands at phase into the core cycle that follows offset core periods
  // after the edge that samples that word, and lead returns its time after that edge. Every sweep
  // starts from ring_align, so each offset must land one core cycle after the one before.
  longint sweep_cycle = 0;

  task automatic sweep_reset(input bit ring, input int offset, input real phase, output real lead);
    real start;
    longint start_cycle;
    @(negedge ring_clk);
    start = $realtime;
    start_cycle = core_cycle;
    #(1.5 * RING_PERIOD + offset * core_period);
    @(posedge core_clk);
    #(phase);
    clear_of_clocks(RESET_MIN);
    lead = $realtime - start - 1.5 * RING_PERIOD;
    if (offset > SWEEP_FIRST && core_cycle - start_cycle != sweep_cycle + 1)
      fail($sformatf("the reset at offset %0d of a sweep came %0d core cycles after the one before", offset,
                     core_cycle - start_cycle - sweep_cycle));
    sweep_cycle = core_cycle - start_cycle;
    if (ring) ring_reset_pulse(RESET_MIN);
    else core_reset_pulse(RESET_MIN);
  endtask

  // Core reset started in each core cycle of one register transfer, and the ring reset likewise.
  task automatic sweep_core_write(input int offsets, input real phase);
    logic [31:0] value;
    logic [1:0] status;
    int outcome;
    real sent;
    real latency;
    real lead;
    for (int offset = SWEEP_FIRST; offset < offsets; offset++) begin
      strobe_forbidden = 0;
      ring_align();
      fork
        begin
          ring_wait(1);
          ring_access(NODE_ID, 1, REG_CTRL, 32'h1, 0, outcome, status, value, sent, latency);
          if (outcome != ANSWERED) fail($sformatf("no answer to a CTRL write with core reset at offset %0d", offset));
          else judge_core_status(REG_CTRL, status, sent, sent + latency);
        end
        sweep_reset(0, offset, phase, lead);
      join
      after_core_reset(offset, "write");
    end
  endtask

  // earliest core reset, after the edge that samples a read's first word, that let the read through
  real read_boundary = -1.0;

  task automatic sweep_core_read(input int offsets, input real phase);
    logic [31:0] value;
    logic [1:0] status;
    int outcome;
    real sent;
    real latency;
    real lead;
    read_boundary = -1.0;
    for (int offset = SWEEP_FIRST; offset < offsets; offset++) begin
      frame_error();
      ring_align();
      fork
        begin
          ring_wait(1);
          ring_access(NODE_ID, 0, REG_FRAME_ERRORS, 0, 0, outcome, status, value, sent, latency);
          if (outcome != ANSWERED) fail($sformatf("no answer to a read with core reset at offset %0d", offset));
          else begin
            judge_core_status(REG_FRAME_ERRORS, status, sent, sent + latency);
            if (status == 0) expect_equal($sformatf("FRAME_ERRORS read with core reset at offset %0d", offset), value, 1);
          end
        end
        sweep_reset(0, offset, phase, lead);
      join
      if (outcome == ANSWERED && status == 0 && read_boundary < 0) read_boundary = lead;
      after_core_reset(offset, "read");
    end
  endtask

  task automatic sweep_ring_read(input int offsets, input real phase);
    logic [31:0] value;
    logic [1:0] status;
    int outcome;
    real sent;
    real latency;
    real lead;
    frame_error();
    reg_write(REG_UNDERRUNS, 0);
    for (int offset = SWEEP_FIRST; offset < offsets; offset++) begin
      ring_align();
      fork
        begin
          ring_wait(1);
          ring_access(NODE_ID, 0, REG_FRAME_ERRORS, 0, 0, outcome, status, value, sent, latency);
          if (outcome == ANSWERED) expect_equal($sformatf("FRAME_ERRORS read with ring reset at offset %0d", offset), {status, value}, {2'd0, 32'd1});
        end
        sweep_reset(1, offset, phase, lead);
      join
      now_access(0, REG_UNDERRUNS, 0, outcome, status, value, sent, latency);
      expect_equal($sformatf("UNDERRUNS just after ring reset at offset %0d", offset), {status, value}, {2'd0, 32'd0});
      reg_expect(REG_FRAME_ERRORS, 1, $sformatf("FRAME_ERRORS after ring reset at offset %0d", offset));
    end
  endtask

  // A ring reset cuts a read of FRAME_ERRORS in each core cycle, and the next read, of UNDERRUNS, is
  // cut by a core reset just after it enters the crossing. An acknowledge left standing by the first
  // read would get the second answered with status 0 and the first read's word, which the core never
  // replaced. The core reset comes three core cycles before the boundary found by the core read
  // sweep, after the crossing request rises and before the core can answer.
  task automatic sweep_ring_core(input int offsets, input real phase);
    logic [31:0] value;
    logic [1:0] status;
    int outcome;
    real sent;
    real latency;
    real lead;
    real core_lead;
    if (read_boundary < 0) begin
      fail("the core read sweep found no read that a core reset let through");
      return;
    end
    core_lead = read_boundary - 3 * core_period;
    for (int offset = SWEEP_FIRST; offset < offsets; offset++) begin
      frame_error();
      ring_align();
      fork
        begin
          ring_wait(1);
          ring_access(NODE_ID, 0, REG_FRAME_ERRORS, 0, 0, outcome, status, value, sent, latency);
          if (outcome == ANSWERED) expect_equal($sformatf("FRAME_ERRORS read with ring reset at offset %0d", offset), {status, value}, {2'd0, 32'd1});
        end
        sweep_reset(1, offset, phase, lead);
      join
      fork
        begin
          now_access(0, REG_UNDERRUNS, 0, outcome, status, value, sent, latency);
          if (outcome == ANSWERED) begin
            judge_core_status(REG_UNDERRUNS, status, sent, sent + latency);
            if (status == 0) expect_equal($sformatf("UNDERRUNS read cut by core reset after ring reset at offset %0d", offset), value, 0);
          end
        end
        begin
          @(posedge ring_clk);
          #(core_lead);
          core_reset_pulse(RESET_MIN);
        end
      join
      ring_wait(8);
    end
  endtask

  // A ring reset cuts a CTRL write of 1 to a running solver. Cleared data would stop it.
  task automatic sweep_ring_write(input int offsets, input real phase);
    logic [31:0] value;
    logic [1:0] status;
    int outcome;
    real sent;
    real latency;
    real lead;
    longint earlier;
    for (int offset = SWEEP_FIRST; offset < offsets; offset++) begin
      ring_align();
      earlier = strobes;
      fork
        begin
          ring_wait(1);
          ring_access(NODE_ID, 1, REG_CTRL, 32'h1, 0, outcome, status, value, sent, latency);
          if (outcome == ANSWERED) expect_equal($sformatf("status of a CTRL write with ring reset at offset %0d", offset), status, 0);
        end
        sweep_reset(1, offset, phase, lead);
      join
      now_access(0, REG_CTRL, 0, outcome, status, value, sent, latency);
      expect_equal($sformatf("CTRL just after ring reset at offset %0d of a write", offset), {status, value}, {2'd0, 32'd1});
      if (strobes == earlier) core_wait(STEP_CYCLES + 4);
      if (strobes == earlier) fail($sformatf("the solver stopped after ring reset at offset %0d of a write", offset));
    end
  endtask

  task automatic test_crossing();
    logic [31:0] value;
    logic [1:0] status;
    int outcome;
    real sent;
    real latency;
    real longest;
    int offsets;

    // span of one transfer, from the first request word to the last response word
    longest = 0;
    for (int trial = 0; trial < 8; trial++) begin
      ring_access(NODE_ID, trial % 2, trial % 2 ? REG_FRAME_ERRORS : REG_CTRL, 0, 0, outcome, status, value, sent, latency);
      if (outcome == ANSWERED && latency > longest) longest = latency;
      ring_wait($urandom_range(3));
    end
    offsets = int'((longest + 2 * RING_PERIOD) / core_period) + 1;
    $display("register transfers take up to %0.1f ns; reset swept over %0d core cycles", longest, offsets - SWEEP_FIRST);

    sweep_core_write(offsets, sweep_phase());
    sweep_core_read(offsets, sweep_phase());
    sweep_ring_read(offsets, sweep_phase());
    sweep_ring_core(offsets, sweep_phase());

    reg_write(REG_ERROR, 32'h3);
    read_case(case_name);
    if (case_loaded != case_name) return;
    load_case(0);
    start_run(STEP_MAX - 1, 1);
    sweep_ring_write(offsets, sweep_phase());
    stop_run(int'(strobes) + 1, 20);
    check_run(int'(strobes), 0, 0);
  endtask

  // start-up: both resets held from time zero, then the lane count over the ring
  task automatic startup();
    logic [31:0] value;
    #(RESET_MIN + 60.3);
    clear_of_clocks(0.0);
    ring_rst_n = 1;
    #(37.9);
    clear_of_clocks(0.0);
    core_rst_n = 1;
    ring_wait(8);
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_read(REG_LANES, value);
    lanes = int'(value);
    if (lanes < 1 || lanes > 6) fail($sformatf("LANES reads %0d", lanes));
    $display("FIGURE lanes %0d", lanes);
    for (int cycle = 0; cycle < 2000 && load_tready !== 1; cycle++) core_wait(1);
    if (load_tready !== 1) fail("load_tready did not rise after reset");
  endtask

  int copies = 1;

  function automatic string moved(string name, int shift);
    return shift == 0 ? name : $sformatf("%s_lane%0d", name, shift);
  endfunction

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    case_given = $value$plusargs("case=%s", case_name);
    if (!case_given) begin
      case (test_name)
        "streams": case_name = "underrun";
        "ring", "mbist", "resets", "crossing": case_name = "basic";
        default: case_name = test_name;
      endcase
    end
    void'($urandom(seed));
    foreach (feed_extra[i]) feed_extra[i] = EXTRA_NONE;
    foreach (feed_late[i]) feed_late[i] = 0;
    $display("test %s, case %s, seed %0d, core period %0.4f ns", test_name, case_name, seed, core_period);

    startup();
    copies = case_given ? 1 : CASE_COPIES;
    case (test_name)
      "workload": test_workload();
      "basic": begin
        for (int shift = 0; shift < copies; shift++) begin
          if (shift > 0) reset_for_case();
          run_case(moved(case_name, shift), 1);
`ifdef HNS_TB_DIRECTED
          // every line of the delay-line file
          if (!case_given) begin
            reset_for_case();
            run_case(moved("manylines", shift), 0);
          end
`endif
        end
      end
      "xlane": begin
        run_case(case_name, 0);
`ifdef HNS_TB_DIRECTED
        // characteristics on the exchange ring with exponents that no other case sends
        if (!case_given) begin
          reset_for_case();
          run_case("ringwide", 0);
          // two words at once in each lane's injection FIFO, the waiting one in every entry
          for (int shift = 0; shift < CASE_COPIES; shift++) begin
            reset_for_case();
            run_case(moved("ringpair", shift), 0);
          end
        end
`endif
      end
      "valves": begin
        for (int shift = 0; shift < copies; shift++) begin
          if (shift > 0) reset_for_case();
          run_case(moved(case_name, shift), 0);
          if (!case_given) begin
            reset_for_case();
            run_case(moved("pairpoints", shift), 0);
          end
        end
      end
      "cavity": begin
        for (int shift = 0; shift < copies; shift++) begin
          if (shift > 0) reset_for_case();
          run_case(moved(case_name, shift), 0);
          // pairs also reads a pair's first one slot before the pair's heads may be seen
          if (!case_given) begin
            reset_for_case();
            run_case(moved("pairs", shift), 0);
`ifdef HNS_TB_DIRECTED
            // a pair correction of minus infinity that falls back to single updates, and nodes at rest
            // one unit in the last place above vapor head, joined by a pipe whose scatter product is a tie
            reset_for_case();
            run_case(moved("pairsink", shift), 0);
            reset_for_case();
            run_case(moved("vaporedge", shift), 0);
            // every entry of the node file holding a cavity volume of its own
            reset_for_case();
            run_case(moved("cavities", shift), 0);
`endif
          end
        end
      end
      "limits": begin
        for (int shift = 0; shift < copies; shift++) begin
          if (shift > 0) reset_for_case();
          test_limits(moved(case_name, shift));
        end
      end
      "streams": test_streams();
      "ring": test_ring();
      "mbist": test_mbist();
      "errors": begin
        for (int shift = 0; shift < copies; shift++) begin
          if (shift > 0) reset_for_case();
          test_errors(moved(case_name, shift));
          if (!case_given) begin
            test_pair_errors(moved("pairnan", shift), shift, 32'h01);
            test_pair_errors(moved("pairfirst", shift), shift, 32'h10);
            test_pair_errors(moved("pairsecond", shift), shift, 32'h10);
            test_pair_errors(moved("pairmatch", shift), shift, 32'h10);
          end
        end
      end
      "resets": test_resets();
      "crossing": test_crossing();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    core_wait(100);
    finish_run();
  end
endmodule
