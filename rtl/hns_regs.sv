module hns_regs #(
  parameter int LANES = 5
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               access_valid,
  input  logic               access_write,
  input  logic [7:0]         access_addr,
  input  logic [31:0]        access_wdata,
  output logic [31:0]        access_rdata,

  input  logic               running,
  input  logic               mbist_active,
  input  logic               mbist_block,
  input  logic               mbist_done,
  input  logic [4*LANES-1:0] mbist_fail,
  input  logic [47:0]        step_count,
  input  logic [31:0]        underruns,
  input  logic [31:0]        overruns,
  input  logic [31:0]        frame_errors,
  input  logic [15:0]        updates,
  input  logic [5*LANES-1:0] lane_error,
  input  logic               load_error,
  input  logic               frame_error,

  output logic               run,
  output logic               underruns_clear,
  output logic               overruns_clear,
  output logic               frame_errors_clear,
  output logic [5*LANES-1:0] error_clear
);

  localparam logic [7:0] CTRL         = 8'h02;
  localparam logic [7:0] STATUS       = 8'h03;
  localparam logic [7:0] ERROR        = 8'h04;
  localparam logic [7:0] STEP_LO      = 8'h05;
  localparam logic [7:0] STEP_HI      = 8'h06;
  localparam logic [7:0] UNDERRUNS    = 8'h07;
  localparam logic [7:0] OVERRUNS     = 8'h08;
  localparam logic [7:0] FRAME_ERRORS = 8'h09;
  localparam logic [7:0] UPDATES      = 8'h0A;
  localparam logic [7:0] MBIST_FAIL   = 8'h0B;
  localparam logic [7:0] LANE_ERROR   = 8'h10;

  logic write;
  logic [1:0] error;

  assign write = access_valid && access_write;

  // run control
  // BIST entry clears run and holds it clear, so the sequencer stops at the end of its step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (mbist_block) begin
      run <= 1'b0;
    end else if (write && (access_addr == CTRL)) begin
      run <= access_wdata[0];
    end
  end

  // sticky errors, write 1 to clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= 2'b00;
    end else begin
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        if (write && (access_addr == ERROR) && access_wdata[bit_index]) begin
          error[bit_index] <= 1'b0;
        end
      end
      if (load_error) begin
        error[0] <= 1'b1;
      end
      if (frame_error) begin
        error[1] <= 1'b1;
      end
    end
  end

  // clear pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underruns_clear <= 1'b0;
      overruns_clear <= 1'b0;
      frame_errors_clear <= 1'b0;
      error_clear <= '0;
    end else begin
      underruns_clear <= write && (access_addr == UNDERRUNS);
      overruns_clear <= write && (access_addr == OVERRUNS);
      frame_errors_clear <= write && (access_addr == FRAME_ERRORS);
      for (int lane = 0; lane < LANES; lane++) begin
        if (write && (access_addr == LANE_ERROR + 8'(lane))) begin
          error_clear[5*lane +: 5] <= access_wdata[4:0];
        end else begin
          error_clear[5*lane +: 5] <= 5'd0;
        end
      end
    end
  end

  // read
  logic any_error;
  logic [31:0] read_word;

  assign any_error = (error != 2'b00) || (lane_error != '0);

  always_comb begin
    read_word = 32'd0;
    case (access_addr)
      CTRL: read_word = {31'd0, run};
      STATUS: read_word = {27'd0, any_error, mbist_done && (mbist_fail != '0), mbist_done, mbist_active, running};
      ERROR: read_word = {30'd0, error};
      STEP_LO: read_word = step_count[31:0];
      STEP_HI: read_word = {16'd0, step_count[47:32]};
      UNDERRUNS: read_word = underruns;
      OVERRUNS: read_word = overruns;
      FRAME_ERRORS: read_word = frame_errors;
      UPDATES: read_word = {16'd0, updates};
      MBIST_FAIL: read_word = 32'(mbist_fail);
      default: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (access_addr == LANE_ERROR + 8'(lane)) begin
            read_word = {27'd0, lane_error[5*lane +: 5]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_rdata <= read_word;
    end
  end

endmodule
