module hns_axis_out #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             pin_valid,
  output logic [WIDTH-1:0] pin_data,
  input  logic             pin_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             advance;

  assign in_ready = !spare_valid;
  assign take = in_valid && !spare_valid;

  // the sink's ready can only act in the cycle it is seen, so it selects the next pin word
  // directly and reaches nothing else but the spare flag
  assign advance = !pin_valid || pin_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      pin_valid <= spare_valid || take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pin_data <= spare_valid ? spare_data : in_data;
    end
    if (take) begin
      spare_data <= in_data;
    end
  end

  // verilator lint_off SYNCASYNCNET
  hold_while_stalled: assert property (@(posedge clk) disable iff (!rst_n)
    (pin_valid && !pin_ready) |=> pin_valid && $stable(pin_data));
  // verilator lint_on SYNCASYNCNET

endmodule
