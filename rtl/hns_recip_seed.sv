module hns_recip_seed (
  input  logic [31:0] x,
  output logic [31:0] t,
  output logic [31:0] t2
);

  logic zero;
  logic nan;
  logic inf;

  assign zero = x[30:23] == 8'h00;
  assign nan = x[30:23] == 8'hff && x[22:0] != 23'd0;
  assign inf = x[30:23] == 8'hff && x[22:0] == 23'd0;

  logic [31:0] tm;
  logic [31:0] t2m;

  hns_recip_table u_table (
    .index (x[22:15]),
    .tm    (tm),
    .t2m   (t2m)
  );

  // unbiased exponent E, scaled by -1 and -2
  logic [9:0] unbiased;
  logic [9:0] t_exponent;
  logic [9:0] t2_exponent;

  assign unbiased = {2'b00, x[30:23]} - 10'd127;
  assign t_exponent = {2'b00, tm[30:23]} - unbiased;
  assign t2_exponent = {2'b00, t2m[30:23]} - {unbiased[8:0], 1'b0};

  always_comb begin
    if (nan) begin
      t = 32'h7fc00000;
      t2 = 32'h7fc00000;
    end else if (zero) begin
      t = {x[31], 31'h7f800000};
      t2 = 32'h7f800000;
    end else if (inf) begin
      t = {x[31], 31'd0};
      t2 = 32'h00000000;
    end else begin
      if (t_exponent[9] || t_exponent == 10'd0) begin
        t = {x[31], 31'd0};
      end else if (t_exponent >= 10'd255) begin
        t = {x[31], 31'h7f800000};
      end else begin
        t = {x[31] ^ tm[31], t_exponent[7:0], tm[22:0]};
      end
      if (t2_exponent[9] || t2_exponent == 10'd0) begin
        t2 = 32'h00000000;
      end else if (t2_exponent >= 10'd255) begin
        t2 = 32'h7f800000;
      end else begin
        t2 = {t2m[31], t2_exponent[7:0], t2m[22:0]};
      end
    end
  end

endmodule
