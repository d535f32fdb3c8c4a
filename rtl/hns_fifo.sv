module hns_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] pop_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [WIDTH-1:0]        entry [DEPTH];

  logic write;
  logic read;

  assign write = push && !full;
  assign read = pop && valid;
  assign full = count == (POINTER_BITS + 1)'(DEPTH);
  assign valid = count != '0;
  assign pop_data = entry[read_pointer];

  // storage, written rarely
  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_entry
    logic entry_clock;
    logic [WIDTH-1:0] value;

    hns_clock_gate u_gate (
      .clk     (clk),
      .enable  (write && write_pointer == POINTER_BITS'(slot)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_data;
    end

    assign entry[slot] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write && !read) begin
        count <= count + 1'b1;
      end else if (read && !write) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
