module hns_head_file (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [31:0] write_data,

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
    logic [31:0] value;

    hns_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_enable && write_index == 5'(node)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= write_data;
    end

    assign head[node] = value;
  end

  assign own_head = head[own_index];
  assign port0_head = head[port0_index];
  assign port1_head = head[port1_index];

endmodule
