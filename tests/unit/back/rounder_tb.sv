module rounder_tb;
  import gemm_pkg::*;

  localparam int LANES = 4;
  localparam int EXP_LINES = 1 + 2 * (RESULT_ROWS + RESULT_COLS);

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic bank = 1'b0;

  logic [3:0]                                sum_read_enable;
  logic [3:0][5:0]                           sum_read_address;
  logic [3:0][127:0]                         sum_read_data;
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

  logic [7:0]         write_enable = '0;
  logic [5:0]         write_address = '0;
  logic [7:0][63:0]   write_data = '0;
  logic [7:0][63:0]   memory_rdata;

  logic [127:0]       sums [2][LANES*64];
  logic [15:0]        exponents [2][EXP_LINES];
  logic [255:0]       beats [2][RESULT_BEATS];
  logic               tile_bank [2];

  int ready_percent;
  int reset_beat;
  int seed;
  int failed = 0;
  int received = 0;
  int checked = 0;
  int mismatched = 0;
  int overflow_expected = 0;
  int overflow_seen = 0;
  int read_done_seen = 0;
  int cycle = 0;
  int start_cycle = 0;
  int last_cycle = 0;
  int first_tile_cycles = 0;
  logic          held_valid = 1'b0;
  logic          start_pending = 1'b0;
  logic [256:0]  held_beat;
  string         prefix [2];

  gemm_rounder dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .start(start),
    .bank(bank),
    .sum_read_enable(sum_read_enable),
    .sum_read_address(sum_read_address),
    .sum_read_data(sum_read_data),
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

  // sum memories through the project's wrapper, filled by the bench's write port
  for (genvar macro = 0; macro < 8; macro++) begin : g_sum
    gemm_regfile_64x64 u_sum (
      .clk(clk),
      .we(write_enable[macro]),
      .waddr(write_address),
      .wdata(write_data[macro]),
      .re(sum_read_enable[macro/2]),
      .raddr(sum_read_address[macro/2]),
      .rdata(memory_rdata[macro])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    assign sum_read_data[lane] = {memory_rdata[2*lane+1], memory_rdata[2*lane]};
  end

  // inputs change on the falling edge, because Verilator can let a register behind
  // a clock gate take a value that the bench writes on the same rising edge
  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int infinite(logic [63:0] value);
    return value[62:0] == 63'h7FF0000000000000;
  endfunction

  // control outputs are known from reset on
  always @(posedge clk) begin
    if (!rst && $isunknown({res_tvalid, res_tlast, read_done, overflow_event, sum_read_enable})) begin
      $display("unknown control output");
      failed++;
    end
  end

  // stream checks: order, TLAST, holding while stalled
  always @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end
    else begin
      if (held_valid && (!res_tvalid || {res_tlast, res_tdata} !== held_beat)) begin
        $display("beat changed or dropped while stalled");
        failed++;
      end
      held_valid <= res_tvalid & ~res_tready;
      held_beat <= {res_tlast, res_tdata};
      if (res_tvalid && res_tready) begin
        int tile;
        int index;
        tile = received / RESULT_BEATS;
        index = received % RESULT_BEATS;
        if (tile > 1) begin
          $display("beat beyond the two tiles");
          failed++;
        end
        else begin
          if (res_tdata !== beats[tile][index]) begin
            failed++;
            mismatched++;
            if (failed < 10) begin
              $display("tile %0d beat %0d: %064x, expected %064x", tile, index, res_tdata, beats[tile][index]);
            end
          end
          if (res_tlast !== (index == RESULT_BEATS - 1)) begin
            $display("tile %0d beat %0d: tlast %0d", tile, index, res_tlast);
            failed++;
          end
          for (int pair = 0; pair < 2; pair++) begin
            overflow_expected += infinite(beats[tile][index][64*pair +: 64]) | infinite(beats[tile][index][64*pair+128 +: 64]);
          end
        end
        received++;
        checked++;
        last_cycle <= cycle;
        if (received == RESULT_BEATS) begin
          first_tile_cycles = cycle - start_cycle;
        end
      end
      overflow_seen += int'(overflow_event);
      read_done_seen += int'(read_done);
    end
  end

  task automatic fill(int tile);
    for (int address = 0; address < 64; address++) begin
      @(negedge clk);
      write_enable <= '1;
      write_address <= 6'(address);
      for (int lane = 0; lane < LANES; lane++) begin
        write_data[2*lane] <= sums[tile][64*lane+address][63:0];
        write_data[2*lane+1] <= sums[tile][64*lane+address][127:64];
      end
    end
    @(negedge clk);
    write_enable <= '0;
  endtask

  task automatic set_bank(int tile);
    int b;
    b = int'(tile_bank[tile]);
    for (int row = 0; row < RESULT_ROWS; row++) begin
      exp_a[b][row] = exponents[tile][1 + b*(RESULT_ROWS+RESULT_COLS) + row][EXP_WIDTH-1:0];
      special_a[b][row] = exponents[tile][1 + b*(RESULT_ROWS+RESULT_COLS) + row][12];
    end
    for (int column = 0; column < RESULT_COLS; column++) begin
      exp_b[b][column] = exponents[tile][1 + b*(RESULT_ROWS+RESULT_COLS) + RESULT_ROWS + column][EXP_WIDTH-1:0];
      special_b[b][column] = exponents[tile][1 + b*(RESULT_ROWS+RESULT_COLS) + RESULT_ROWS + column][12];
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

  task automatic pulse_start(int tile);
    start_pending = 1'b1;
    @(negedge clk);
    start <= 1'b1;
    bank <= tile_bank[tile];
    @(negedge clk);
    start <= 1'b0;
    start_pending = 1'b0;
  endtask

  // random back-pressure, and a bank input that only counts with start
  always @(negedge clk) begin
    res_tready <= $urandom_range(99) < ready_percent;
    if (!start_pending) begin
      bank <= 1'($urandom);
    end
  end

  initial begin
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("reset_beat=%d", reset_beat)) begin
      reset_beat = -1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("tile_a=%s", prefix[0]) || !$value$plusargs("tile_b=%s", prefix[1])) begin
      $fatal(1, "+tile_a and +tile_b are needed");
    end
    for (int tile = 0; tile < 2; tile++) begin
      logic [127:0] sum_lines [LANES*64];
      logic [15:0]  exp_lines [EXP_LINES];
      logic [255:0] beat_lines [RESULT_BEATS];
      $readmemh({prefix[tile], ".sum.hex"}, sum_lines);
      $readmemh({prefix[tile], ".exp.hex"}, exp_lines);
      $readmemh({prefix[tile], ".beat.hex"}, beat_lines);
      sums[tile] = sum_lines;
      exponents[tile] = exp_lines;
      beats[tile] = beat_lines;
      tile_bank[tile] = exp_lines[0][0];
    end
    if (tile_bank[0] == tile_bank[1]) begin
      $fatal(1, "the two tiles must use different banks");
    end
    scramble_bank(0);
    scramble_bank(1);

    repeat (4) @(negedge clk);
    rst <= 1'b0;

    // tile A
    fill(0);
    set_bank(0);
    pulse_start(0);
    start_cycle = cycle;
    if (reset_beat >= 0) begin
      // reset in the middle of tile A, then tile B from the first cycle after it
      while (received < reset_beat) begin
        @(negedge clk);
      end
      repeat ($urandom_range(3)) @(negedge clk);
      rst <= 1'b1;
      @(negedge clk);
      received = RESULT_BEATS;
      read_done_seen = 0;
      overflow_seen = 0;
      overflow_expected = 0;
      scramble_bank(int'(tile_bank[0]));
      fill(1);
      set_bank(1);
      rst <= 1'b0;
      pulse_start(1);
    end
    else begin
      while (read_done_seen == 0) begin
        @(negedge clk);
      end

      // tile B overwrites the sums and the bank as soon as read_done is seen
      scramble_bank(int'(tile_bank[0]));
      fill(1);
      set_bank(1);
      pulse_start(1);
    end

    fork
      begin
        while (received < 2 * RESULT_BEATS) begin
          @(negedge clk);
        end
      end
      begin
        repeat (20000) @(negedge clk);
        $display("watchdog: %0d beats received", received);
        failed++;
      end
    join_any
    disable fork;
    repeat (20) @(negedge clk);

    if (received != 2 * RESULT_BEATS) begin
      $display("%0d beats received, expected %0d", received, 2 * RESULT_BEATS);
      failed++;
    end
    if (read_done_seen != (reset_beat >= 0 ? 1 : 2)) begin
      $display("read_done seen %0d times", read_done_seen);
      failed++;
    end
    if (overflow_seen != overflow_expected) begin
      $display("overflow_event %0d cycles, expected %0d", overflow_seen, overflow_expected);
      failed++;
    end
    // a tile takes two cycles a beat with no back-pressure, plus the pipeline
    if (ready_percent == 100 && first_tile_cycles > 2 * RESULT_BEATS + 16) begin
      $display("tile A took %0d cycles", first_tile_cycles);
      failed++;
    end
    $display("rounder: ready %0d%%, %0d overflow cycles, tile A took %0d cycles, tile B ended %0d cycles after tile A started", ready_percent, overflow_seen, first_tile_cycles, last_cycle - start_cycle);
    $display("rounder: %0d passed, %0d failed", checked - mismatched, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
