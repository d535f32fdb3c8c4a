module hns_head_file (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [31:0] write_data,

  // a pair's second writes the first's head
  input  logic        pair_write_enable,
  input  logic [4:0]  pair_write_index,
  input  logic [31:0] pair_write_data,

  // own head and both port heads at decode
  input  logic [4:0]  own_index,
  input  logic [4:0]  port0_index,
  input  logic [4:0]  port1_index,
  output logic [31:0] own_head,
  output logic [31:0] port0_head,
  output logic [31:0] port1_head
);

  logic [31:0] head [32];

  for (genvar node = 0; node < 32; node++) begin : gen_entry
    logic entry_clock;
    logic own_write;
    logic pair_write;
    logic [31:0] value;

    assign own_write = write_enable && write_index == 5'(node);
    assign pair_write = pair_write_enable && pair_write_index == 5'(node);

    hns_clock_gate u_gate (
      .clk     (clk),
      .enable  (own_write || pair_write),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= pair_write ? pair_write_data : write_data;
    end

    assign head[node] = value;
  end

  assign own_head = head[own_index];
  assign port0_head = head[port0_index];
  assign port1_head = head[port1_index];

endmodule
