module hns_mbist_march #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 32,
  parameter int PORTS      = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  output logic                        done,
  output logic                        fail,
  output logic [PORTS-1:0]            bist_men,
  output logic [PORTS-1:0]            bist_wen,
  output logic [PORTS-1:0]            bist_ren,
  output logic [ADDR_WIDTH-1:0]       bist_addr,
  output logic [DATA_WIDTH-1:0]       bist_din,
  input  logic [PORTS*DATA_WIDTH-1:0] dout
);

  localparam int PORT_BITS = (PORTS > 1) ? $clog2(PORTS) : 1;
  localparam logic [ADDR_WIDTH-1:0] TOP_ADDRESS = {ADDR_WIDTH{1'b1}};
  localparam logic [PORT_BITS-1:0] LAST_PORT = PORT_BITS'(PORTS - 1);

  logic                  running;
  logic [2:0]            element;
  logic                  step;
  logic [ADDR_WIDTH-1:0] address;
  logic [PORT_BITS-1:0]  port;
  logic [1:0]            drain;

  logic op_read;
  logic op_value;
  logic last_op;
  logic descending;
  logic last_address;
  logic [ADDR_WIDTH-1:0] next_element_address;

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  always_comb begin
    op_read = (element != 3'd0) && (step == 1'b0);
    if (op_read) begin
      op_value = (element == 3'd2) || (element == 3'd4);
    end else begin
      op_value = (element == 3'd1) || (element == 3'd3);
    end
    last_op = (element == 3'd0) || (element == 3'd5) || (step == 1'b1);
    descending = (element == 3'd3) || (element == 3'd4);
    last_address = descending ? (address == '0) : (address == TOP_ADDRESS);
    next_element_address = ((element == 3'd2) || (element == 3'd3)) ? TOP_ADDRESS : '0;
  end

  // element and address sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      step <= 1'b0;
      address <= '0;
      port <= '0;
      drain <= 2'd0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      step <= 1'b0;
      address <= '0;
      port <= '0;
      drain <= 2'd0;
    end else if (running) begin
      if (!last_op) begin
        step <= 1'b1;
      end else begin
        step <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else if (element != 3'd5) begin
          element <= element + 3'd1;
          address <= next_element_address;
        end else if (port != LAST_PORT) begin
          port <= port + 1'b1;
          element <= 3'd0;
          address <= '0;
        end else begin
          running <= 1'b0;
          drain <= 2'd3;
        end
      end
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
    end
  end

  // access registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= '0;
      bist_wen <= '0;
      bist_ren <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        bist_men[p] <= running && (port == PORT_BITS'(p));
        bist_wen[p] <= running && (port == PORT_BITS'(p)) && !op_read;
        bist_ren[p] <= running && (port == PORT_BITS'(p)) && op_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      bist_addr <= address;
      bist_din <= {DATA_WIDTH{op_value}};
    end
  end

  // read check pipeline
  // a read leaves the access register at edge 0, the macro samples it at edge 1, the pin flop
  // captures DOUT at edge 2 and the comparison lands at edge 3
  logic                        check_issue;
  logic                        check_macro;
  logic                        check_capture;
  logic                        expect_issue;
  logic                        expect_macro;
  logic                        expect_capture;
  logic [PORT_BITS-1:0]        port_issue;
  logic [PORT_BITS-1:0]        port_macro;
  logic [PORT_BITS-1:0]        port_capture;
  logic [PORTS*DATA_WIDTH-1:0] dout_capture;
  logic [DATA_WIDTH-1:0]       read_word;
  logic                        mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_issue <= 1'b0;
      check_macro <= 1'b0;
      check_capture <= 1'b0;
    end else begin
      check_issue <= running && op_read && !start;
      check_macro <= check_issue;
      check_capture <= check_macro;
    end
  end

  always_ff @(posedge clk) begin
    expect_issue <= op_value;
    expect_macro <= expect_issue;
    expect_capture <= expect_macro;
    port_issue <= port;
    port_macro <= port_issue;
    port_capture <= port_macro;
    dout_capture <= dout;
  end

  assign read_word = dout_capture[port_capture*DATA_WIDTH +: DATA_WIDTH];
  assign mismatch = (read_word != {DATA_WIDTH{expect_capture}});

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (check_capture && mismatch) begin
        fail <= 1'b1;
      end
      if (drain == 2'd1) begin
        done <= 1'b1;
      end
    end
  end

endmodule
