module hns_sense_out #(
  parameter int LANES = 5
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [LANES-1:0]    lane_sense_valid,
  input  logic [5*LANES-1:0]  lane_sense_index,
  input  logic [32*LANES-1:0] lane_sense_value,
  input  logic [LANES-1:0]    lane_pair_valid,
  input  logic [5*LANES-1:0]  lane_pair_index,
  input  logic [32*LANES-1:0] lane_pair_value,
  input  logic                frame_done,
  input  logic [47:0]         frame_step,
  input  logic                overruns_clear,

  output logic [63:0]         sense_tdata,
  output logic                sense_tvalid,
  output logic                sense_tlast,
  input  logic                sense_tready,

  output logic [31:0]         overruns
);

  // lane sense writes, registered on entry
  logic [LANES-1:0]    write_valid;
  logic [5*LANES-1:0]  write_index;
  logic [32*LANES-1:0] write_value;
  logic [LANES-1:0]    pair_valid;
  logic [5*LANES-1:0]  pair_index;
  logic [32*LANES-1:0] pair_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
      pair_valid <= '0;
    end else begin
      write_valid <= lane_sense_valid;
      pair_valid <= lane_pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= lane_sense_index;
    write_value <= lane_sense_value;
    pair_index <= lane_pair_index;
    pair_value <= lane_pair_value;
  end

  // sense points
  // each point is written by at most one update in a step; if two captures name one point in a
  // cycle, the lower lane wins, and within a lane the update of that cycle
  logic [1023:0] points;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      points <= '0;
    end else begin
      for (int point = 0; point < 32; point++) begin
        for (int lane = LANES - 1; lane >= 0; lane--) begin
          if (pair_valid[lane] && (pair_index[5*lane +: 5] == 5'(point))) begin
            points[32*point +: 32] <= pair_value[32*lane +: 32];
          end
          if (write_valid[lane] && (write_index[5*lane +: 5] == 5'(point))) begin
            points[32*point +: 32] <= write_value[32*lane +: 32];
          end
        end
      end
    end
  end

  // send buffer
  logic          send_busy;
  logic [4:0]    send_word;
  logic [47:0]   send_step;
  logic [1023:0] send_points;
  logic          stage_ready;
  logic          take;
  logic [64:0]   stage_word;

  assign take = send_busy && stage_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_busy <= 1'b0;
      send_word <= 5'd0;
    end else begin
      if (frame_done && !send_busy) begin
        send_busy <= 1'b1;
        send_word <= 5'd0;
      end else if (take) begin
        send_word <= send_word + 5'd1;
        if (send_word == 5'd16) begin
          send_busy <= 1'b0;
        end
      end
    end
  end

  hns_event_count u_overruns (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (overruns_clear),
    .event_in (frame_done && send_busy),
    .count    (overruns)
  );

  always_ff @(posedge clk) begin
    if (frame_done && !send_busy) begin
      send_step <= frame_step;
      send_points <= points;
    end else if (take && (send_word != 5'd0)) begin
      send_points <= {64'd0, send_points[1023:64]};
    end
  end

  always_comb begin
    if (send_word == 5'd0) begin
      stage_word = {1'b0, 8'hA5, 8'(LANES), send_step};
    end else begin
      stage_word = {(send_word == 5'd16), send_points[63:0]};
    end
  end

  // pin registers
  hns_axis_out #(
    .WIDTH (65)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (send_busy),
    .in_data   (stage_word),
    .in_ready  (stage_ready),
    .pin_valid (sense_tvalid),
    .pin_data  ({sense_tlast, sense_tdata}),
    .pin_ready (sense_tready)
  );

endmodule
