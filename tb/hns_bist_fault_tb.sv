module hns_bist_fault_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 7.8125;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_LENGTH = 16 * RING_PERIOD;
  localparam int BIST_TIMEOUT = 100000;
  // March C- makes ten accesses to every word, so no test of a 512-word macro ends sooner
  localparam int MARCH_MIN = 10 * 512;
  localparam logic [3:0] NODE_ID = 4'd1;
  localparam logic [7:0] REG_MBIST_FAIL = 8'h0B;

  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n;
  logic ring_rst_n;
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
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  hns dut (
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

  // storage arrays of the kit's SRAM models
  // the flat netlist keeps each macro under one escaped instance name
`ifdef NETLIST
  `define HIST_CHAR_ARRAY dut.\gen_lane[0].u_lane.u_hist_char.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define HIST_FLOW_ARRAY dut.\gen_lane[0].u_lane.u_hist_flow.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define COEF_ARRAY dut.\gen_lane[0].u_lane.u_coef.u_macro .i_SRAM_1P_behavioral_bm_bist.memory
  `define NODE_ARRAY dut.\gen_lane[0].u_lane.u_node.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
`else
  `define HIST_CHAR_ARRAY dut.gen_lane[0].u_lane.u_hist_char.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define HIST_FLOW_ARRAY dut.gen_lane[0].u_lane.u_hist_flow.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define COEF_ARRAY dut.gen_lane[0].u_lane.u_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
  `define NODE_ARRAY dut.gen_lane[0].u_lane.u_node.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
`endif

  // clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #13.377;
    forever begin
      ring_clk = 1;
      #(RING_PERIOD / 2);
      ring_clk = 0;
      #(RING_PERIOD / 2);
    end
  end

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // run settings
  // +fault=NAME picks the macro (hist_char, hist_flow, coef, node or none), +address, +bit and
  // +stuck place the stuck bit, and +expect_fail=0|1 gives the outcome that passes
  string fault = "none";
  int fault_address = 0;
  int fault_bit = 0;
  int stuck = 0;
  int expect_fail = 0;
  int fault_index;

  initial begin
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("address=%d", fault_address));
    void'($value$plusargs("bit=%d", fault_bit));
    void'($value$plusargs("stuck=%d", stuck));
    void'($value$plusargs("expect_fail=%d", expect_fail));
  end

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("%0.3f ns, core cycle %0d: error: %s", $realtime, core_cycle, message);
  endfunction

  // stuck bit
  // a bit-select of a memory word cannot be forced, so the bit is deposited again at every
  // falling edge, after the rising edge's writes and before the next edge's reads
  always @(negedge core_clk) begin
    case (fault)
      "hist_char": `HIST_CHAR_ARRAY[fault_address][fault_bit] = stuck[0];
      "hist_flow": `HIST_FLOW_ARRAY[fault_address][fault_bit] = stuck[0];
      "coef": `COEF_ARRAY[fault_address][fault_bit] = stuck[0];
      "node": `NODE_ARRAY[fault_address][fault_bit] = stuck[0];
      default: ;
    endcase
  end

  // result pins
  // mbist_fail must never show a failed test before mbist_done does
  always @(negedge ring_clk) begin
    if (ring_rst_n === 1) begin
      if ($isunknown({mbist_done, mbist_fail})) fail($sformatf("mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
      if (mbist_fail === 1 && mbist_done !== 1) fail("mbist_fail high before mbist_done");
    end
  end

  // register read over the ring
  task automatic ring_read(input logic [7:0] address, output logic [1:0] status, output logic [31:0] data);
    logic [15:0] words [3];
    int count = 0;
    int waited = 0;

    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = {NODE_ID, 1'b0, 3'b000, address};
    @(negedge ring_clk);
    ring_in_data = 16'h0000;
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 0;

    while (count < 3 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
      if (ring_out_valid === 1) begin
        words[count] = ring_out_data;
        count++;
      end
    end
    if (count < 3) begin
      fail($sformatf("no reply to the read of register %h", address));
      status = 2'bxx;
      data = 'x;
      return;
    end
    if (words[0][15:12] != NODE_ID || words[0][11] || words[0][7:0] != address)
      fail($sformatf("reply header %h to the read of register %h", words[0], address));
    status = words[0][9:8];
    data = {words[1], words[2]};
  endtask

  // test
  real start_time;
  longint entry_cycle;
  longint done_cycle;
  logic [1:0] status;
  logic [31:0] mbist_fail_register;
  logic [31:0] expected_register;

  initial begin
    start_time = $realtime;
    case (fault)
      "hist_char": fault_index = 0;
      "hist_flow": fault_index = 1;
      "coef": fault_index = 2;
      "node": fault_index = 3;
      default: fault_index = -1;
    endcase
    if (fault != "none" && fault_index < 0) begin
      $error("bist-fault FAIL: unknown fault %s", fault);
      $finish;
    end
    if (fault_index < 0) begin
      $display("no fault, mbist_fail expected %0d", expect_fail);
    end else begin
      $display("fault: %s word %0d bit %0d stuck at %0d, mbist_fail expected %0d", fault, fault_address,
               fault_bit, stuck, expect_fail);
    end

    // both resets for their minimum length from time zero
    core_rst_n = 0;
    ring_rst_n = 0;
    #RESET_LENGTH;
    core_rst_n = 1;
    ring_rst_n = 1;

    // entry after the sequencer's 16 cycles, off the clock edge
    repeat (32) @(posedge core_clk);
    #1.7;
    mbist_mode = 1;
    entry_cycle = core_cycle;

    while (mbist_done !== 1 && core_cycle - entry_cycle < BIST_TIMEOUT) @(posedge core_clk);
    done_cycle = core_cycle;
    if (mbist_done !== 1) begin
      fail($sformatf("mbist_done did not rise within %0d cycles", BIST_TIMEOUT));
    end else begin
      $display("mbist_done rose %0d core cycles after mbist_mode", done_cycle - entry_cycle);
      if (done_cycle - entry_cycle < MARCH_MIN) fail("mbist_done rose sooner than a March C- test can end");

      // the pins settle within four ring cycles of the core status
      repeat (4) @(posedge ring_clk);
      #1;
      $display("mbist_done %b, mbist_fail %b", mbist_done, mbist_fail);
      if (mbist_fail !== expect_fail[0])
        fail($sformatf("mbist_fail is %b, %0d expected", mbist_fail, expect_fail));

      // the failing macro is named in MBIST_FAIL
      expected_register = expect_fail && fault_index >= 0 ? 32'(1) << fault_index : 32'd0;
      ring_read(REG_MBIST_FAIL, status, mbist_fail_register);
      $display("MBIST_FAIL register %h, status %0d", mbist_fail_register, status);
      if (status !== 2'd0) fail($sformatf("MBIST_FAIL read with status %b", status));
      else if (mbist_fail_register !== expected_register)
        fail($sformatf("MBIST_FAIL is %h, %h expected", mbist_fail_register, expected_register));
    end

    $display("simulated %0.1f us", ($realtime - start_time) / 1000.0);
    if (failures != 0) $error("bist-fault FAIL: %0d errors", failures);
    else $display("bist-fault PASS");
    $finish;
  end

endmodule
