module recombiner_tb;
  import gemm_pkg::*;

  localparam int LANES = 4;
  localparam int RESULTS = 2 * TILE_ROWS * ARRAY_COLS;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic [3:0][31:0]  drain_data = '0;
  logic [3:0]        drain_valid = '0;
  logic              done;
  logic [3:0]        read_enable = '0;
  logic [3:0][5:0]   read_address = '0;
  logic [3:0][127:0] read_data;

  logic signed [127:0] expected [LANES][64];
  int failed = 0;
  int checked = 0;
  int mismatched = 0;
  int done_count = 0;
  int gap_percent;
  int reset_cycle;
  int cycle = 0;
  int drain_cycle = 0;
  int done_cycle = 0;
  int seed;

  gemm_recombiner dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .start(start),
    .row0_drain_data({drain_data[1], drain_data[0]}),
    .row0_drain_valid(drain_valid[1:0]),
    .row1_drain_data({drain_data[3], drain_data[2]}),
    .row1_drain_valid(drain_valid[3:2]),
    .done(done),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

  // inputs change on the falling edge, because Verilator can let a register behind
  // a clock gate take a value that the bench writes on the same rising edge
  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && $isunknown(done)) begin
      $display("done unknown");
      failed++;
    end
    if (!rst) begin
      done_count += int'(done);
      if (done) begin
        done_cycle = cycle;
      end
      if (drain_valid != '0) begin
        drain_cycle = cycle;
      end
    end
  end

  // one lane's drain: seven weights of results with random empty slots
  task automatic drain_lane(int lane);
    for (int weight = 0; weight < WEIGHTS; weight++) begin
      repeat ($urandom_range(40)) @(negedge clk);
      for (int result = 0; result < RESULTS; result++) begin
        logic signed [31:0] value;
        int column;
        int position;
        while ($urandom_range(99) < gap_percent) begin
          @(negedge clk);
          drain_valid[lane] <= 1'b0;
          drain_data[lane] <= $urandom;
        end
        case ($urandom_range(3))
          0: value = 32'sd8388607;
          1: value = -32'sd8388607;
          default: value = 32'($signed($urandom_range(16777214)) - 8388607);
        endcase
        column = result / (2 * TILE_ROWS);
        position = result % (2 * TILE_ROWS);
        expected[lane][16*column+position] += 128'(value) <<< (8 * (WEIGHTS - 1 - weight));
        @(negedge clk);
        drain_valid[lane] <= 1'b1;
        drain_data[lane] <= value;
      end
      @(negedge clk);
      drain_valid[lane] <= 1'b0;
    end
  endtask

  // read back every sum through the rounder's port
  task automatic check_sums(int tile);
    for (int address = 0; address < 64 + 2; address++) begin
      @(negedge clk);
      read_enable <= address < 64 ? '1 : '0;
      read_address <= {4{6'(address)}};
      if (address >= 2) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int n;
          n = address - 2;
          if (n % 16 < 2 * TILE_ROWS) begin
            checked++;
            if (read_data[lane] !== expected[lane][n]) begin
              failed++;
              mismatched++;
              if (failed < 10) begin
                $display("tile %0d lane %0d address %0d: %032x, expected %032x", tile, lane, n, read_data[lane], expected[lane][n]);
              end
            end
          end
        end
      end
    end
    @(negedge clk);
    read_enable <= '0;
  endtask

  task automatic run_tile(int tile);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < 64; n++) begin
        expected[lane][n] = '0;
      end
    end
    @(negedge clk);
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    fork
      drain_lane(0);
      drain_lane(1);
      drain_lane(2);
      drain_lane(3);
    join
    while (done_count == tile) begin
      @(negedge clk);
    end
    if (done_cycle - drain_cycle > 8 || done_cycle - drain_cycle < 5) begin
        failed++;
    end
    check_sums(tile);
  endtask

  initial begin
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 20;
    end
    if (!$value$plusargs("reset_cycle=%d", reset_cycle)) begin
      reset_cycle = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst <= 1'b0;

    // results before the first start are not counted
    repeat (5) begin
      @(negedge clk);
      drain_valid <= 4'b1111;
      drain_data <= {4{32'h0000_1234}};
    end
    @(negedge clk);
    drain_valid <= '0;

    // a reset in the middle of the first tile's drain discards it
    if (reset_cycle > 0) begin
      fork
        run_tile(0);
        repeat (reset_cycle) @(negedge clk);
      join_any
      disable fork;
      rst <= 1'b1;
      drain_valid <= '0;
      read_enable <= '0;
      repeat (2) @(negedge clk);
      rst <= 1'b0;
      done_count = 1;
      checked = LANES * RESULTS;
    end

    fork
      begin
        if (reset_cycle == 0) begin
          run_tile(0);
        end
        run_tile(1);
      end
      begin
        repeat (40000) @(negedge clk);
        $display("watchdog: done seen %0d times", done_count);
        failed++;
      end
    join_any
    disable fork;

    repeat (10) @(negedge clk);
    if (done_count != 2) begin
      $display("done seen %0d times, expected 2", done_count);
      failed++;
    end
    $display("recombiner: %0d passed, %0d failed", checked - mismatched, failed);
    if (failed == 0 && checked == 2 * LANES * RESULTS) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
