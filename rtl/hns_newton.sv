module hns_newton (
  input  logic        clk,
  input  logic        rst_n,

  // decode stage
  input  logic        decode_node,
  input  logic [4:0]  decode_index,
  input  logic        decode_last,

  // vapor head
  input  logic [31:0] vapor_head,

  // from the pipeline
  input  logic [31:0] residual,
  input  logic [31:0] correction,
  input  logic        residual_finite,
  input  logic [31:0] difference0,
  input  logic [31:0] difference1,
  input  logic        active0,
  input  logic        active1,

  // node state reads
  output logic [4:0]  volume_index,
  input  logic [31:0] volume,
  input  logic [31:0] head,
  output logic [4:0]  clamp_index,
  input  logic        clamp,

  // write-back
  output logic        head_write,
  output logic [4:0]  write_index,
  output logic [31:0] head_value,
  output logic        volume_write,
  output logic [31:0] volume_value,
  output logic        clamp_write,
  output logic        clamp_value,

  // head written or kept, for the sense capture
  output logic [31:0] result_head,

  output logic        error_nonfinite,
  output logic        error_hazard
);

  localparam logic [31:0] POSITIVE_ZERO = 32'h00000000;

  // control pipeline
  logic       node [3:26];
  logic [4:0] index [3:26];
  logic       last [3:26];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 3; stage <= 26; stage++) begin
        node[stage] <= 1'b0;
      end
    end else begin
      node[3] <= decode_node;
      for (int stage = 4; stage <= 26; stage++) begin
        node[stage] <= node[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    index[3] <= decode_index;
    last[3] <= decode_last;
    for (int stage = 4; stage <= 26; stage++) begin
      index[stage] <= index[stage - 1];
      last[stage] <= last[stage - 1];
    end
  end

  // loop hazard: a node may not be issued again before its write-back
  logic [31:0] busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      error_hazard <= 1'b0;
    end else begin
      for (int entry = 0; entry < 32; entry++) begin
        if (decode_node && decode_index == 5'(entry)) begin
          busy[entry] <= 1'b1;
        end else if (node[26] && index[26] == 5'(entry)) begin
          busy[entry] <= 1'b0;
        end
      end
      error_hazard <= decode_node && busy[decode_index];
    end
  end

  // stage 20 to 23: cavity volume less the residual
  logic [31:0] volume_21;
  logic [31:0] integrated_23;

  assign volume_index = index[20];

  always_ff @(posedge clk) begin
    volume_21 <= volume;
  end

  hns_fp_add u_add_volume (
    .clk (clk),
    .a   (volume_21),
    .b   ({~residual[31], residual[30:0]}),
    .y   (integrated_23)
  );

  // stage 23: damping, a correction past a port's head difference is halved once
  logic over0;
  logic over1;
  logic under0;
  logic under1;
  logic rising0;
  logic rising1;
  logic falling0;
  logic falling1;
  logic damp;
  logic [31:0] half_correction;

  hns_fp_less u_less_over0 (
    .a  (difference0),
    .b  (correction),
    .lt (over0)
  );

  hns_fp_less u_less_under0 (
    .a  (correction),
    .b  (difference0),
    .lt (under0)
  );

  hns_fp_less u_less_rising0 (
    .a  (POSITIVE_ZERO),
    .b  (difference0),
    .lt (rising0)
  );

  hns_fp_less u_less_falling0 (
    .a  (difference0),
    .b  (POSITIVE_ZERO),
    .lt (falling0)
  );

  hns_fp_less u_less_over1 (
    .a  (difference1),
    .b  (correction),
    .lt (over1)
  );

  hns_fp_less u_less_under1 (
    .a  (correction),
    .b  (difference1),
    .lt (under1)
  );

  hns_fp_less u_less_rising1 (
    .a  (POSITIVE_ZERO),
    .b  (difference1),
    .lt (rising1)
  );

  hns_fp_less u_less_falling1 (
    .a  (difference1),
    .b  (POSITIVE_ZERO),
    .lt (falling1)
  );

  hns_fp_half u_half_correction (
    .x (correction),
    .y (half_correction)
  );

  assign damp = (active0 && ((rising0 && over0) || (falling0 && under0)))
             || (active1 && ((rising1 && over1) || (falling1 && under1)));

  logic [31:0] correction_24;
  logic [31:0] head_24;
  logic [31:0] old_head [25:26];
  logic        finite [24:26];
  logic [31:0] integrated [24:26];
  logic        integrated_finite [24:26];
  logic        integrated_positive [24:26];
  logic        integrated_positive_23;

  hns_fp_less u_less_integrated (
    .a  (POSITIVE_ZERO),
    .b  (integrated_23),
    .lt (integrated_positive_23)
  );

  always_ff @(posedge clk) begin
    correction_24 <= damp ? half_correction : correction;
    head_24 <= head;
    old_head[25] <= head_24;
    old_head[26] <= old_head[25];
    finite[24] <= residual_finite && correction[30:23] != 8'hff;
    finite[25] <= finite[24];
    finite[26] <= finite[25];
    integrated[24] <= integrated_23;
    integrated_finite[24] <= integrated_23[30:23] != 8'hff;
    integrated_positive[24] <= integrated_positive_23;
    for (int stage = 25; stage <= 26; stage++) begin
      integrated[stage] <= integrated[stage - 1];
      integrated_finite[stage] <= integrated_finite[stage - 1];
      integrated_positive[stage] <= integrated_positive[stage - 1];
    end
  end

  // stage 24: corrected head
  logic [31:0] corrected_26;

  hns_fp_add u_add_head (
    .clk (clk),
    .a   (head_24),
    .b   (correction_24),
    .y   (corrected_26)
  );

  // stage 26: vapor clamp and write-back
  logic nonfinite;
  logic below_vapor;
  logic integrate;

  assign clamp_index = index[26];
  assign nonfinite = !finite[26] || corrected_26[30:23] == 8'hff;
  assign integrate = clamp && last[26];

  hns_fp_less u_less_vapor (
    .a  (corrected_26),
    .b  (vapor_head),
    .lt (below_vapor)
  );

  assign write_index = index[26];
  assign head_write = node[26] && !nonfinite;
  assign head_value = clamp || below_vapor ? vapor_head : corrected_26;
  assign volume_write = head_write && integrate && integrated_finite[26];
  assign volume_value = integrated_positive[26] ? integrated[26] : POSITIVE_ZERO;
  assign clamp_write = head_write && (clamp ? integrate && integrated_finite[26] && !integrated_positive[26] : below_vapor);
  assign clamp_value = !clamp;
  assign result_head = nonfinite ? old_head[26] : head_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_nonfinite <= 1'b0;
    end else begin
      error_nonfinite <= node[26] && (nonfinite || (integrate && !integrated_finite[26]));
    end
  end

endmodule
