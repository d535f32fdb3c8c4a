module hns_sram_coef (
  input  logic clk,
  input  logic test_mode,
  input  logic bist_en,
  input  logic a_men,
  input  logic a_wen,
  input  logic a_ren,
  input  logic [8:0] a_addr,
  input  logic [63:0] a_din,
  output logic [63:0] a_dout,
  input  logic a_bist_men,
  input  logic a_bist_wen,
  input  logic a_bist_ren,
  input  logic [8:0] a_bist_addr,
  input  logic [63:0] a_bist_din
);

  // accesses are blocked during scan shift
  logic a_men_gated;
  logic a_bist_men_gated;

  assign a_men_gated = a_men & ~test_mode;
  assign a_bist_men_gated = a_bist_men & ~test_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men_gated),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(a_bist_men_gated),
    .A_BIST_WEN(a_bist_wen),
    .A_BIST_REN(a_bist_ren),
    .A_BIST_ADDR(a_bist_addr),
    .A_BIST_DIN(a_bist_din),
    .A_BIST_BM({64{1'b1}})
  );

  // BIST_EN guard: no access in the two cycles on either side of a change,
  // since the macro's timing views have no arc to check it
  logic any_men;

  assign any_men = a_men_gated | a_bist_men_gated;

  bist_en_guard_before: assert property (@(posedge clk) disable iff (test_mode)
    (bist_en != $past(bist_en)) |-> !any_men && !$past(any_men) && !$past(any_men, 2));

  bist_en_guard_after: assert property (@(posedge clk) disable iff (test_mode)
    ($past(bist_en) != $past(bist_en, 2) || $past(bist_en, 2) != $past(bist_en, 3)) |-> !any_men);

endmodule
