module hns_fp_twice (
  input  logic [31:0] x,
  output logic [31:0] y
);

  always_comb begin
    if (x[30:23] == 8'hff && x[22:0] != 23'd0) begin
      y = 32'h7fc00000;
    end else if (x[30:23] == 8'hff) begin
      y = x;
    end else if (x[30:23] == 8'h00) begin
      y = {x[31], 31'd0};
    end else if (x[30:23] == 8'hfe) begin
      y = {x[31], 8'hff, 23'd0};
    end else begin
      y = {x[31], x[30:23] + 8'd1, x[22:0]};
    end
  end

endmodule
