module hns_valve_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  valve_tdata,
  input  logic         valve_tvalid,
  input  logic         valve_tlast,
  output logic         valve_tready,

  input  logic         frame_advance,
  input  logic         load_valid,
  input  logic [3:0]   load_index,
  input  logic [31:0]  load_value,
  input  logic         underruns_clear,
  input  logic         frame_errors_clear,

  output logic [511:0] valve_u,
  output logic [31:0]  underruns,
  output logic [31:0]  frame_errors,
  output logic         frame_error
);

  // pin registers and skid buffer
  logic        word_valid;
  logic [64:0] word;

  hns_axis_skid #(
    .WIDTH (65)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (1'b1),
    .pin_valid (valve_tvalid),
    .pin_data  ({valve_tlast, valve_tdata}),
    .pin_ready (valve_tready),
    .out_valid (word_valid),
    .out_data  (word),
    .out_ready (1'b1)
  );

  logic        word_last;
  logic [63:0] word_data;

  assign word_last = word[64];
  assign word_data = word[63:0];

  // frame assembly
  // two buffers swap between receiving and pending, so a newer complete frame replaces the
  // pending one without a copy
  logic [63:0] frame_buffer [2][8];
  logic        receive_select;
  logic        pending_valid;
  logic [3:0]  word_count;
  logic        discard;
  logic        complete;
  logic        malformed;

  always_comb begin
    complete = 1'b0;
    malformed = 1'b0;
    if (word_valid && !discard) begin
      if (word_last) begin
        complete = (word_count == 4'd7);
        malformed = (word_count != 4'd7);
      end else begin
        malformed = (word_count == 4'd8);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 4'd0;
      discard <= 1'b0;
    end else if (word_valid) begin
      if (word_last) begin
        word_count <= 4'd0;
        discard <= 1'b0;
      end else if (discard) begin
        word_count <= 4'd0;
      end else if (word_count == 4'd8) begin
        word_count <= 4'd0;
        discard <= 1'b1;
      end else begin
        word_count <= word_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && !discard && !word_count[3]) begin
      frame_buffer[receive_select][word_count[2:0]] <= word_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_select <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (complete) begin
        receive_select <= !receive_select;
        pending_valid <= 1'b1;
      end else if (frame_advance) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // current values, switched at each step start
  logic pending_select;

  assign pending_select = !receive_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valve_u <= '0;
    end else if (frame_advance && pending_valid) begin
      for (int index = 0; index < 8; index++) begin
        valve_u[64*index +: 64] <= frame_buffer[pending_select][index];
      end
    end else if (load_valid) begin
      for (int channel = 0; channel < 16; channel++) begin
        if (load_index == 4'(channel)) begin
          valve_u[32*channel +: 32] <= load_value;
        end
      end
    end
  end

  // counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= malformed;
    end
  end

  hns_event_count u_underruns (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (underruns_clear),
    .event_in (frame_advance && !pending_valid),
    .count    (underruns)
  );

  hns_event_count u_frame_errors (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (frame_errors_clear),
    .event_in (malformed),
    .count    (frame_errors)
  );

endmodule
