module hns_fp_tb;

  localparam int MAX_WORDS = 1_000_001;

  logic        clk;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] mul_y;
  logic [31:0] add_y;
  logic [31:0] half_y;
  logic [31:0] twice_y;
  logic        less_lt;
  logic [31:0] rsqrt_t1;
  logic [31:0] rsqrt_t3;
  logic [31:0] recip_t;
  logic [31:0] recip_t2;

  hns_fp_mul u_mul (
    .clk (clk),
    .a   (a),
    .b   (b),
    .y   (mul_y)
  );

  hns_fp_add u_add (
    .clk (clk),
    .a   (a),
    .b   (b),
    .y   (add_y)
  );

  hns_fp_half u_half (
    .x (a),
    .y (half_y)
  );

  hns_fp_twice u_twice (
    .x (a),
    .y (twice_y)
  );

  hns_fp_less u_less (
    .a  (a),
    .b  (b),
    .lt (less_lt)
  );

  hns_rsqrt_seed u_rsqrt (
    .x  (a),
    .t1 (rsqrt_t1),
    .t3 (rsqrt_t3)
  );

  hns_recip_seed u_recip (
    .x  (a),
    .t  (recip_t),
    .t2 (recip_t2)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // each vector is four words: two operands, two results (unused ones are zero)
  logic [31:0] words [MAX_WORDS];
  string       folder;
  int          units_passed;
  int          units_failed;

  function automatic logic [63:0] observed(string unit);
    case (unit)
      "mul": return {mul_y, 32'd0};
      "add": return {add_y, 32'd0};
      "half": return {half_y, 32'd0};
      "twice": return {twice_y, 32'd0};
      "less": return {31'd0, less_lt, 32'd0};
      "rsqrt": return {rsqrt_t1, rsqrt_t3};
      "recip": return {recip_t, recip_t2};
      default: return 64'hx;
    endcase
  endfunction

  task automatic check_unit(string unit, int latency);
    int          count;
    int          errors;
    int          index;
    logic [63:0] expected;
    logic [63:0] actual;

    for (int i = 0; i < MAX_WORDS; i++) begin
      words[i] = 32'hx;
    end
    $readmemh({folder, "/", unit, ".hex"}, words);
    count = words[0];
    if ($isunknown(words[0]) || count == 0 || 4 * count + 1 > MAX_WORDS || $isunknown(words[4 * count])) begin
      $display("FAIL %s: no readable vectors in %s/%s.hex", unit, folder, unit);
      units_failed++;
      return;
    end

    errors = 0;
    for (int i = 0; i < count + latency; i++) begin
      @(negedge clk);
      if (latency == 0) begin
        a = words[4 * i + 1];
        b = words[4 * i + 2];
        #1;
        index = i;
      end else begin
        index = i - latency;
      end
      if (index >= 0) begin
        expected = {words[4 * index + 3], words[4 * index + 4]};
        actual = observed(unit);
        if (actual !== expected) begin
          if (errors < 10) begin
            $display("%s vector %0d: %08h %08h gives %08h %08h, expected %08h %08h", unit, index,
                     words[4 * index + 1], words[4 * index + 2], actual[63:32], actual[31:0], expected[63:32], expected[31:0]);
          end
          errors++;
        end
      end
      if (latency != 0 && i < count) begin
        a = words[4 * i + 1];
        b = words[4 * i + 2];
      end
    end

    if (errors == 0) begin
      $display("PASS %s: %0d vectors", unit, count);
      units_passed++;
    end else begin
      $display("FAIL %s: %0d of %0d vectors wrong", unit, errors, count);
      units_failed++;
    end
  endtask

  initial begin
    string units;

    a = 32'd0;
    b = 32'd0;
    units_passed = 0;
    units_failed = 0;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors";
    end
    if (!$value$plusargs("units=%s", units)) begin
      units = "mul,add,half,twice,less,rsqrt,recip";
    end

    // pipelined units are fed one vector per clock
    if (has_unit(units, "mul")) check_unit("mul", 2);
    if (has_unit(units, "add")) check_unit("add", 2);
    if (has_unit(units, "half")) check_unit("half", 0);
    if (has_unit(units, "twice")) check_unit("twice", 0);
    if (has_unit(units, "less")) check_unit("less", 0);
    if (has_unit(units, "rsqrt")) check_unit("rsqrt", 0);
    if (has_unit(units, "recip")) check_unit("recip", 0);

    $display("%0d passed, %0d failed", units_passed, units_failed);
    if (units_failed != 0 || units_passed == 0) begin
      $fatal(1, "FP unit test failed");
    end
    $finish;
  end

  function automatic bit has_unit(string list, string unit);
    string item;
    item = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (item == unit) return 1'b1;
        item = "";
      end else begin
        item = {item, string'(list[i])};
      end
    end
    return 1'b0;
  endfunction

endmodule
