module hns_rsqrt_seed (
  input  logic [31:0] x,
  output logic [31:0] t1,
  output logic [31:0] t3
);

  logic zero;
  logic nan;
  logic inf;

  assign zero = x[30:23] == 8'h00;
  assign nan = (x[30:23] == 8'hff && x[22:0] != 23'd0) || (x[31] && !zero);
  assign inf = x[30:23] == 8'hff && x[22:0] == 23'd0;

  // table index {k, fraction[22:16]}, k is the parity of the unbiased exponent
  logic [7:0]  index;
  logic [31:0] t1m;
  logic [31:0] t3m;

  assign index = {!x[23], x[22:16]};

  hns_rsqrt_table u_table (
    .index (index),
    .t1m   (t1m),
    .t3m   (t3m)
  );

  // half exponent j = floor((exponent - 127) / 2)
  logic [9:0] half_exponent;
  logic [9:0] t1_exponent;
  logic [9:0] t3_exponent;

  assign half_exponent = {3'b000, x[30:24]} + {9'd0, x[23]} - 10'd64;
  assign t1_exponent = {2'b00, t1m[30:23]} - half_exponent;
  assign t3_exponent = {2'b00, t3m[30:23]} - half_exponent - {half_exponent[8:0], 1'b0};

  always_comb begin
    if (nan) begin
      t1 = 32'h7fc00000;
      t3 = 32'h7fc00000;
    end else if (zero) begin
      t1 = 32'h7f800000;
      t3 = 32'h7f800000;
    end else if (inf) begin
      t1 = 32'h00000000;
      t3 = 32'h00000000;
    end else begin
      if (t1_exponent[9] || t1_exponent == 10'd0) begin
        t1 = 32'h00000000;
      end else if (t1_exponent >= 10'd255) begin
        t1 = 32'h7f800000;
      end else begin
        t1 = {t1m[31], t1_exponent[7:0], t1m[22:0]};
      end
      if (t3_exponent[9] || t3_exponent == 10'd0) begin
        t3 = 32'h00000000;
      end else if (t3_exponent >= 10'd255) begin
        t3 = 32'h7f800000;
      end else begin
        t3 = {t3m[31], t3_exponent[7:0], t3m[22:0]};
      end
    end
  end

endmodule
