module hns_fp_less (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        lt
);

  logic        a_nan;
  logic        b_nan;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;

  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;
  assign a_magnitude = a[30:23] == 8'h00 ? 31'd0 : a[30:0];
  assign b_magnitude = b[30:23] == 8'h00 ? 31'd0 : b[30:0];

  // -0 equals +0, so two zeros are never ordered
  always_comb begin
    if (a_nan || b_nan) begin
      lt = 1'b0;
    end else if (a_magnitude == 31'd0 && b_magnitude == 31'd0) begin
      lt = 1'b0;
    end else if (a[31] != b[31]) begin
      lt = a[31];
    end else if (a[31]) begin
      lt = a_magnitude > b_magnitude;
    end else begin
      lt = a_magnitude < b_magnitude;
    end
  end

endmodule
