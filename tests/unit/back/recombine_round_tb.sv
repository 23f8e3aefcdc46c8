module recombine_round_tb;
  import gemm_pkg::*;

  localparam int LANES = 4;
  localparam int RESULTS = 2 * TILE_ROWS * ARRAY_COLS;
  localparam int MAX_TILES = 16;
  localparam int EXP_LINES = 1 + RESULT_ROWS + RESULT_COLS;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic recombine_start = 1'b0;
  logic round_start = 1'b0;
  logic bank = 1'b0;
  logic [3:0][31:0]  drain_data = '0;
  logic [3:0]        drain_valid = '0;
  logic              done;
  logic [3:0]        read_enable;
  logic [3:0][5:0]   read_address;
  logic [3:0][127:0] read_data;

  logic [1:0][RESULT_ROWS-1:0][EXP_WIDTH-1:0] exp_a;
  logic [1:0][RESULT_COLS-1:0][EXP_WIDTH-1:0] exp_b;
  logic [1:0][RESULT_ROWS-1:0]               special_a;
  logic [1:0][RESULT_COLS-1:0]               special_b;
  logic [255:0]                              res_tdata;
  logic                                      res_tvalid;
  logic                                      res_tlast;
  logic                                      res_tready = 1'b0;
  logic                                      read_done;
  logic                                      overflow_event;

  logic [31:0]  drains [MAX_TILES*WEIGHTS*LANES*RESULTS];
  logic [15:0]  exponents [1 + MAX_TILES*EXP_LINES];
  logic [255:0] beats [MAX_TILES*RESULT_BEATS];

  string prefix;
  int tiles;
  int ready_percent;
  int gap_percent;
  int seed;
  int failed = 0;
  int mismatched = 0;
  int received = 0;
  int done_count = 0;
  int read_done_count = 0;
  int overflow_expected = 0;
  int overflow_seen = 0;
  int overflow_tiles = 0;
  logic         start_pending = 1'b0;
  logic         held_valid = 1'b0;
  logic [256:0] held_beat;

  gemm_recombiner u_recombiner (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .start(recombine_start),
    .row0_drain_data({drain_data[1], drain_data[0]}),
    .row0_drain_valid(drain_valid[1:0]),
    .row1_drain_data({drain_data[3], drain_data[2]}),
    .row1_drain_valid(drain_valid[3:2]),
    .done(done),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

  gemm_rounder u_rounder (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .start(round_start),
    .bank(bank),
    .sum_read_enable(read_enable),
    .sum_read_address(read_address),
    .sum_read_data(read_data),
    .exp_a(exp_a),
    .exp_b(exp_b),
    .special_a(special_a),
    .special_b(special_b),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tlast(res_tlast),
    .res_tready(res_tready),
    .read_done(read_done),
    .overflow_event(overflow_event)
  );

  // inputs change on the falling edge, because Verilator can let a register behind
  // a clock gate take a value that the bench writes on the same rising edge
  always #1 clk = ~clk;

  function automatic int infinite(logic [63:0] value);
    return value[62:0] == 63'h7FF0000000000000;
  endfunction

  // stream checks against the model's beats
  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown({res_tvalid, res_tlast, read_done, overflow_event, done, read_enable})) begin
        $display("unknown control output");
        failed++;
      end
      if (held_valid && (!res_tvalid || {res_tlast, res_tdata} !== held_beat)) begin
        $display("beat changed or dropped while stalled");
        failed++;
      end
      held_valid <= res_tvalid & ~res_tready;
      held_beat <= {res_tlast, res_tdata};
      if (res_tvalid && res_tready) begin
        if (received >= tiles * RESULT_BEATS) begin
          $display("beat beyond the last tile");
          failed++;
        end
        else begin
          if (res_tdata !== beats[received]) begin
            failed++;
            mismatched++;
            if (mismatched < 10) begin
              $display("tile %0d beat %0d: %064x, expected %064x", received / RESULT_BEATS, received % RESULT_BEATS, res_tdata, beats[received]);
            end
          end
          if (res_tlast !== (received % RESULT_BEATS == RESULT_BEATS - 1)) begin
            $display("tile %0d beat %0d: tlast %0d", received / RESULT_BEATS, received % RESULT_BEATS, res_tlast);
            failed++;
          end
          for (int pair = 0; pair < 2; pair++) begin
            overflow_expected += infinite(beats[received][64*pair +: 64]) | infinite(beats[received][64*pair+128 +: 64]);
          end
        end
        received++;
      end
      done_count += int'(done);
      read_done_count += int'(read_done);
      overflow_seen += int'(overflow_event);
    end
  end

  // back-pressure, and a bank input that only counts with start
  always @(negedge clk) begin
    res_tready <= $urandom_range(99) < ready_percent;
    if (!start_pending) begin
      bank <= 1'($urandom);
    end
  end

  task automatic drain_lane(int tile, int weight, int lane);
    repeat ($urandom_range(20)) @(negedge clk);
    for (int k = 0; k < RESULTS; k++) begin
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
        drain_valid[lane] <= 1'b0;
        drain_data[lane] <= $urandom;
      end
      @(negedge clk);
      drain_valid[lane] <= 1'b1;
      drain_data[lane] <= drains[((tile * WEIGHTS + weight) * LANES + lane) * RESULTS + k];
    end
    @(negedge clk);
    drain_valid[lane] <= 1'b0;
  endtask

  task automatic load_bank(int tile);
    int b;
    int base;
    b = tile % 2;
    base = 2 + tile * EXP_LINES;
    for (int row = 0; row < RESULT_ROWS; row++) begin
      exp_a[b][row] = exponents[base + row][EXP_WIDTH-1:0];
      special_a[b][row] = exponents[base + row][12];
    end
    for (int column = 0; column < RESULT_COLS; column++) begin
      exp_b[b][column] = exponents[base + RESULT_ROWS + column][EXP_WIDTH-1:0];
      special_b[b][column] = exponents[base + RESULT_ROWS + column][12];
    end
  endtask

  task automatic scramble_bank(int b);
    for (int row = 0; row < RESULT_ROWS; row++) begin
      exp_a[b][row] = EXP_WIDTH'($urandom);
      special_a[b][row] = 1'($urandom);
    end
    for (int column = 0; column < RESULT_COLS; column++) begin
      exp_b[b][column] = EXP_WIDTH'($urandom);
      special_b[b][column] = 1'($urandom);
    end
  endtask

  // one tile: recombine its seven weights, then round it against its bank
  task automatic run_tile(int tile);
    load_bank(tile);
    @(negedge clk);
    recombine_start <= 1'b1;
    @(negedge clk);
    recombine_start <= 1'b0;
    repeat ($urandom_range(60, 30)) @(negedge clk);
    for (int weight = 0; weight < WEIGHTS; weight++) begin
      fork
        drain_lane(tile, weight, 0);
        drain_lane(tile, weight, 1);
        drain_lane(tile, weight, 2);
        drain_lane(tile, weight, 3);
      join
    end
    while (done_count == tile) begin
      @(negedge clk);
    end
    repeat ($urandom_range(3)) @(negedge clk);
    start_pending = 1'b1;
    @(negedge clk);
    round_start <= 1'b1;
    bank <= 1'(tile % 2);
    @(negedge clk);
    round_start <= 1'b0;
    start_pending = 1'b0;
    while (read_done_count == tile) begin
      @(negedge clk);
    end
    scramble_bank(tile % 2);
  endtask

  initial begin
    if (!$value$plusargs("chain=%s", prefix)) begin
      $fatal(1, "+chain is needed");
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 10;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({prefix, ".drain.hex"}, drains);
    $readmemh({prefix, ".exp.hex"}, exponents);
    $readmemh({prefix, ".beat.hex"}, beats);
    tiles = int'(exponents[0]);
    if (tiles == 0 || tiles > MAX_TILES) begin
      $fatal(1, "%0d tiles in %s", tiles, prefix);
    end
    for (int tile = 0; tile < tiles; tile++) begin
      overflow_tiles += int'(exponents[1 + tile * EXP_LINES][0]);
    end
    scramble_bank(0);
    scramble_bank(1);

    repeat (4) @(negedge clk);
    rst <= 1'b0;

    fork
      begin
        for (int tile = 0; tile < tiles; tile++) begin
          run_tile(tile);
        end
        while (received < tiles * RESULT_BEATS) begin
          @(negedge clk);
        end
      end
      begin
        repeat (tiles * 5000) @(negedge clk);
        $display("watchdog: %0d beats received", received);
        failed++;
      end
    join_any
    disable fork;
    repeat (20) @(negedge clk);

    if (received != tiles * RESULT_BEATS || done_count != tiles || read_done_count != tiles) begin
      $display("%0d beats, %0d done, %0d read_done for %0d tiles", received, done_count, read_done_count, tiles);
      failed++;
    end
    if (overflow_seen != overflow_expected || (overflow_tiles != 0) != (overflow_seen != 0)) begin
      $display("overflow_event %0d cycles, expected %0d, %0d tiles overflow", overflow_seen, overflow_expected, overflow_tiles);
      failed++;
    end
    $display("recombine_round: %0d tiles, %0d overflow cycles", tiles, overflow_seen);
    $display("recombine_round: %0d passed, %0d failed", received - mismatched, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
