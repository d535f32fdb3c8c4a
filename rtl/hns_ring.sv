module hns_ring #(
  parameter int LANES           = 5,
  parameter logic [3:0] NODE_ID = 4'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h484E5301;
  localparam logic [1:0]  STATUS_OK = 2'd0;
  localparam logic [1:0]  STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0]  STATUS_NO_REGISTER = 2'd2;

  // crossing handshake, both directions
  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic request_seen;
  logic core_alive;
  logic ring_alive;

  hns_sync #(
    .WIDTH (2)
  ) u_ring_side_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({core_rst_n, acknowledge}),
    .q     ({core_alive, acknowledge_seen})
  );

  hns_sync #(
    .WIDTH (2)
  ) u_core_side_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({ring_rst_n, request}),
    .q     ({ring_alive, request_seen})
  );

  // payload registers in both directions have no reset. each is loaded only while its
  // handshake is idle and holds through the other side's acknowledge, so a reset on either
  // side can stop a transfer but never change the word being transferred
  logic        cross_write;
  logic [7:0]  cross_addr;
  logic [31:0] cross_wdata;
  logic [31:0] cross_rdata;

  // ring pin registers and two more stages
  // none of them has a reset, so a word sent in the first cycle after ring_rst_n rises
  // reaches the parser only after the parser has left its synchronized reset, even when the
  // synchronizer takes an extra cycle to resolve
  logic        pin_valid;
  logic [15:0] pin_data;
  logic        delay_valid;
  logic [15:0] delay_data;
  logic        in_valid;
  logic [15:0] in_data;

  always_ff @(posedge ring_clk) begin
    pin_valid <= ring_in_valid;
    pin_data <= ring_in_data;
    delay_valid <= pin_valid;
    delay_data <= pin_data;
    in_valid <= delay_valid;
    in_data <= delay_data;
  end

  // packet parse
  logic [1:0]  word_index;
  logic        forwarding;
  logic        forward_word;
  logic        own_header;
  logic        own_packet;
  logic        packet_write;
  logic [7:0]  packet_addr;
  logic [15:0] packet_high;
  logic [31:0] packet_data;
  logic        packet_done;

  assign own_header = (in_data[15:12] == NODE_ID);
  assign forward_word = in_valid && ((word_index == 2'd0) ? !own_header : forwarding);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      word_index <= 2'd0;
      forwarding <= 1'b0;
      own_packet <= 1'b0;
      packet_done <= 1'b0;
    end else begin
      packet_done <= 1'b0;
      if (!in_valid) begin
        word_index <= 2'd0;
        own_packet <= 1'b0;
      end else if (word_index == 2'd0) begin
        word_index <= 2'd1;
        forwarding <= !own_header;
        own_packet <= own_header;
      end else if (word_index == 2'd1) begin
        word_index <= 2'd2;
      end else begin
        word_index <= 2'd0;
        own_packet <= 1'b0;
        packet_done <= own_packet;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid && (word_index == 2'd0) && own_header) begin
      packet_write <= in_data[11];
      packet_addr <= in_data[7:0];
    end
    if (in_valid && (word_index == 2'd1) && own_packet) begin
      packet_high <= in_data;
    end
    if (in_valid && (word_index == 2'd2) && own_packet) begin
      packet_data <= {packet_high, in_data};
    end
  end

  // address classes
  logic ring_register;
  logic core_register;

  always_comb begin
    ring_register = (packet_addr == 8'h00) || (packet_addr == 8'h01);
    core_register = ((packet_addr >= 8'h02) && (packet_addr <= 8'h0B))
                 || ((packet_addr >= 8'h10) && (packet_addr < 8'(16 + LANES)));
  end

  // crossing, ring side
  typedef enum logic [1:0] {
    CROSS_IDLE,
    CROSS_REQUEST,
    CROSS_RELEASE
  } cross_state_t;

  cross_state_t cross_state;
  logic         core_pending;
  logic         local_reply;
  logic [1:0]   local_status;
  logic [31:0]  local_data;
  logic         cross_reply;
  logic [1:0]   cross_status;
  logic         cross_start;
  logic         pending_dropped;

  // a request still waiting for the crossing when the core enters reset is answered from the
  // packet registers, since the payload registers were never loaded for it
  assign pending_dropped = (cross_state == CROSS_IDLE) && core_pending && !core_alive;

  always_comb begin
    local_reply = 1'b0;
    local_status = STATUS_OK;
    local_data = 32'd0;
    if (pending_dropped) begin
      local_reply = 1'b1;
      local_status = STATUS_CORE_RESET;
    end else if (packet_done) begin
      if (ring_register) begin
        local_reply = 1'b1;
        if (!packet_write) begin
          local_data = (packet_addr == 8'h00) ? ID_VALUE : 32'(LANES);
        end
      end else if (!core_register) begin
        local_reply = 1'b1;
        local_status = STATUS_NO_REGISTER;
      end else if (!core_alive) begin
        local_reply = 1'b1;
        local_status = STATUS_CORE_RESET;
      end
    end
  end

  assign cross_start = (cross_state == CROSS_IDLE) && core_pending && core_alive;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cross_state <= CROSS_IDLE;
      core_pending <= 1'b0;
      request <= 1'b0;
      cross_reply <= 1'b0;
      cross_status <= STATUS_OK;
    end else begin
      cross_reply <= 1'b0;
      if (packet_done && core_register && core_alive) begin
        core_pending <= 1'b1;
      end
      case (cross_state)
        CROSS_IDLE: begin
          if (cross_start) begin
            cross_state <= CROSS_REQUEST;
            core_pending <= 1'b0;
            request <= 1'b1;
          end else if (pending_dropped) begin
            core_pending <= 1'b0;
          end
        end
        CROSS_REQUEST: begin
          if (acknowledge_seen) begin
            cross_state <= CROSS_RELEASE;
            request <= 1'b0;
            cross_reply <= 1'b1;
            cross_status <= STATUS_OK;
          end else if (!core_alive) begin
            cross_state <= CROSS_RELEASE;
            request <= 1'b0;
            cross_reply <= 1'b1;
            cross_status <= STATUS_CORE_RESET;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            cross_state <= CROSS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (cross_start) begin
      cross_write <= packet_write;
      cross_addr <= packet_addr;
      cross_wdata <= packet_data;
    end
  end

  // crossing, core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_READ,
    CORE_HOLD
  } core_state_t;

  core_state_t core_state;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      if (!ring_alive) begin
        core_state <= CORE_IDLE;
        acknowledge <= 1'b0;
      end else begin
        case (core_state)
          CORE_IDLE: begin
            if (request_seen) begin
              core_state <= CORE_ACCESS;
              access_valid <= 1'b1;
            end
          end
          CORE_ACCESS: begin
            core_state <= CORE_READ;
          end
          CORE_READ: begin
            core_state <= CORE_HOLD;
            acknowledge <= 1'b1;
          end
          default: begin
            if (!request_seen) begin
              core_state <= CORE_IDLE;
              acknowledge <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if ((core_state == CORE_IDLE) && request_seen) begin
      access_write <= cross_write;
      access_addr <= cross_addr;
      access_wdata <= cross_wdata;
    end
    if (core_state == CORE_READ) begin
      cross_rdata <= access_write ? 32'd0 : access_rdata;
    end
  end

  // response
  logic        reply_active;
  logic [1:0]  reply_index;
  logic [15:0] reply_header;
  logic [31:0] reply_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reply_active <= 1'b0;
      reply_index <= 2'd0;
    end else if (local_reply || cross_reply) begin
      reply_active <= 1'b1;
      reply_index <= 2'd0;
    end else if (reply_active && !forward_word) begin
      reply_index <= reply_index + 2'd1;
      if (reply_index == 2'd2) begin
        reply_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (cross_reply) begin
      reply_header <= {NODE_ID, cross_write, 1'b0, cross_status, cross_addr};
      reply_data <= (cross_status == STATUS_OK) ? cross_rdata : 32'd0;
    end else if (local_reply) begin
      reply_header <= {NODE_ID, packet_write, 1'b0, local_status, packet_addr};
      reply_data <= local_data;
    end
  end

  // ring output registers, forwarding first
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else if (forward_word) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= in_data;
    end else if (reply_active) begin
      ring_out_valid <= 1'b1;
      case (reply_index)
        2'd0: ring_out_data <= reply_header;
        2'd1: ring_out_data <= reply_data[31:16];
        default: ring_out_data <= reply_data[15:0];
      endcase
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end
  end

  // verilator lint_off SYNCASYNCNET
  // the ring master keeps one transaction outstanding
  one_reply_at_a_time: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    !(local_reply && cross_reply) && !((local_reply || cross_reply) && reply_active));

  reply_not_split: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    (reply_active && (reply_index != 2'd0)) |-> !forward_word);

  request_held_until_acknowledged: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    request |=> (request || acknowledge_seen || !core_alive || (cross_state == CROSS_RELEASE)));
  // verilator lint_on SYNCASYNCNET

endmodule
