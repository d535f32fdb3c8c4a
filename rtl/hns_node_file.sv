module hns_node_file (
  input  logic        clk,
  input  logic        scan_en,

  // load of cavity volumes, clamp flags and port conductances
  input  logic        load_enable,
  input  logic [1:0]  load_field,
  input  logic [4:0]  load_index,
  input  logic [31:0] load_data,

  // step sums, written by gathers
  input  logic        sum_write,
  input  logic [4:0]  sum_write_index,
  input  logic [31:0] sum_write_data,
  input  logic [4:0]  sum_node_index,
  output logic [31:0] sum_node,
  input  logic [4:0]  sum_gather_index,
  output logic [31:0] sum_gather,

  // cavity state, written by the node update
  input  logic        volume_write,
  input  logic        clamp_write,
  input  logic [4:0]  state_write_index,
  input  logic [31:0] volume_write_data,
  input  logic        clamp_write_data,
  input  logic [4:0]  volume_index,
  output logic [31:0] volume,
  input  logic [4:0]  clamp_index,
  output logic        clamp,

  // clamp flags of a pair at the first's decode, and the first's flag at the pair write-back
  input  logic [4:0]  decode_clamp_index,
  output logic        decode_clamp,
  input  logic [4:0]  partner_clamp_index,
  output logic        partner_clamp,
  input  logic        pair_clamp_write,
  input  logic [4:0]  pair_clamp_index,

  // port conductances at decode
  input  logic [4:0]  conductance_index,
  output logic [31:0] conductance0,
  output logic [31:0] conductance1
);

  localparam logic [1:0] FIELD_VOLUME = 2'd0;
  localparam logic [1:0] FIELD_CLAMP = 2'd1;
  localparam logic [1:0] FIELD_G0 = 2'd2;
  localparam logic [1:0] FIELD_G1 = 2'd3;

  logic [31:0] sum [32];
  logic [31:0] cavity [32];
  logic [31:0] g0 [32];
  logic [31:0] g1 [32];
  logic [31:0] clamped;

  for (genvar node = 0; node < 32; node++) begin : gen_entry
    logic sum_clock;
    logic volume_clock;
    logic g0_clock;
    logic g1_clock;
    logic load_this;
    logic state_this;
    logic [31:0] sum_value;
    logic [31:0] cavity_value;
    logic [31:0] g0_value;
    logic [31:0] g1_value;

    assign load_this = load_enable && load_index == 5'(node);
    assign state_this = state_write_index == 5'(node);

    hns_clock_gate u_sum_gate (
      .clk     (clk),
      .enable  (sum_write && sum_write_index == 5'(node)),
      .scan_en (scan_en),
      .gclk    (sum_clock)
    );

    hns_clock_gate u_volume_gate (
      .clk     (clk),
      .enable  ((load_this && load_field == FIELD_VOLUME) || (volume_write && state_this)),
      .scan_en (scan_en),
      .gclk    (volume_clock)
    );

    hns_clock_gate u_g0_gate (
      .clk     (clk),
      .enable  (load_this && load_field == FIELD_G0),
      .scan_en (scan_en),
      .gclk    (g0_clock)
    );

    hns_clock_gate u_g1_gate (
      .clk     (clk),
      .enable  (load_this && load_field == FIELD_G1),
      .scan_en (scan_en),
      .gclk    (g1_clock)
    );

    always_ff @(posedge sum_clock) begin
      sum_value <= sum_write_data;
    end

    always_ff @(posedge volume_clock) begin
      cavity_value <= load_enable ? load_data : volume_write_data;
    end

    always_ff @(posedge g0_clock) begin
      g0_value <= load_data;
    end

    always_ff @(posedge g1_clock) begin
      g1_value <= load_data;
    end

    assign sum[node] = sum_value;
    assign cavity[node] = cavity_value;
    assign g0[node] = g0_value;
    assign g1[node] = g1_value;
  end

  // clamp flags
  always_ff @(posedge clk) begin
    for (int node = 0; node < 32; node++) begin
      if (load_enable && load_field == FIELD_CLAMP && load_index == 5'(node)) begin
        clamped[node] <= load_data[0];
      end else if (clamp_write && state_write_index == 5'(node)) begin
        clamped[node] <= clamp_write_data;
      end else if (pair_clamp_write && pair_clamp_index == 5'(node)) begin
        clamped[node] <= 1'b1;
      end
    end
  end

  // the gather read bypasses a write of the same cycle, three slots earlier
  assign sum_node = sum[sum_node_index];
  assign sum_gather = sum_write && sum_write_index == sum_gather_index ? sum_write_data : sum[sum_gather_index];

  assign volume = cavity[volume_index];
  assign clamp = clamped[clamp_index];
  assign decode_clamp = clamped[decode_clamp_index];
  assign partner_clamp = clamped[partner_clamp_index];
  assign conductance0 = g0[conductance_index];
  assign conductance1 = g1[conductance_index];

endmodule
