module hns_mbist_ctrl #(
  parameter int LANES = 5,
  parameter int GUARD = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               mbist_mode,

  input  logic               seq_stopped,
  input  logic               lanes_idle,
  input  logic               load_busy,

  output logic               bist_en,
  output logic               bist_start,
  input  logic [LANES-1:0]   lane_bist_done,
  input  logic [4*LANES-1:0] lane_bist_fail,

  output logic               block,
  output logic               active,
  output logic               done,
  output logic [4*LANES-1:0] fail,

  input  logic               ring_clk,
  input  logic               ring_rst_n,
  output logic               mbist_done,
  output logic               mbist_fail
);

  // mode request
  logic request;

  hns_sync #(
    .WIDTH (1)
  ) u_mode_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_mode),
    .q     (request)
  );

  // entry and exit
  // BIST_EN changes only after GUARD cycles without any SRAM access and the engines start
  // GUARD cycles after it, which leaves room for one register stage inside the lanes
  typedef enum logic [2:0] {
    FUNCTIONAL,
    STOPPING,
    ENTER_GUARD,
    START_GUARD,
    TESTING,
    FINISHED,
    EXIT_GUARD,
    RELEASE_GUARD
  } state_t;

  localparam logic [3:0] GUARD_LAST = 4'(GUARD - 1);

  state_t     state;
  logic [3:0] guard_count;
  logic       guard_over;
  logic       bist_en_next;

  assign guard_over = (guard_count == GUARD_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FUNCTIONAL;
      guard_count <= 4'd0;
      bist_start <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      bist_start <= 1'b0;
      case (state)
        FUNCTIONAL: begin
          if (request) begin
            state <= STOPPING;
          end
        end
        STOPPING: begin
          guard_count <= 4'd0;
          if (!request) begin
            state <= FUNCTIONAL;
          end else if (seq_stopped && lanes_idle && !load_busy) begin
            state <= ENTER_GUARD;
            done <= 1'b0;
          end
        end
        ENTER_GUARD: begin
          guard_count <= guard_count + 4'd1;
          if (guard_over) begin
            state <= START_GUARD;
            guard_count <= 4'd0;
          end
        end
        START_GUARD: begin
          guard_count <= guard_count + 4'd1;
          if (guard_over) begin
            state <= TESTING;
            guard_count <= 4'd0;
            bist_start <= 1'b1;
          end
        end
        TESTING: begin
          if (!guard_over) begin
            guard_count <= guard_count + 4'd1;
          end else if (&lane_bist_done) begin
            state <= FINISHED;
            done <= 1'b1;
            fail <= lane_bist_fail;
          end
        end
        FINISHED: begin
          guard_count <= 4'd0;
          if (!request) begin
            state <= EXIT_GUARD;
          end
        end
        EXIT_GUARD: begin
          guard_count <= guard_count + 4'd1;
          if (guard_over) begin
            state <= RELEASE_GUARD;
            guard_count <= 4'd0;
          end
        end
        default: begin
          guard_count <= guard_count + 4'd1;
          if (guard_over) begin
            state <= FUNCTIONAL;
            guard_count <= 4'd0;
          end
        end
      endcase
    end
  end

  // BIST_EN's clear. A reset may come at any time, also while the engines access the
  // macros; their enables fall with it at once, but BIST_EN and its next value fall only
  // once the reset has been low at three core edges, so BIST_EN changes with both enables
  // low in the two cycles on either side. The chain has no reset of its own: the reset's
  // level flushes it. In test_mode the reset pin clears both directly, as it does every
  // other flip-flop.
  logic [2:0] reset_seen_n;
  logic       bist_en_rst_n;

  always_ff @(posedge clk) begin
    reset_seen_n <= {reset_seen_n[1:0], rst_n};
  end

  assign bist_en_rst_n = test_mode ? rst_n : reset_seen_n[2];

  always_ff @(posedge clk or negedge bist_en_rst_n) begin
    if (!bist_en_rst_n) begin
      bist_en_next <= 1'b0;
    end else if (state == ENTER_GUARD && guard_over) begin
      bist_en_next <= 1'b1;
    end else if (state == EXIT_GUARD && guard_over) begin
      bist_en_next <= 1'b0;
    end
  end

  // BIST_EN flop, held through scan shift
  always_ff @(posedge clk or negedge bist_en_rst_n) begin
    if (!bist_en_rst_n) begin
      bist_en <= 1'b0;
    end else if (!test_mode) begin
      bist_en <= bist_en_next;
    end
  end

  assign block = request || (state != FUNCTIONAL);
  assign active = (state != FUNCTIONAL) && (state != STOPPING);

  // results to the ring clock pins
  // the fail bits change only while done is low, and done takes one ring stage more than
  // fail, so the pins never show a finished test with a stale verdict
  logic fail_any;
  logic fail_ring;
  logic done_ring;
  logic done_settled;

  // registered, so the synchronizer sees one core flop and no logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_any <= 1'b0;
    end else begin
      fail_any <= (fail != '0);
    end
  end

  hns_sync #(
    .WIDTH (2)
  ) u_result_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({fail_any, done}),
    .q     ({fail_ring, done_ring})
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      done_settled <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      done_settled <= done_ring;
      mbist_done <= done_settled;
      mbist_fail <= done_settled && fail_ring;
    end
  end

endmodule
