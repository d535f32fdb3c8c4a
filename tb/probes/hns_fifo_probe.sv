// per entry, the writes that land while that entry holds an older unread word
module hns_fifo_probe #(
  parameter int DEPTH = 8,
  parameter int POINTER_BITS = 3
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    write,
  input logic                    read,
  input logic [POINTER_BITS-1:0] write_pointer,
  input logic [POINTER_BITS-1:0] read_pointer,
  input logic [POINTER_BITS:0]   count
);

  int behind [DEPTH];
  int most = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (int'(count) > most) most = int'(count);
      if (write) begin
        for (int slot = 0; slot < DEPTH; slot++) begin
          if (count != 0 && POINTER_BITS'(slot - read_pointer) < POINTER_BITS'(count)
              && write_pointer != POINTER_BITS'(slot) && !(read && read_pointer == POINTER_BITS'(slot))) begin
            behind[slot]++;
          end
        end
      end
    end
  end

  final begin
    string text = "";
    for (int slot = 0; slot < DEPTH; slot++) text = {text, $sformatf(" %0d", behind[slot])};
    $display("PROBE fifo %m: at most %0d words, writes behind a held word by entry:%s", most, text);
  end

endmodule

bind hns_fifo hns_fifo_probe #(.DEPTH(DEPTH), .POINTER_BITS(POINTER_BITS)) u_probe (.*);
