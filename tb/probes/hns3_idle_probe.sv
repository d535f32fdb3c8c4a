// lane_idle as lane mutants 94 (no drain count) and 105 (ring idle from its inputs only) would
// form it, against the hub's decisions on lanes_idle
module hns3_idle_shadow (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       issue,
  input  logic       load_valid,
  input  logic [4:0] drain_count,
  input  logic       ring_idle,
  input  logic       inject_valid,
  input  logic       ring_in_valid,
  output logic       idle_no_drain,
  output logic       idle_ring_inputs
);

  logic ring_inputs_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_inputs_idle <= 1'b1;
      idle_no_drain <= 1'b1;
      idle_ring_inputs <= 1'b1;
    end else begin
      ring_inputs_idle <= !inject_valid && !ring_in_valid;
      idle_no_drain <= ring_idle && !issue && !load_valid;
      idle_ring_inputs <= drain_count == 5'd0 && ring_inputs_idle && !issue && !load_valid;
    end
  end

endmodule

module hns3_idle_probe;

  logic [2:0] idle_no_drain;
  logic [2:0] idle_ring_inputs;

  for (genvar lane = 0; lane < 3; lane++) begin : gen_lane
    hns3_idle_shadow u_shadow (
      .clk              (hns3_tb.dut.u_hns.core_clk),
      .rst_n            (hns3_tb.dut.u_hns.gen_hard_lane[lane].u_lane.u_lane.rst_n),
      .issue            (hns3_tb.dut.u_hns.gen_hard_lane[lane].u_lane.u_lane.issue[0]),
      .load_valid       (hns3_tb.dut.u_hns.gen_hard_lane[lane].u_lane.u_lane.load_valid),
      .drain_count      (hns3_tb.dut.u_hns.gen_hard_lane[lane].u_lane.u_lane.drain_count),
      .ring_idle        (hns3_tb.dut.u_hns.gen_hard_lane[lane].u_lane.u_lane.ring_idle),
      .inject_valid     (hns3_tb.dut.u_hns.gen_hard_lane[lane].u_lane.u_lane.remote_scatter),
      .ring_in_valid    (hns3_tb.dut.u_hns.gen_hard_lane[lane].u_lane.u_lane.ring_in[77]),
      .idle_no_drain    (idle_no_drain[lane]),
      .idle_ring_inputs (idle_ring_inputs[lane])
    );
  end

  // the hub registers each lane's flag, then their AND
  logic [2:0] hub_no_drain;
  logic [2:0] hub_ring_inputs;
  logic       all_no_drain;
  logic       all_ring_inputs;
  int decisions = 0;
  int differ_no_drain = 0;
  int differ_ring_inputs = 0;

  always @(posedge hns3_tb.dut.u_hns.core_clk) begin
    hub_no_drain <= idle_no_drain;
    hub_ring_inputs <= idle_ring_inputs;
    all_no_drain <= &hub_no_drain;
    all_ring_inputs <= &hub_ring_inputs;
    if (hns3_tb.dut.u_hns.hub_rst_n === 1'b1) begin
      automatic logic idle = hns3_tb.dut.u_hns.lanes_idle;
      automatic logic stopping = hns3_tb.dut.u_hns.u_seq.state == 2'd2
                                 && hns3_tb.dut.u_hns.u_seq.drain_slot == 9'(hns3_tb.dut.u_hns.FRAME_SLOT);
      automatic logic entering = hns3_tb.dut.u_hns.u_mbist_ctrl.state == 3'd1 && hns3_tb.dut.u_hns.u_mbist_ctrl.request
                                 && hns3_tb.dut.u_hns.seq_stopped && !hns3_tb.dut.u_hns.load_busy;
      if (stopping || entering) begin
        decisions++;
        if (all_no_drain != idle) differ_no_drain++;
        if (all_ring_inputs != idle) differ_ring_inputs++;
      end
    end
  end

  final $display("PROBE idle: %0d cycles decide on lanes_idle; it differs in %0d without the drain count, in %0d with the ring's inputs only",
                 decisions, differ_no_drain, differ_ring_inputs);

endmodule

bind hns3 hns3_idle_probe u_idle_probe ();
