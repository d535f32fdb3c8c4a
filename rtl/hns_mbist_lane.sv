module hns_mbist_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_en,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [3:0]  bist_fail,

  output logic        hist_char_a_bist_men,
  output logic        hist_char_a_bist_wen,
  output logic        hist_char_a_bist_ren,
  output logic [8:0]  hist_char_a_bist_addr,
  output logic [31:0] hist_char_a_bist_din,
  input  logic [31:0] hist_char_a_dout,
  output logic        hist_char_b_bist_men,
  output logic        hist_char_b_bist_wen,
  output logic        hist_char_b_bist_ren,
  output logic [8:0]  hist_char_b_bist_addr,
  output logic [31:0] hist_char_b_bist_din,
  input  logic [31:0] hist_char_b_dout,

  output logic        hist_flow_a_bist_men,
  output logic        hist_flow_a_bist_wen,
  output logic        hist_flow_a_bist_ren,
  output logic [8:0]  hist_flow_a_bist_addr,
  output logic [31:0] hist_flow_a_bist_din,
  input  logic [31:0] hist_flow_a_dout,
  output logic        hist_flow_b_bist_men,
  output logic        hist_flow_b_bist_wen,
  output logic        hist_flow_b_bist_ren,
  output logic [8:0]  hist_flow_b_bist_addr,
  output logic [31:0] hist_flow_b_bist_din,
  input  logic [31:0] hist_flow_b_dout,

  output logic        coef_a_bist_men,
  output logic        coef_a_bist_wen,
  output logic        coef_a_bist_ren,
  output logic [8:0]  coef_a_bist_addr,
  output logic [63:0] coef_a_bist_din,
  input  logic [63:0] coef_a_dout,

  output logic        node_a_bist_men,
  output logic        node_a_bist_wen,
  output logic        node_a_bist_ren,
  output logic [7:0]  node_a_bist_addr,
  output logic [31:0] node_a_bist_din,
  input  logic [31:0] node_a_dout,
  output logic        node_b_bist_men,
  output logic        node_b_bist_wen,
  output logic        node_b_bist_ren,
  output logic [7:0]  node_b_bist_addr,
  output logic [31:0] node_b_bist_din,
  input  logic [31:0] node_b_dout
);

  logic       start;
  logic [3:0] engine_done;

  // scan shift never starts an engine
  assign start = bist_start && bist_en && !test_mode;

  // characteristic history
  logic [1:0]  hist_char_men;
  logic [1:0]  hist_char_wen;
  logic [1:0]  hist_char_ren;
  logic [8:0]  hist_char_addr;
  logic [31:0] hist_char_din;

  hns_mbist_march #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32),
    .PORTS      (2)
  ) u_march_hist_char (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .done      (engine_done[0]),
    .fail      (bist_fail[0]),
    .bist_men  (hist_char_men),
    .bist_wen  (hist_char_wen),
    .bist_ren  (hist_char_ren),
    .bist_addr (hist_char_addr),
    .bist_din  (hist_char_din),
    .dout      ({hist_char_b_dout, hist_char_a_dout})
  );

  assign hist_char_a_bist_men = hist_char_men[0];
  assign hist_char_a_bist_wen = hist_char_wen[0];
  assign hist_char_a_bist_ren = hist_char_ren[0];
  assign hist_char_a_bist_addr = hist_char_addr;
  assign hist_char_a_bist_din = hist_char_din;
  assign hist_char_b_bist_men = hist_char_men[1];
  assign hist_char_b_bist_wen = hist_char_wen[1];
  assign hist_char_b_bist_ren = hist_char_ren[1];
  assign hist_char_b_bist_addr = hist_char_addr;
  assign hist_char_b_bist_din = hist_char_din;

  // flow history
  logic [1:0]  hist_flow_men;
  logic [1:0]  hist_flow_wen;
  logic [1:0]  hist_flow_ren;
  logic [8:0]  hist_flow_addr;
  logic [31:0] hist_flow_din;

  hns_mbist_march #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32),
    .PORTS      (2)
  ) u_march_hist_flow (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .done      (engine_done[1]),
    .fail      (bist_fail[1]),
    .bist_men  (hist_flow_men),
    .bist_wen  (hist_flow_wen),
    .bist_ren  (hist_flow_ren),
    .bist_addr (hist_flow_addr),
    .bist_din  (hist_flow_din),
    .dout      ({hist_flow_b_dout, hist_flow_a_dout})
  );

  assign hist_flow_a_bist_men = hist_flow_men[0];
  assign hist_flow_a_bist_wen = hist_flow_wen[0];
  assign hist_flow_a_bist_ren = hist_flow_ren[0];
  assign hist_flow_a_bist_addr = hist_flow_addr;
  assign hist_flow_a_bist_din = hist_flow_din;
  assign hist_flow_b_bist_men = hist_flow_men[1];
  assign hist_flow_b_bist_wen = hist_flow_wen[1];
  assign hist_flow_b_bist_ren = hist_flow_ren[1];
  assign hist_flow_b_bist_addr = hist_flow_addr;
  assign hist_flow_b_bist_din = hist_flow_din;

  // coefficients
  hns_mbist_march #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (64),
    .PORTS      (1)
  ) u_march_coef (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .done      (engine_done[2]),
    .fail      (bist_fail[2]),
    .bist_men  (coef_a_bist_men),
    .bist_wen  (coef_a_bist_wen),
    .bist_ren  (coef_a_bist_ren),
    .bist_addr (coef_a_bist_addr),
    .bist_din  (coef_a_bist_din),
    .dout      (coef_a_dout)
  );

  // node store
  logic [1:0]  node_men;
  logic [1:0]  node_wen;
  logic [1:0]  node_ren;
  logic [7:0]  node_addr;
  logic [31:0] node_din;

  hns_mbist_march #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32),
    .PORTS      (2)
  ) u_march_node (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .done      (engine_done[3]),
    .fail      (bist_fail[3]),
    .bist_men  (node_men),
    .bist_wen  (node_wen),
    .bist_ren  (node_ren),
    .bist_addr (node_addr),
    .bist_din  (node_din),
    .dout      ({node_b_dout, node_a_dout})
  );

  assign node_a_bist_men = node_men[0];
  assign node_a_bist_wen = node_wen[0];
  assign node_a_bist_ren = node_ren[0];
  assign node_a_bist_addr = node_addr;
  assign node_a_bist_din = node_din;
  assign node_b_bist_men = node_men[1];
  assign node_b_bist_wen = node_wen[1];
  assign node_b_bist_ren = node_ren[1];
  assign node_b_bist_addr = node_addr;
  assign node_b_bist_din = node_din;

  // done once every engine has drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
    end else if (start) begin
      bist_done <= 1'b0;
    end else begin
      bist_done <= &engine_done;
    end
  end

endmodule
