module round_lane_tb;
  import gemm_pkg::*;

  localparam int CAPACITY = 65536;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 in_valid = 1'b0;
  logic [SUM_WIDTH-1:0] in_sum = '0;
  logic [EXP_WIDTH:0]   in_scale = '0;
  logic                 in_special = 1'b0;
  logic                 out_valid;
  logic [63:0]          out_result;
  logic                 out_overflow;

  logic [159:0]         vectors [0:CAPACITY-1];
  logic [64:0]          expected [$];
  string                path;
  int                   total;
  int                   passed;
  int                   failed;
  int                   cycles;

  gemm_round_lane dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_sum(in_sum),
    .in_scale(in_scale),
    .in_special(in_special),
    .out_valid(out_valid),
    .out_result(out_result),
    .out_overflow(out_overflow)
  );

  // inputs change on the falling edge, because Verilator can let a register behind
  // a clock gate take a value that the bench writes on the same rising edge
  always #1 clk = ~clk;

  // check every result in order, overflow only on valid results
  always @(posedge clk) begin
    if (!rst && out_valid) begin
      if (expected.size() == 0) begin
        $error("result with nothing expected");
        failed++;
      end
      else begin
        logic [64:0] want;
        want = expected.pop_front();
        if ({out_result, out_overflow} !== want) begin
          failed++;
          if (failed < 10) begin
            $display("mismatch: result %016x overflow %0d, expected %016x overflow %0d", out_result, out_overflow, want[64:1], want[0]);
          end
        end
        else begin
          passed++;
        end
      end
    end
    else if (!rst && out_overflow) begin
      $error("overflow without a result");
      failed++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/back/lane.hex";
    end
    $readmemh(path, vectors);
    total = int'(vectors[0]);
    if (total == 0 || total >= CAPACITY) begin
      $fatal(1, "no vectors in %s", path);
    end

    repeat (4) @(negedge clk);
    rst <= 1'b0;

    // random gaps between elements
    for (int index = 0; index < total; index++) begin
      while ($urandom_range(3) == 0) begin
        @(negedge clk);
        in_valid <= 1'b0;
        in_sum <= SUM_WIDTH'({$urandom, $urandom, $urandom});
      end
      @(negedge clk);
      in_valid <= 1'b1;
      in_sum <= vectors[index+1][84 +: SUM_WIDTH];
      in_scale <= vectors[index+1][72 +: EXP_WIDTH+1];
      in_special <= vectors[index+1][68];
      expected.push_back({vectors[index+1][67:4], vectors[index+1][0]});
    end
    @(negedge clk);
    in_valid <= 1'b0;

    cycles = 0;
    while (expected.size() != 0 && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    if (expected.size() != 0) begin
      $error("%0d results missing", expected.size());
      failed++;
    end
    $display("round_lane: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed == total) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
