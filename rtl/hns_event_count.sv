module hns_event_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        event_in,
  output logic [31:0] count
);

  // The count is kept in two halves with a registered carry, so no 32-bit carry chain has to
  // settle in one cycle. The upper half follows one cycle after the lower half wraps, and the
  // count stops at all ones.
  logic [15:0] low;
  logic [15:0] high;
  logic        carry;
  logic        full;
  logic        step;

  assign step = event_in && !full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= 16'd0;
      high <= 16'd0;
      carry <= 1'b0;
      full <= 1'b0;
    end else if (clear) begin
      low <= 16'd0;
      high <= 16'd0;
      carry <= 1'b0;
      full <= 1'b0;
    end else begin
      if (step) begin
        low <= low + 16'd1;
      end
      carry <= step && (low == 16'hFFFF);
      if (carry) begin
        high <= high + 16'd1;
      end
      if (step && (low == 16'hFFFE) && (high == 16'hFFFF)) begin
        full <= 1'b1;
      end
    end
  end

  assign count = {high, low};

endmodule
