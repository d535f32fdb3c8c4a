module hns_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // operand classes, subnormals read as zero
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_inf = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;

  // significand product and exponent sum
  logic [47:0] product;
  logic [9:0]  exponent_sum;

  assign product = {1'b1, a[22:0]} * {1'b1, b[22:0]};
  assign exponent_sum = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;

  // first stage
  logic        mid_sign;
  logic        mid_nan;
  logic        mid_inf;
  logic        mid_zero;
  logic [9:0]  mid_exponent;
  logic [25:0] mid_product;
  logic        mid_sticky;

  always_ff @(posedge clk) begin
    mid_sign <= a[31] ^ b[31];
    mid_nan <= a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
    mid_inf <= a_inf || b_inf;
    mid_zero <= a_zero || b_zero;
    mid_exponent <= exponent_sum;
    mid_product <= product[47:22];
    mid_sticky <= product[21:0] != 22'd0;
  end

  // normalize by one place
  logic        carry;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic [9:0]  exponent;

  assign carry = mid_product[25];
  assign fraction = carry ? mid_product[24:2] : mid_product[23:1];
  assign guard = carry ? mid_product[1] : mid_product[0];
  assign sticky = mid_sticky || (carry && mid_product[0]);
  assign exponent = mid_exponent + {9'd0, carry};

  // round to nearest even, a carry out of the significand moves into the exponent
  logic        round_up;
  logic [32:0] rounded;
  logic        tiny;
  logic        overflow;

  assign round_up = guard && (sticky || fraction[0]);
  assign rounded = {exponent, fraction} + {32'd0, round_up};
  assign tiny = exponent[9] || exponent == 10'd0;
  assign overflow = rounded[32:23] >= 10'd255;

  logic [31:0] result;

  always_comb begin
    if (mid_nan) begin
      result = 32'h7fc00000;
    end else if (mid_inf) begin
      result = {mid_sign, 8'hff, 23'd0};
    end else if (mid_zero || tiny) begin
      result = {mid_sign, 31'd0};
    end else if (overflow) begin
      result = {mid_sign, 8'hff, 23'd0};
    end else begin
      result = {mid_sign, rounded[30:0]};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
