module hns_axis_skid #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             pin_valid,
  input  logic [WIDTH-1:0] pin_data,
  output logic             pin_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // pin registers
  logic             in_valid;
  logic [WIDTH-1:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pin_valid && pin_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pin_data;
  end

  // two entries behind the pin register, bypassed while empty
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             pop;
  logic             push;

  assign out_valid = (count != 2'd0) || in_valid;
  assign out_data = (count != 2'd0) ? entry0 : in_data;
  assign pop = (count != 2'd0) && out_ready;
  assign push = in_valid && !((count == 2'd0) && out_ready);

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (count == 2'd0) begin
      if (push) begin
        entry0 <= in_data;
      end
    end else if (count == 2'd1) begin
      if (push && pop) begin
        entry0 <= in_data;
      end else if (push) begin
        entry1 <= in_data;
      end
    end else begin
      if (pop) begin
        entry0 <= entry1;
      end
      if (push) begin
        entry1 <= in_data;
      end
    end
  end

  // a word may land in the pin register in any cycle in which ready is high, so ready is
  // granted only while the entries can take both that word and the one in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      pin_ready <= 1'b0;
    end else begin
      count <= count_next;
      pin_ready <= enable && ((count_next + {1'b0, pin_ready}) <= 2'd1);
    end
  end

  // verilator lint_off SYNCASYNCNET
  skid_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    (count == 2'd2) |-> !push || pop);
  // verilator lint_on SYNCASYNCNET

endmodule
