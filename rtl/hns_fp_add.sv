module hns_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // operand classes, subnormals read as zero
  logic        a_zero;
  logic        b_zero;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_inf = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];

  // larger magnitude first
  logic        swap;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic        larger_sign;
  logic [7:0]  distance;

  assign swap = b_magnitude > a_magnitude;
  assign larger = swap ? b_magnitude : a_magnitude;
  assign smaller = swap ? a_magnitude : b_magnitude;
  assign larger_sign = swap ? b[31] : a[31];
  assign distance = larger[30:23] - smaller[30:23];

  // align the smaller significand, bits shifted out are kept as a sticky bit
  logic [4:0]  shift;
  logic [53:0] shifted;
  logic [26:0] aligned;

  assign shift = distance[7:5] != 3'd0 ? 5'd31 : distance[4:0];
  assign shifted = {smaller[30:23] != 8'h00, smaller[22:0], 30'd0} >> shift;
  assign aligned = {shifted[53:28], shifted[27:0] != 28'd0};

  logic [27:0] base;
  logic [27:0] sum;

  assign base = {1'b0, larger[30:23] != 8'h00, larger[22:0], 3'b000};
  assign sum = a[31] ^ b[31] ? base - {1'b0, aligned} : base + {1'b0, aligned};

  // first stage
  logic        mid_nan;
  logic        mid_inf;
  logic        mid_inf_sign;
  logic        mid_sign;
  logic        mid_zero_sign;
  logic [7:0]  mid_exponent;
  logic [27:0] mid_sum;

  always_ff @(posedge clk) begin
    mid_nan <= a_nan || b_nan || (a_inf && b_inf && a[31] != b[31]);
    mid_inf <= a_inf || b_inf;
    mid_inf_sign <= a_inf ? a[31] : b[31];
    mid_sign <= larger_sign;
    mid_zero_sign <= a[31] && b[31];
    mid_exponent <= larger[30:23];
    mid_sum <= sum;
  end

  // normalize, the shift count stands for the leading zero count
  logic [27:0] step_16;
  logic [27:0] step_8;
  logic [27:0] step_4;
  logic [27:0] step_2;
  logic [26:0] normalized;
  logic [4:0]  leading;

  assign leading[4] = mid_sum[27:12] == 16'd0;
  assign step_16 = leading[4] ? {mid_sum[11:0], 16'd0} : mid_sum;
  assign leading[3] = step_16[27:20] == 8'd0;
  assign step_8 = leading[3] ? {step_16[19:0], 8'd0} : step_16;
  assign leading[2] = step_8[27:24] == 4'd0;
  assign step_4 = leading[2] ? {step_8[23:0], 4'd0} : step_8;
  assign leading[1] = step_4[27:26] == 2'd0;
  assign step_2 = leading[1] ? {step_4[25:0], 2'd0} : step_4;
  assign leading[0] = !step_2[27];
  assign normalized = leading[0] ? {step_2[25:0], 1'b0} : step_2[26:0];

  logic        exact_zero;
  logic [9:0]  exponent;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;

  assign exact_zero = mid_sum == 28'd0;
  assign exponent = {2'b00, mid_exponent} + 10'd1 - {5'd0, leading};
  assign fraction = normalized[26:4];
  assign guard = normalized[3];
  assign sticky = normalized[2:0] != 3'd0;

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
      result = {mid_inf_sign, 8'hff, 23'd0};
    end else if (exact_zero) begin
      result = {mid_zero_sign, 31'd0};
    end else if (tiny) begin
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
