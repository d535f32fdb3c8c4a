module hns_load_in #(
  parameter int LANES       = 5,
  parameter int LOAD_STAGES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] load_tdata,
  input  logic        load_tvalid,
  output logic        load_tready,

  input  logic        enable,
  output logic        busy,

  output logic        ld_valid,
  output logic [3:0]  ld_space,
  output logic [3:0]  ld_lane,
  output logic [15:0] ld_addr,
  output logic [63:0] ld_data,

  output logic        valve_load_valid,
  output logic [3:0]  valve_load_index,
  output logic [31:0] valve_load_value,
  output logic        load_error
);

  // pin registers and skid buffer
  logic        word_valid;
  logic [63:0] word_data;

  hns_axis_skid #(
    .WIDTH (64)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .pin_valid (load_tvalid),
    .pin_data  (load_tdata),
    .pin_ready (load_tready),
    .out_valid (word_valid),
    .out_data  (word_data),
    .out_ready (1'b1)
  );

  // command decode
  // The word count is kept in two halves, and the upper half takes its borrow a cycle late.
  // While a borrow is pending the lower half reads all ones, so the end of the command is
  // never mistaken
  logic [3:0]  space;
  logic [3:0]  lane;
  logic [16:0] address;
  logic [15:0] remaining_low;
  logic [15:0] remaining_high;
  logic        borrow;
  logic        header;
  logic        lane_known;
  logic        address_known;
  logic        target_known;


  always_comb begin
    lane_known = ({28'd0, lane} < LANES) || (space == 4'd7) || (space == 4'd8);
    case (space)
      4'd0, 4'd1, 4'd2: address_known = (address < 17'd512);
      4'd3: address_known = (address < 17'd256);
      4'd4: address_known = (address < 17'd96);
      4'd5: address_known = (address < 17'd128);
      4'd6: address_known = (address < 17'd64);
      4'd7: address_known = (address < 17'd2);
      4'd8: address_known = (address < 17'd16);
      default: address_known = 1'b0;
    endcase
    target_known = lane_known && address_known;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space <= 4'd0;
      lane <= 4'd0;
      address <= 17'd0;
      remaining_low <= 16'd0;
      remaining_high <= 16'd0;
      borrow <= 1'b0;
      header <= 1'b1;
    end else begin
      borrow <= word_valid && !header && (remaining_low == 16'd0);
      if (borrow) begin
        remaining_high <= remaining_high - 16'd1;
      end
      if (word_valid) begin
        if (header) begin
          space <= word_data[63:60];
          lane <= word_data[59:56];
          address <= {1'b0, word_data[47:32]};
          remaining_low <= word_data[15:0];
          remaining_high <= word_data[31:16];
          header <= (word_data[31:0] == 32'd0);
        end else begin
          remaining_low <= remaining_low - 16'd1;
          header <= (remaining_low == 16'd1) && (remaining_high == 16'd0);
          if (!address[16]) begin
            address <= address + 17'd1;
          end
        end
      end
    end
  end

  // decoded word register
  logic        write_valid;
  logic        write_hub;
  logic [3:0]  write_space;
  logic [3:0]  write_lane;
  logic [15:0] write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_hub <= 1'b0;
      load_error <= 1'b0;
    end else begin
      write_valid <= word_valid && !header && target_known && (space != 4'd8);
      write_hub <= word_valid && !header && target_known && (space == 4'd8);
      load_error <= word_valid && !header && !target_known;
    end
  end

  always_ff @(posedge clk) begin
    write_space <= space;
    write_lane <= lane;
    write_address <= address[15:0];
    write_data <= word_data;
  end

  assign valve_load_valid = write_hub;
  assign valve_load_index = write_address[3:0];
  assign valve_load_value = write_data[31:0];

  // broadcast to the lanes
  logic        stage_valid [LOAD_STAGES];
  logic [3:0]  stage_space [LOAD_STAGES];
  logic [3:0]  stage_lane [LOAD_STAGES];
  logic [15:0] stage_address [LOAD_STAGES];
  logic [63:0] stage_data [LOAD_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LOAD_STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= write_valid;
      for (int stage = 1; stage < LOAD_STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_space[0] <= write_space;
    stage_lane[0] <= write_lane;
    stage_address[0] <= write_address;
    stage_data[0] <= write_data;
    for (int stage = 1; stage < LOAD_STAGES; stage++) begin
      stage_space[stage] <= stage_space[stage-1];
      stage_lane[stage] <= stage_lane[stage-1];
      stage_address[stage] <= stage_address[stage-1];
      stage_data[stage] <= stage_data[stage-1];
    end
  end

  assign ld_valid = stage_valid[LOAD_STAGES-1];
  assign ld_space = stage_space[LOAD_STAGES-1];
  assign ld_lane = stage_lane[LOAD_STAGES-1];
  assign ld_addr = stage_address[LOAD_STAGES-1];
  assign ld_data = stage_data[LOAD_STAGES-1];

  // anything still on its way to a lane or the hub
  // busy is held a few cycles past the last broadcast word, until the lanes' own idle flags
  // have seen it, so that BIST entry never meets an SRAM write in flight
  logic [2:0] tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 3'd0;
    end else if (write_valid) begin
      tail <= 3'(LOAD_STAGES + 4);
    end else if (tail != 3'd0) begin
      tail <= tail - 3'd1;
    end
  end

  always_comb begin
    busy = word_valid || write_valid || write_hub || (tail != 3'd0);
    for (int stage = 0; stage < LOAD_STAGES; stage++) begin
      busy = busy || stage_valid[stage];
    end
  end

endmodule
