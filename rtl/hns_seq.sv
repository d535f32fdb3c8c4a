module hns_seq #(
  parameter int LANES       = 5,
  parameter int SEQ_STAGES  = 2,
  parameter int START_WAIT  = 16,
  parameter int ISSUE_LATENCY = 7,
  parameter int FRAME_SLOT  = 31
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run,
  input  logic               hold,
  input  logic               load_busy,
  input  logic [LANES-1:0]   lane_issue,
  input  logic               lanes_idle,

  output logic [LANES-1:0]   seq_issue,
  output logic [9*LANES-1:0] seq_slot,
  output logic [LANES-1:0]   seq_step_start,

  output logic               step_strobe,
  output logic               ready,
  output logic               running,
  output logic               stopped,
  output logic [47:0]        step_count,
  output logic [15:0]        updates,
  output logic               frame_advance,
  output logic               frame_done,
  output logic [47:0]        frame_step
);

  localparam logic [8:0] LAST_SLOT = 9'd319;
  localparam logic [8:0] FRAME_TICK_SLOT = 9'(FRAME_SLOT - 1);

  typedef enum logic [1:0] {
    STOPPED,
    ISSUING,
    DRAINING
  } state_t;

  state_t state;

  // wait after reset release
  logic [4:0] wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 5'd0;
      ready <= 1'b0;
    end else if (!ready) begin
      wait_count <= wait_count + 5'd1;
      ready <= (wait_count == 5'(START_WAIT - 1));
    end
  end

  // slot issue
  logic       issue;
  logic [8:0] slot;
  logic       start;
  logic       step_end;
  logic [8:0] drain_slot;
  logic       first_step;

  assign start = (state == STOPPED) && run && ready && !hold && !load_busy;
  assign step_end = issue && (slot == LAST_SLOT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOPPED;
      issue <= 1'b0;
      slot <= 9'd0;
      drain_slot <= 9'd0;
      first_step <= 1'b0;
    end else begin
      case (state)
        STOPPED: begin
          if (start) begin
            state <= ISSUING;
            issue <= 1'b1;
            slot <= 9'd0;
            first_step <= 1'b1;
          end
        end
        ISSUING: begin
          if (step_end) begin
            slot <= 9'd0;
            first_step <= 1'b0;
            if (!run) begin
              state <= DRAINING;
              issue <= 1'b0;
              drain_slot <= 9'd0;
            end
          end else begin
            slot <= slot + 9'd1;
          end
        end
        default: begin
          if (drain_slot != 9'(FRAME_SLOT)) begin
            drain_slot <= drain_slot + 9'd1;
          end else if (lanes_idle) begin
            state <= STOPPED;
          end
        end
      endcase
    end
  end

  assign running = (state != STOPPED);
  assign stopped = (state == STOPPED);

  // step count, reset at each run start
  // the upper half takes its carry a cycle late, which a step of 320 cycles leaves unseen
  logic [23:0] step_low;
  logic [23:0] step_high;
  logic        step_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_low <= 24'd0;
      step_high <= 24'd0;
      step_carry <= 1'b0;
      frame_step <= 48'd0;
    end else if (start) begin
      step_low <= 24'd0;
      step_high <= 24'd0;
      step_carry <= 1'b0;
    end else begin
      step_carry <= step_end && (step_low == 24'hFFFFFF);
      if (step_end) begin
        step_low <= step_low + 24'd1;
        frame_step <= step_count;
      end
      if (step_carry) begin
        step_high <= step_high + 24'd1;
      end
    end
  end

  assign step_count = {step_high, step_low};

  // step strobe pin register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_strobe <= 1'b0;
    end else begin
      step_strobe <= issue && (slot == 9'd0);
    end
  end

  // frame of step s is complete at slot FRAME_SLOT of step s + 1, or at the same distance
  // after the last step of a run. the pulse is formed a cycle early, so it is high in that cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else if (state == ISSUING) begin
      frame_done <= issue && !first_step && (slot == FRAME_TICK_SLOT);
    end else if (state == DRAINING) begin
      frame_done <= (drain_slot == FRAME_TICK_SLOT);
    end else begin
      frame_done <= 1'b0;
    end
  end

  // equal-length pipelines to the lanes
  logic [SEQ_STAGES-1:0] issue_pipe [LANES];
  logic [SEQ_STAGES-1:0] start_pipe [LANES];
  logic [8:0]            slot_pipe  [LANES][SEQ_STAGES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_pipe
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_pipe[lane] <= '0;
        start_pipe[lane] <= '0;
      end else begin
        issue_pipe[lane] <= {issue_pipe[lane][SEQ_STAGES-2:0], issue};
        start_pipe[lane] <= {start_pipe[lane][SEQ_STAGES-2:0], issue && (slot == 9'd0)};
      end
    end

    always_ff @(posedge clk) begin
      slot_pipe[lane][0] <= slot;
      for (int stage = 1; stage < SEQ_STAGES; stage++) begin
        slot_pipe[lane][stage] <= slot_pipe[lane][stage-1];
      end
    end

    assign seq_issue[lane] = issue_pipe[lane][SEQ_STAGES-1];
    assign seq_step_start[lane] = start_pipe[lane][SEQ_STAGES-1];
    assign seq_slot[9*lane +: 9] = slot_pipe[lane][SEQ_STAGES-1];
  end

  // the valve values switch at the edge that raises seq_step_start at the lanes, so the hub
  // keeps its own copy of the pipeline one stage short
  logic [SEQ_STAGES-1:0] advance_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_pipe <= '0;
    end else begin
      advance_pipe <= {advance_pipe[SEQ_STAGES-2:0], issue && (slot == 9'd0)};
    end
  end

  assign frame_advance = advance_pipe[SEQ_STAGES-2];

  // updates in the last completed step, counted where the lanes report them
  logic [ISSUE_LATENCY-1:0] end_pipe;
  logic [15:0]              update_sum;
  logic [2:0]               issue_count;

  always_comb begin
    issue_count = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      issue_count = issue_count + {2'd0, lane_issue[lane]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pipe <= '0;
      update_sum <= 16'd0;
      updates <= 16'd0;
    end else begin
      end_pipe <= {end_pipe[ISSUE_LATENCY-2:0], step_end};
      if (end_pipe[ISSUE_LATENCY-1]) begin
        updates <= update_sum + {13'd0, issue_count};
        update_sum <= 16'd0;
      end else begin
        update_sum <= update_sum + {13'd0, issue_count};
      end
    end
  end

endmodule
