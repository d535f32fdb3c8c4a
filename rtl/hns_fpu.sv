module hns_fpu (
  input  logic        clk,

  // decode stage
  input  logic [1:0]  decode_op,
  input  logic        decode_first,
  input  logic        decode_active0,
  input  logic        decode_active1,
  input  logic [31:0] own_head,
  input  logic [31:0] port0_head,
  input  logic [31:0] port1_head,
  input  logic [31:0] conductance0,
  input  logic [31:0] conductance1,
  input  logic [31:0] channel0,
  input  logic [31:0] channel1,
  input  logic [31:0] low_word,

  // linear region threshold and its seeds
  input  logic [31:0] delta,
  input  logic [31:0] delta_half,
  input  logic [31:0] delta_t1,
  input  logic [31:0] delta_t3,

  // captured memory words and file reads
  input  logic [31:0] flow_word,
  input  logic [31:0] node_word,
  input  logic [31:0] char_word,
  input  logic [31:0] sum_node,
  input  logic [31:0] sum_gather,

  // results
  output logic [31:0] wave_out,
  output logic [31:0] flow_out,
  output logic [31:0] end_sum,
  output logic [31:0] step_sum,
  output logic [31:0] residual,
  output logic [31:0] correction,
  output logic [31:0] pair_first,
  output logic [31:0] pair_second,
  output logic [31:0] pair_relative,
  output logic        residual_finite,
  output logic        determinant_finite,
  output logic [31:0] head_early,
  output logic [31:0] head_late,
  output logic [31:0] difference0,
  output logic [31:0] difference1,
  output logic        active0,
  output logic        active1
);

  localparam logic [1:0] OP_NODE = 2'd2;

  localparam logic [31:0] POSITIVE_ZERO = 32'h00000000;

  // control pipeline
  logic [1:0]  op [3:11];
  logic        first [3:11];
  logic        active_0 [3:23];
  logic        active_1 [3:23];

  always_ff @(posedge clk) begin
    op[3] <= decode_op;
    first[3] <= decode_first;
    active_0[3] <= decode_active0;
    active_1[3] <= decode_active1;
    for (int stage = 4; stage <= 11; stage++) begin
      op[stage] <= op[stage - 1];
      first[stage] <= first[stage - 1];
    end
    for (int stage = 4; stage <= 23; stage++) begin
      active_0[stage] <= active_0[stage - 1];
      active_1[stage] <= active_1[stage - 1];
    end
  end

  logic node_5;
  logic node_7;
  logic [3:0] root_select;
  logic node_9;
  logic node_10;
  logic node_11;

  assign node_5 = op[5] == OP_NODE;
  assign node_7 = op[7] == OP_NODE;

  // The root adders' operand selects each have a register of their own, decoded a
  // stage early, because one select driving all 128 multiplexers missed the clock.
  always_ff @(posedge clk) begin
    root_select <= {4{op[7] == OP_NODE}};
  end
  assign node_9 = op[9] == OP_NODE;
  assign node_10 = op[10] == OP_NODE;
  assign node_11 = op[11] == OP_NODE;

  // decode operands
  logic [31:0] head [3:23];
  logic [31:0] other0_3;
  logic [31:0] other1_3;
  logic [31:0] scale0_3;
  logic [31:0] factor0_3;
  logic [31:0] scale1_3;
  logic [31:0] factor1_3;
  logic [31:0] coefficient [3:7];

  always_ff @(posedge clk) begin
    head[3] <= own_head;
    other0_3 <= port0_head;
    other1_3 <= port1_head;
    scale0_3 <= decode_op == OP_NODE ? conductance0 : low_word;
    factor0_3 <= decode_op == OP_NODE ? channel0 : own_head;
    scale1_3 <= conductance1;
    factor1_3 <= channel1;
    coefficient[3] <= low_word;
    for (int stage = 4; stage <= 23; stage++) begin
      head[stage] <= head[stage - 1];
    end
    for (int stage = 4; stage <= 7; stage++) begin
      coefficient[stage] <= coefficient[stage - 1];
    end
  end

  // stage 3: head differences, port gains, scatter head term
  logic [31:0] diff0_5;
  logic [31:0] diff1_5;
  logic [31:0] gain0_5;
  logic [31:0] gain1_5;

  hns_fp_add u_add_diff0 (
    .clk (clk),
    .a   (other0_3),
    .b   ({~head[3][31], head[3][30:0]}),
    .y   (diff0_5)
  );

  hns_fp_add u_add_diff1 (
    .clk (clk),
    .a   (other1_3),
    .b   ({~head[3][31], head[3][30:0]}),
    .y   (diff1_5)
  );

  hns_fp_mul u_mul_gain0 (
    .clk (clk),
    .a   (scale0_3),
    .b   (factor0_3),
    .y   (gain0_5)
  );

  hns_fp_mul u_mul_gain1 (
    .clk (clk),
    .a   (scale1_3),
    .b   (factor1_3),
    .y   (gain1_5)
  );

  // stage 5: square-root seeds of the clamped head differences
  logic [31:0] seed_t1_6 [2];
  logic [31:0] seed_t3_6 [2];
  logic [31:0] seed_half_6 [2];
  logic        linear [2][6:12];
  logic [31:0] diff_5 [2];

  assign diff_5[0] = diff0_5;
  assign diff_5[1] = diff1_5;

  for (genvar port = 0; port < 2; port++) begin : gen_seed
    logic [31:0] magnitude;
    logic        below;
    logic [31:0] t1;
    logic [31:0] t3;
    logic [31:0] half;

    assign magnitude = diff_5[port][30:23] == 8'h00 ? POSITIVE_ZERO : {1'b0, diff_5[port][30:0]};

    hns_fp_less u_less (
      .a  (magnitude),
      .b  (delta),
      .lt (below)
    );

    hns_rsqrt_seed u_seed (
      .x  (magnitude),
      .t1 (t1),
      .t3 (t3)
    );

    hns_fp_half u_half (
      .x (magnitude),
      .y (half)
    );

    always_ff @(posedge clk) begin
      seed_t1_6[port] <= below ? delta_t1 : t1;
      seed_t3_6[port] <= below ? delta_t3 : t3;
      seed_half_6[port] <= below ? delta_half : half;
      linear[port][6] <= below;
      for (int stage = 7; stage <= 12; stage++) begin
        linear[port][stage] <= linear[port][stage - 1];
      end
    end
  end

  // stage 5: flow products
  logic [31:0] product0_7;
  logic [31:0] product1_7;

  hns_fp_mul u_mul_product0 (
    .clk (clk),
    .a   (node_5 ? gain0_5 : flow_word),
    .b   (node_5 ? diff0_5 : {1'b0, flow_word[30:0]}),
    .y   (product0_7)
  );

  hns_fp_mul u_mul_product1 (
    .clk (clk),
    .a   (gain1_5),
    .b   (diff1_5),
    .y   (product1_7)
  );

  // held operands
  logic [31:0] gain0 [6:10];
  logic [31:0] gain1 [6:10];
  logic [31:0] diff0 [6:23];
  logic [31:0] diff1 [6:23];
  logic [31:0] seed_t1 [2][7:8];

  always_ff @(posedge clk) begin
    gain0[6] <= gain0_5;
    gain1[6] <= gain1_5;
    diff0[6] <= diff0_5;
    diff1[6] <= diff1_5;
    for (int stage = 7; stage <= 10; stage++) begin
      gain0[stage] <= gain0[stage - 1];
      gain1[stage] <= gain1[stage - 1];
    end
    for (int stage = 7; stage <= 23; stage++) begin
      diff0[stage] <= diff0[stage - 1];
      diff1[stage] <= diff1[stage - 1];
    end
    seed_t1[0][7] <= seed_t1_6[0];
    seed_t1[1][7] <= seed_t1_6[1];
    seed_t1[0][8] <= seed_t1[0][7];
    seed_t1[1][8] <= seed_t1[1][7];
  end

  // stage 6: seed refinement products
  logic [31:0] refine0_8;
  logic [31:0] refine1_8;

  hns_fp_mul u_mul_refine0 (
    .clk (clk),
    .a   (seed_half_6[0]),
    .b   (seed_t3_6[0]),
    .y   (refine0_8)
  );

  hns_fp_mul u_mul_refine1 (
    .clk (clk),
    .a   (seed_half_6[1]),
    .b   (seed_t3_6[1]),
    .y   (refine1_8)
  );

  // stage 7: node admittance times head, or gather friction term
  logic [31:0] admittance [8:14];
  logic [31:0] product0 [8:10];
  logic [31:0] product1 [8:10];
  logic [31:0] scaled_9;

  always_ff @(posedge clk) begin
    admittance[8] <= node_word;
    for (int stage = 9; stage <= 14; stage++) begin
      admittance[stage] <= admittance[stage - 1];
    end
    product0[8] <= product0_7;
    product1[8] <= product1_7;
    for (int stage = 9; stage <= 10; stage++) begin
      product0[stage] <= product0[stage - 1];
      product1[stage] <= product1[stage - 1];
    end
  end

  hns_fp_mul u_mul_scaled (
    .clk (clk),
    .a   (node_7 ? node_word : coefficient[7]),
    .b   (node_7 ? head[7] : product0_7),
    .y   (scaled_9)
  );

  // stage 8: refined reciprocal square roots, or the scattered characteristic and flow
  logic [31:0] scatter_twice;
  logic [31:0] root0_10;
  logic [31:0] root1_10;

  hns_fp_twice u_twice (
    .x (gain0[8]),
    .y (scatter_twice)
  );

  hns_fp_add u_add_root0 (
    .clk (clk),
    .a   (root_select[0] ? seed_t1[0][8] : scatter_twice),
    .b   (root_select[1] ? {~refine0_8[31], refine0_8[30:0]} : {~admittance[8][31], admittance[8][30:0]}),
    .y   (root0_10)
  );

  hns_fp_add u_add_root1 (
    .clk (clk),
    .a   (root_select[2] ? seed_t1[1][8] : admittance[8]),
    .b   (root_select[3] ? {~refine1_8[31], refine1_8[30:0]} : {~gain0[8][31], gain0[8][30:0]}),
    .y   (root1_10)
  );

  assign wave_out = root0_10;
  assign flow_out = root1_10;

  // stage 9: step sum less admittance times head, or the end's incoming term
  logic [31:0] sum_9;
  logic [31:0] balance_11;

  always_ff @(posedge clk) begin
    sum_9 <= sum_node;
  end

  hns_fp_add u_add_balance (
    .clk (clk),
    .a   (node_9 ? sum_9 : char_word),
    .b   ({scaled_9[31] ^ node_9, scaled_9[30:0]}),
    .y   (balance_11)
  );

  assign end_sum = balance_11;

  // stage 10: port flows and slopes, or the first gather's storage term
  logic [31:0] flow0_12;
  logic [31:0] flow1_12;
  logic [31:0] slope0_12;
  logic [31:0] slope1_12;

  hns_fp_mul u_mul_flow0 (
    .clk (clk),
    .a   (node_10 ? product0[10] : admittance[10]),
    .b   (node_10 ? root0_10 : head[10]),
    .y   (flow0_12)
  );

  hns_fp_mul u_mul_flow1 (
    .clk (clk),
    .a   (product1[10]),
    .b   (root1_10),
    .y   (flow1_12)
  );

  hns_fp_mul u_mul_slope0 (
    .clk (clk),
    .a   (gain0[10]),
    .b   (root0_10),
    .y   (slope0_12)
  );

  hns_fp_mul u_mul_slope1 (
    .clk (clk),
    .a   (gain1[10]),
    .b   (root1_10),
    .y   (slope1_12)
  );

  // stage 11: operand selects of the port flow sum are registered ahead of the adder
  logic [31:0] balance [12:14];
  logic [31:0] sum_12;
  logic        take_flow0;
  logic        take_sum;
  logic        take_balance;
  logic        take_flow1;

  always_ff @(posedge clk) begin
    balance[12] <= balance_11;
    balance[13] <= balance[12];
    balance[14] <= balance[13];
    sum_12 <= sum_gather;
    take_flow0 <= node_11 ? active_0[11] : first[11];
    take_sum <= !node_11 && !first[11];
    take_balance <= !node_11;
    take_flow1 <= node_11 && active_1[11];
  end

  // stage 12: port sums, or the gather's step sum
  logic [31:0] half_slope0;
  logic [31:0] half_slope1;
  logic [31:0] slope0;
  logic [31:0] slope1;
  logic [31:0] flows_a;
  logic [31:0] flows_b;
  logic [31:0] flows_14;
  logic [31:0] slopes_14;

  hns_fp_half u_half_slope0 (
    .x (slope0_12),
    .y (half_slope0)
  );

  hns_fp_half u_half_slope1 (
    .x (slope1_12),
    .y (half_slope1)
  );

  assign slope0 = !active_0[12] ? POSITIVE_ZERO : linear[0][12] ? slope0_12 : half_slope0;
  assign slope1 = !active_1[12] ? POSITIVE_ZERO : linear[1][12] ? slope1_12 : half_slope1;

  assign flows_a = take_flow0 ? flow0_12 : take_sum ? sum_12 : POSITIVE_ZERO;
  assign flows_b = take_balance ? balance[12] : take_flow1 ? flow1_12 : POSITIVE_ZERO;

  hns_fp_add u_add_flows (
    .clk (clk),
    .a   (flows_a),
    .b   (flows_b),
    .y   (flows_14)
  );

  hns_fp_add u_add_slopes (
    .clk (clk),
    .a   (slope0),
    .b   (slope1),
    .y   (slopes_14)
  );

  assign step_sum = flows_14;

  // stage 14: residual and its derivative
  logic [31:0] residual_16;
  logic [31:0] derivative_16;

  hns_fp_add u_add_residual (
    .clk (clk),
    .a   (balance[14]),
    .b   (flows_14),
    .y   (residual_16)
  );

  hns_fp_add u_add_derivative (
    .clk (clk),
    .a   (admittance[14]),
    .b   (slopes_14),
    .y   (derivative_16)
  );

  // stage 16: reciprocal seed of the derivative
  logic [31:0] recip_t;
  logic [31:0] recip_t2;
  logic [31:0] derivative_17;
  logic [31:0] recip_t2_17;
  logic [31:0] recip_t_held [17:19];
  logic [31:0] residual_held [17:21];
  logic        finite [17:23];

  hns_recip_seed u_recip_seed (
    .x  (derivative_16),
    .t  (recip_t),
    .t2 (recip_t2)
  );

  always_ff @(posedge clk) begin
    derivative_17 <= derivative_16;
    recip_t2_17 <= recip_t2;
    recip_t_held[17] <= recip_t;
    recip_t_held[18] <= recip_t_held[17];
    recip_t_held[19] <= recip_t_held[18];
    residual_held[17] <= residual_16;
    for (int stage = 18; stage <= 21; stage++) begin
      residual_held[stage] <= residual_held[stage - 1];
    end
    finite[17] <= residual_16[30:23] != 8'hff && derivative_16[30:23] != 8'hff;
    for (int stage = 18; stage <= 23; stage++) begin
      finite[stage] <= finite[stage - 1];
    end
  end

  // stage 17 to 23: refined reciprocal and head correction
  logic [31:0] recip_product_19;
  logic [31:0] reciprocal_21;
  logic [31:0] correction_23;

  hns_fp_mul u_mul_recip (
    .clk (clk),
    .a   (derivative_17),
    .b   (recip_t2_17),
    .y   (recip_product_19)
  );

  hns_fp_add u_add_recip (
    .clk (clk),
    .a   (recip_t_held[19]),
    .b   ({~recip_product_19[31], recip_product_19[30:0]}),
    .y   (reciprocal_21)
  );

  hns_fp_mul u_mul_correction (
    .clk (clk),
    .a   (residual_held[21]),
    .b   (reciprocal_21),
    .y   (correction_23)
  );

  // stage 12: rest slope and rest residual, without the pair port, which is port 0
  logic [31:0] other_flow;
  logic [31:0] rest_slope_14;
  logic [31:0] rest_14;

  assign other_flow = active_1[12] ? flow1_12 : POSITIVE_ZERO;

  hns_fp_add u_add_rest_slope (
    .clk (clk),
    .a   (admittance[12]),
    .b   (slope1),
    .y   (rest_slope_14)
  );

  hns_fp_add u_add_rest (
    .clk (clk),
    .a   (balance[12]),
    .b   (other_flow),
    .y   (rest_14)
  );

  // the pair valve's slope, as the second reads it
  logic [31:0] pair_slope [13:16];

  always_ff @(posedge clk) begin
    pair_slope[13] <= slope0;
    for (int stage = 14; stage <= 16; stage++) begin
      pair_slope[stage] <= pair_slope[stage - 1];
    end
  end

  // pair solve, in the second's pass the first is one stage ahead
  // its products are short products: both operands lose fraction bits [11:0], which leaves
  // 12 by 12 bit significand products
  logic [31:0] rest_slope [15:17];
  logic [31:0] rest_15;

  always_ff @(posedge clk) begin
    rest_slope[15] <= rest_slope_14;
    rest_slope[16] <= rest_slope[15];
    rest_slope[17] <= rest_slope[16];
    rest_15 <= rest_14;
  end

  // stage 14: slope product and sums of both nodes
  logic [31:0] slope_product_16;
  logic [31:0] slope_sum_16;
  logic [31:0] rest_sum_16;

  hns_fp_mul u_smul_slopes (
    .clk (clk),
    .a   ({rest_slope[15][31:12], 12'd0}),
    .b   ({rest_slope_14[31:12], 12'd0}),
    .y   (slope_product_16)
  );

  hns_fp_add u_add_slope_sum (
    .clk (clk),
    .a   (rest_slope[15]),
    .b   (rest_slope_14),
    .y   (slope_sum_16)
  );

  hns_fp_add u_add_rest_sum (
    .clk (clk),
    .a   (rest_15),
    .b   (rest_14),
    .y   (rest_sum_16)
  );

  // stage 16: valve terms and cross products
  logic [31:0] valve_slope_18;
  logic [31:0] valve_rest_18;
  logic [31:0] cross_first_18;
  logic [31:0] cross_second_18;
  logic [31:0] slope_product [17:18];

  always_ff @(posedge clk) begin
    slope_product[17] <= slope_product_16;
    slope_product[18] <= slope_product[17];
  end

  hns_fp_mul u_smul_valve_slope (
    .clk (clk),
    .a   ({pair_slope[16][31:12], 12'd0}),
    .b   ({slope_sum_16[31:12], 12'd0}),
    .y   (valve_slope_18)
  );

  hns_fp_mul u_smul_valve_rest (
    .clk (clk),
    .a   ({pair_slope[16][31:12], 12'd0}),
    .b   ({rest_sum_16[31:12], 12'd0}),
    .y   (valve_rest_18)
  );

  hns_fp_mul u_smul_cross_first (
    .clk (clk),
    .a   ({residual_held[17][31:12], 12'd0}),
    .b   ({rest_slope[16][31:12], 12'd0}),
    .y   (cross_first_18)
  );

  hns_fp_mul u_smul_cross_second (
    .clk (clk),
    .a   ({residual_16[31:12], 12'd0}),
    .b   ({rest_slope[17][31:12], 12'd0}),
    .y   (cross_second_18)
  );

  // stage 18: determinant, numerators and their difference
  logic [31:0] determinant_20;
  logic [31:0] numerator_first_20;
  logic [31:0] numerator_second_20;
  logic [31:0] numerator_difference_20;

  hns_fp_add u_add_determinant (
    .clk (clk),
    .a   (slope_product[18]),
    .b   (valve_slope_18),
    .y   (determinant_20)
  );

  hns_fp_add u_add_numerator_first (
    .clk (clk),
    .a   (cross_first_18),
    .b   (valve_rest_18),
    .y   (numerator_first_20)
  );

  hns_fp_add u_add_numerator_second (
    .clk (clk),
    .a   (cross_second_18),
    .b   (valve_rest_18),
    .y   (numerator_second_20)
  );

  hns_fp_add u_add_numerator_difference (
    .clk (clk),
    .a   (cross_second_18),
    .b   ({~cross_first_18[31], cross_first_18[30:0]}),
    .y   (numerator_difference_20)
  );

  // stage 20: reciprocal seed of the determinant, y0 = T / 2, without refinement
  logic [31:0] pair_t;
  logic [31:0] pair_t2;
  logic [31:0] pair_half_t;
  logic [31:0] pair_reciprocal_21;
  logic [31:0] numerator_first_21;
  logic [31:0] numerator_second_21;
  logic [31:0] numerator_difference_21;

  hns_recip_seed u_pair_seed (
    .x  (determinant_20),
    .t  (pair_t),
    .t2 (pair_t2)
  );

  hns_fp_half u_pair_half (
    .x (pair_t),
    .y (pair_half_t)
  );

  logic finite_determinant [21:23];

  always_ff @(posedge clk) begin
    finite_determinant[21] <= determinant_20[30:23] != 8'hff;
    finite_determinant[22] <= finite_determinant[21];
    finite_determinant[23] <= finite_determinant[22];
  end

  always_ff @(posedge clk) begin
    pair_reciprocal_21 <= pair_half_t;
    numerator_first_21 <= numerator_first_20;
    numerator_second_21 <= numerator_second_20;
    numerator_difference_21 <= numerator_difference_20;
  end

  // stage 21: both corrections and the relative correction
  hns_fp_mul u_smul_pair_first (
    .clk (clk),
    .a   ({numerator_first_21[31:12], 12'd0}),
    .b   ({pair_reciprocal_21[31:12], 12'd0}),
    .y   (pair_first)
  );

  hns_fp_mul u_smul_pair_second (
    .clk (clk),
    .a   ({numerator_second_21[31:12], 12'd0}),
    .b   ({pair_reciprocal_21[31:12], 12'd0}),
    .y   (pair_second)
  );

  hns_fp_mul u_smul_pair_relative (
    .clk (clk),
    .a   ({numerator_difference_21[31:12], 12'd0}),
    .b   ({pair_reciprocal_21[31:12], 12'd0}),
    .y   (pair_relative)
  );

  assign residual = residual_held[21];
  assign correction = correction_23;
  assign residual_finite = finite[23];
  assign determinant_finite = finite_determinant[23];
  assign head_early = head[21];
  assign head_late = head[23];
  assign difference0 = diff0[23];
  assign difference1 = diff1[23];
  assign active0 = active_0[23];
  assign active1 = active_1[23];

endmodule
