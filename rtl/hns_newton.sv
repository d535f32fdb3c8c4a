module hns_newton (
  input  logic        clk,
  input  logic        rst_n,

  // decode stage
  input  logic        decode_node,
  input  logic [4:0]  decode_index,
  input  logic        decode_last,
  input  logic [1:0]  decode_role,
  input  logic [4:0]  decode_partner,
  input  logic        decode_clamp,
  input  logic        decode_partner_clamp,

  // vapor head
  input  logic [31:0] vapor_head,

  // from the pipeline
  input  logic [31:0] residual,
  input  logic [31:0] correction,
  input  logic [31:0] pair_first,
  input  logic [31:0] pair_second,
  input  logic [31:0] pair_relative,
  input  logic        residual_finite,
  input  logic        determinant_finite,
  input  logic [31:0] difference0,
  input  logic [31:0] difference1,
  input  logic        active0,
  input  logic        active1,

  // node state reads
  output logic [4:0]  volume_index,
  input  logic [31:0] volume,
  input  logic [31:0] head_early,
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

  // pair write-back of the first's head and clamp flag
  output logic        pair_head_write,
  output logic [4:0]  pair_write_index,
  output logic [31:0] pair_head_value,
  output logic        pair_clamp_write,

  // head written or kept, for the sense capture
  output logic [31:0] result_head,
  output logic [31:0] pair_result_head,
  output logic        pair_deferred,
  output logic        pair_write_back,

  output logic        error_nonfinite,
  output logic        error_hazard
);

  localparam logic [31:0] POSITIVE_ZERO = 32'h00000000;

  localparam logic [1:0] ROLE_FIRST = 2'd1;
  localparam logic [1:0] ROLE_SECOND = 2'd2;

  // control pipeline
  logic       node [3:26];
  logic [4:0] index [3:26];
  logic       last [3:26];
  logic       waits [3:26];
  logic       pair [3:26];
  logic [4:0] first_index;

  // pair decision at the first's decode: it waits for its second unless either flag is set
  logic       first_3;
  logic [4:0] partner_3;
  logic       matched;
  logic       unmatched;

  assign matched = decode_node && decode_role == ROLE_SECOND && first_3
                && partner_3 == decode_index && decode_partner == index[3];
  assign unmatched = !matched && (first_3 || (decode_node && decode_role == ROLE_SECOND));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_3 <= 1'b0;
      for (int stage = 3; stage <= 26; stage++) begin
        node[stage] <= 1'b0;
        waits[stage] <= 1'b0;
        pair[stage] <= 1'b0;
      end
    end else begin
      first_3 <= decode_node && decode_role == ROLE_FIRST;
      node[3] <= decode_node;
      waits[3] <= decode_node && decode_role == ROLE_FIRST && !decode_clamp && !decode_partner_clamp;
      pair[3] <= matched && waits[3];
      for (int stage = 4; stage <= 26; stage++) begin
        node[stage] <= node[stage - 1];
        waits[stage] <= waits[stage - 1];
        pair[stage] <= pair[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    partner_3 <= decode_partner;
    index[3] <= decode_index;
    last[3] <= decode_last;
    for (int stage = 4; stage <= 26; stage++) begin
      index[stage] <= index[stage - 1];
      last[stage] <= last[stage - 1];
    end
    first_index <= index[26];
  end

  // a waiting first leaves its write-back to its second, one cycle later; with no second
  // following it, its head is not written at all
  assign pair_deferred = waits[26];
  assign pair_write_back = pair[26];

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
        end else if (node[26] && !pair[25] && index[26] == 5'(entry)) begin
          busy[entry] <= 1'b0;
        end else if (pair[26] && first_index == 5'(entry)) begin
          busy[entry] <= 1'b0;
        end
      end
      error_hazard <= (decode_node && busy[decode_index]) || unmatched;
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
  logic [31:0] half_correction;
  logic [31:0] single_correction;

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

  logic past0;
  logic past1;

  assign past0 = active0 && ((rising0 && over0) || (falling0 && under0));
  assign past1 = active1 && ((rising1 && over1) || (falling1 && under1));
  assign single_correction = past0 || past1 ? half_correction : correction;

  // pair valve, port 0 of a pair member: the relative correction against the second's
  // head difference
  logic relative_over;
  logic relative_under;
  logic past_pair;

  hns_fp_less u_less_relative_over (
    .a  (difference0),
    .b  (pair_relative),
    .lt (relative_over)
  );

  hns_fp_less u_less_relative_under (
    .a  (pair_relative),
    .b  (difference0),
    .lt (relative_under)
  );

  assign past_pair = active0 && ((rising0 && relative_over) || (falling0 && relative_under));

  // second's pair correction against its other port
  logic        second_over;
  logic        second_under;
  logic        second_damp;
  logic [31:0] half_second;

  hns_fp_less u_less_second_over (
    .a  (difference1),
    .b  (pair_second),
    .lt (second_over)
  );

  hns_fp_less u_less_second_under (
    .a  (pair_second),
    .b  (difference1),
    .lt (second_under)
  );

  hns_fp_half u_half_second (
    .x (pair_second),
    .y (half_second)
  );

  assign second_damp = past_pair || (active1 && ((rising1 && second_over) || (falling1 && second_under)));

  // other port of every update, held one cycle for the first of a pair
  logic [31:0] first_other_difference;
  logic        first_other_active;
  logic        first_other_rising;
  logic        first_other_falling;

  always_ff @(posedge clk) begin
    first_other_difference <= difference1;
    first_other_active <= active1;
    first_other_rising <= rising1;
    first_other_falling <= falling1;
  end

  // first's correction against its other port, in the second's stage 23
  logic        first_over;
  logic        first_under;
  logic        first_damp;
  logic [31:0] half_first;

  hns_fp_less u_less_first_over (
    .a  (first_other_difference),
    .b  (pair_first),
    .lt (first_over)
  );

  hns_fp_less u_less_first_under (
    .a  (pair_first),
    .b  (first_other_difference),
    .lt (first_under)
  );

  hns_fp_half u_half_first (
    .x (pair_first),
    .y (half_first)
  );

  assign first_damp = past_pair
                   || (first_other_active && ((first_other_rising && first_over) || (first_other_falling && first_under)));

  // stage 21 to 23: vapor margin Hvap - H of every update, held one cycle for the first
  logic [31:0] margin_23;
  logic [31:0] first_margin;
  logic        first_residual_finite;

  hns_fp_add u_add_margin (
    .clk (clk),
    .a   (vapor_head),
    .b   ({~head_early[31], head_early[30:0]}),
    .y   (margin_23)
  );

  always_ff @(posedge clk) begin
    first_margin <= margin_23;
    first_residual_finite <= residual_finite;
  end

  // vapor fallback: a damped pair correction below its node's margin gives both nodes their
  // single corrections. The halved and the whole correction are both compared to keep the
  // damping decision off the compare path.
  logic second_low;
  logic second_half_low;
  logic first_low;
  logic first_half_low;
  logic vapor;

  hns_fp_less u_less_second_low (
    .a  (pair_second),
    .b  (margin_23),
    .lt (second_low)
  );

  hns_fp_less u_less_second_half_low (
    .a  (half_second),
    .b  (margin_23),
    .lt (second_half_low)
  );

  hns_fp_less u_less_first_low (
    .a  (pair_first),
    .b  (first_margin),
    .lt (first_low)
  );

  hns_fp_less u_less_first_half_low (
    .a  (half_first),
    .b  (first_margin),
    .lt (first_half_low)
  );

  assign vapor = (second_damp ? second_half_low : second_low) || (first_damp ? first_half_low : first_low);

  // the second's single correction is formed in its own pass, the first's is still in
  // correction_24 from the cycle before
  logic joint;
  logic single_finite;

  assign joint = pair[23] && !vapor;
  assign single_finite = residual_finite && correction[30:23] != 8'hff;

  logic [31:0] correction_24;
  logic [31:0] head_24;
  logic [31:0] old_head [25:27];
  logic        finite [24:26];
  logic [31:0] first_correction_24;
  logic        first_finite [24:26];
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
    if (joint) begin
      correction_24 <= second_damp ? half_second : pair_second;
    end else begin
      correction_24 <= single_correction;
    end
    head_24 <= head;
    old_head[25] <= head_24;
    old_head[26] <= old_head[25];
    old_head[27] <= old_head[26];
    finite[24] <= joint ? residual_finite && determinant_finite && pair_second[30:23] != 8'hff : single_finite;
    if (joint) begin
      first_correction_24 <= first_damp ? half_first : pair_first;
      first_finite[24] <= first_residual_finite && determinant_finite && pair_first[30:23] != 8'hff;
    end else begin
      first_correction_24 <= correction_24;
      first_finite[24] <= finite[24];
    end
    first_finite[25] <= first_finite[24];
    first_finite[26] <= first_finite[25];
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

  // second corrected head, for the first of a pair
  logic [31:0] first_corrected_26;

  hns_fp_add u_add_first_head (
    .clk (clk),
    .a   (old_head[25]),
    .b   (first_correction_24),
    .y   (first_corrected_26)
  );

  // stage 26: vapor clamp and write-back
  // both flags of a pair were clear at the first's decode and are not read again, so a pair
  // never integrates its cavity volumes
  logic nonfinite;
  logic below_vapor;
  logic clamped;
  logic integrate;

  assign clamp_index = index[26];
  assign nonfinite = !finite[26] || corrected_26[30:23] == 8'hff;
  assign clamped = clamp && !pair[26];
  assign integrate = clamped && last[26];

  hns_fp_less u_less_vapor (
    .a  (corrected_26),
    .b  (vapor_head),
    .lt (below_vapor)
  );

  assign write_index = index[26];
  assign head_write = node[26] && !waits[26] && !nonfinite;
  assign head_value = clamped || below_vapor ? vapor_head : corrected_26;
  assign volume_write = head_write && integrate && integrated_finite[26];
  assign volume_value = integrated_positive[26] ? integrated[26] : POSITIVE_ZERO;
  assign clamp_write = head_write && (clamped ? integrate && integrated_finite[26] && !integrated_positive[26] : below_vapor);
  assign clamp_value = !clamped;
  assign result_head = nonfinite ? old_head[26] : head_value;

  // the first's head and flag
  logic first_nonfinite;
  logic first_below_vapor;

  assign first_nonfinite = !first_finite[26] || first_corrected_26[30:23] == 8'hff;

  hns_fp_less u_less_first_vapor (
    .a  (first_corrected_26),
    .b  (vapor_head),
    .lt (first_below_vapor)
  );

  assign pair_write_index = first_index;
  assign pair_head_write = pair[26] && !first_nonfinite;
  assign pair_head_value = first_below_vapor ? vapor_head : first_corrected_26;
  assign pair_clamp_write = pair_head_write && first_below_vapor;
  assign pair_result_head = first_nonfinite ? old_head[27] : pair_head_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_nonfinite <= 1'b0;
    end else begin
      error_nonfinite <= (node[26] && !waits[26] && (nonfinite || (integrate && !integrated_finite[26])))
                      || (pair[26] && first_nonfinite);
    end
  end

endmodule
