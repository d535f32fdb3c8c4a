module hns_delay_addr (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // load
  input  logic       load_enable,
  input  logic [5:0] load_line,
  input  logic [8:0] load_base,
  input  logic [8:0] load_tau,
  input  logic [8:0] load_phase,

  // step boundary, in the cycle before slot 0 reaches decode
  input  logic       advance,
  output logic       parity,

  // issue port, read at decode
  input  logic [5:0] issue_line,
  output logic [8:0] read_address,
  output logic [8:0] write_address,

  // receive port, for packets from the exchange ring
  input  logic [5:0] receive_line,
  input  logic       receive_parity,
  output logic [8:0] receive_address
);

  logic [8:0] base [64];
  logic [8:0] tau [64];
  logic [8:0] phase [64];

  // line file
  for (genvar line = 0; line < 64; line++) begin : gen_line
    logic constant_clock;
    logic phase_clock;
    logic load_this;
    logic [8:0] phase_next;
    logic [8:0] line_base;
    logic [8:0] line_tau;
    logic [8:0] line_phase;

    assign load_this = load_enable && load_line == 6'(line);
    assign phase_next = phase[line] == tau[line] ? 9'd0 : phase[line] + 9'd1;

    hns_clock_gate u_constant_gate (
      .clk     (clk),
      .enable  (load_this),
      .scan_en (scan_en),
      .gclk    (constant_clock)
    );

    hns_clock_gate u_phase_gate (
      .clk     (clk),
      .enable  (load_this || advance),
      .scan_en (scan_en),
      .gclk    (phase_clock)
    );

    always_ff @(posedge constant_clock) begin
      line_base <= load_base;
      line_tau <= load_tau;
    end

    always_ff @(posedge phase_clock) begin
      line_phase <= load_this ? load_phase : phase_next;
    end

    assign base[line] = line_base;
    assign tau[line] = line_tau;
    assign phase[line] = line_phase;
  end

  // step parity, carried by ring packets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else if (advance) begin
      parity <= !parity;
    end
  end

  // issue port
  logic [8:0] issue_base;
  logic [8:0] issue_tau;
  logic [8:0] issue_phase;
  logic [8:0] issue_offset;

  assign issue_base = base[issue_line];
  assign issue_tau = tau[issue_line];
  assign issue_phase = phase[issue_line];
  assign issue_offset = issue_phase == issue_tau ? 9'd0 : issue_phase + 9'd1;
  assign read_address = issue_base + issue_offset;
  assign write_address = issue_base + issue_phase;

  // receive port: a packet sent before the last boundary takes the previous write address
  logic [8:0] receive_base;
  logic [8:0] receive_tau;
  logic [8:0] receive_phase;
  logic [8:0] receive_offset;

  assign receive_base = base[receive_line];
  assign receive_tau = tau[receive_line];
  assign receive_phase = phase[receive_line];

  always_comb begin
    if (receive_parity == parity) begin
      receive_offset = receive_phase;
    end else if (receive_phase == 9'd0) begin
      receive_offset = receive_tau;
    end else begin
      receive_offset = receive_phase - 9'd1;
    end
  end

  assign receive_address = receive_base + receive_offset;

endmodule
