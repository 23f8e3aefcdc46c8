module load_tb;
  import gemm_pkg::*;

  localparam int TILES = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [255:0] op_tdata = '0;
  logic         op_tvalid = 1'b0;
  logic         op_tlast = 1'b0;
  logic         op_tready;

  logic         a_raw_ce;
  logic         b_raw_ce;
  logic [7:0]   raw_address;
  logic [255:0] raw_wdata;
  logic [255:0] a_raw_rdata;
  logic [255:0] b_raw_rdata;
  logic         raw_release = 1'b0;
  logic         bank_release = 1'b0;
  logic         release_bank = 1'b0;
  logic         tile_loaded;
  logic         protocol_event;
  logic         invalid_event;

  logic [1:0][RESULT_ROWS-1:0][EXP_WIDTH-1:0] exp_a;
  logic [1:0][RESULT_COLS-1:0][EXP_WIDTH-1:0] exp_b;
  logic [1:0][RESULT_ROWS-1:0]                special_a;
  logic [1:0][RESULT_COLS-1:0]                special_b;

  logic [255:0] beat [TILES][TILE_BEATS];
  logic         misplaced [TILES][TILE_BEATS];
  logic [10:0]  expected_a [TILES][RESULT_ROWS];
  logic [10:0]  expected_b [TILES][RESULT_COLS];
  logic         expected_special_a [TILES][RESULT_ROWS];
  logic         expected_special_b [TILES][RESULT_COLS];

  int errors = 0;
  int protocol_expected = 0;
  int invalid_expected = 0;
  int protocol_seen = 0;
  int invalid_seen = 0;
  int accepted_tile = 0;
  int accepted_beat = 0;
  int raw_releases = 0;
  int bank_releases = 0;
  int loaded_count = 0;

  always #1 clk = ~clk;

  gemm_load dut (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .op_tdata(op_tdata), .op_tvalid(op_tvalid), .op_tlast(op_tlast), .op_tready(op_tready),
    .a_raw_ce(a_raw_ce), .b_raw_ce(b_raw_ce), .raw_address(raw_address), .raw_wdata(raw_wdata),
    .raw_release(raw_release), .bank_release(bank_release), .release_bank(release_bank),
    .tile_loaded(tile_loaded),
    .exp_a(exp_a), .exp_b(exp_b), .special_a(special_a), .special_b(special_b),
    .protocol_event(protocol_event), .invalid_event(invalid_event)
  );

  gemm_sram_256x256 u_a_raw (
    .clk(clk), .ce(a_raw_ce), .we(a_raw_ce), .addr(raw_address), .wdata(raw_wdata), .rdata(a_raw_rdata)
  );

  gemm_sram_256x256 u_b_raw (
    .clk(clk), .ce(b_raw_ce), .we(b_raw_ce), .addr(raw_address), .wdata(raw_wdata), .rdata(b_raw_rdata)
  );

  function automatic logic [10:0] exponent_of(logic [63:0] x);
    return (x[62:52] == 0) ? 11'd1 : x[62:52];
  endfunction

  function automatic logic [63:0] random_operand(int tile);
    logic [63:0] x;
    x = {$urandom, $urandom};
    case ($urandom_range(0, 7))
      0: x[62:52] = 11'd0;
      1: x[62:52] = 11'($urandom_range(1, 3));
      2: x[62:52] = (tile % 3 == 1 && $urandom_range(0, 8) == 0) ? 11'h7FF : 11'($urandom_range(0, 2046));
      default: x[62:52] = (tile == 4) ? 11'($urandom_range(1000, 1040)) : 11'($urandom_range(0, 2046));
    endcase
    return x;
  endfunction

  // operands in stream order, with the expected scans
  task automatic make_tile(int tile);
    int index;
    int operand;
    logic [63:0] x;
    for (int i = 0; i < RESULT_ROWS; i++) begin
      expected_a[tile][i] = 11'd0;
      expected_special_a[tile][i] = 1'b0;
    end
    for (int j = 0; j < RESULT_COLS; j++) begin
      expected_b[tile][j] = 11'd0;
      expected_special_b[tile][j] = 1'b0;
    end
    index = 0;
    for (int k = 0; k < INNER; k++) begin
      for (int q = 0; q < A_BEATS_PER_K; q++) begin
        for (int l = 0; l < 4; l++) begin
          operand = 4 * q + l;
          x = random_operand(tile);
          if (operand >= RESULT_ROWS) x[62:52] = 11'h7FF;
          beat[tile][index][64*l +: 64] = x;
          if (operand < RESULT_ROWS) begin
            if (exponent_of(x) > expected_a[tile][operand]) expected_a[tile][operand] = exponent_of(x);
            if (x[62:52] == 11'h7FF) expected_special_a[tile][operand] = 1'b1;
          end
        end
        index++;
      end
    end
    for (int k = 0; k < INNER; k++) begin
      for (int q = 0; q < B_BEATS_PER_K; q++) begin
        for (int l = 0; l < 4; l++) begin
          x = random_operand(tile);
          beat[tile][index][64*l +: 64] = x;
          if (exponent_of(x) > expected_b[tile][4*q+l]) expected_b[tile][4*q+l] = exponent_of(x);
          if (x[62:52] == 11'h7FF) expected_special_b[tile][4*q+l] = 1'b1;
        end
        index++;
      end
    end
    for (int b = 0; b < TILE_BEATS; b++) begin
      misplaced[tile][b] = (tile == 2) && ($urandom_range(0, 100) == 0 || b == TILE_BEATS - 1);
    end
  endtask

  task automatic check_tile(int tile, bit raw);
    int index;
    logic bank;
    bank = 1'(tile % 2);
    index = 0;
    for (int k = 0; k < INNER && raw; k++) begin
      for (int q = 0; q < A_BEATS_PER_K; q++) begin
        if (u_a_raw.u_macro.memory[4*k+q] !== beat[tile][index]) begin
          if (errors < 10) $display("tile %0d: raw A word %0d wrong", tile, 4 * k + q);
          errors++;
        end
        index++;
      end
    end
    index = A_BEATS;
    for (int k = 0; k < INNER && raw; k++) begin
      for (int q = 0; q < B_BEATS_PER_K; q++) begin
        if (u_b_raw.u_macro.memory[4*k+q] !== beat[tile][index]) begin
          if (errors < 10) $display("tile %0d: raw B word %0d wrong", tile, 4 * k + q);
          errors++;
        end
        index++;
      end
    end
    for (int i = 0; i < RESULT_ROWS; i++) begin
      if (exp_a[bank][i] !== expected_a[tile][i] || special_a[bank][i] !== expected_special_a[tile][i]) begin
        if (errors < 10) $display("tile %0d: row %0d exponent %0d flag %b, expected %0d %b", tile, i,
                                  exp_a[bank][i], special_a[bank][i], expected_a[tile][i], expected_special_a[tile][i]);
        errors++;
      end
    end
    for (int j = 0; j < RESULT_COLS; j++) begin
      if (exp_b[bank][j] !== expected_b[tile][j] || special_b[bank][j] !== expected_special_b[tile][j]) begin
        if (errors < 10) $display("tile %0d: column %0d exponent %0d, expected %0d", tile, j,
                                  exp_b[bank][j], expected_b[tile][j]);
        errors++;
      end
    end
  endtask

  // sender: holds each beat until it is taken, with random gaps
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int t = 0; t < TILES; t++) make_tile(t);
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b < TILE_BEATS; b++) begin
        while (t != 1 && $urandom_range(0, 3) == 0) @(negedge clk);
        op_tdata = beat[t][b];
        op_tlast = (b == TILE_BEATS - 1) ^ misplaced[t][b];
        op_tvalid = 1'b1;
        while (!op_tready) @(negedge clk);
        @(negedge clk);
        op_tvalid = 1'b0;
      end
    end
  end

  // monitor of accepted beats and of the occupancy rules, sampled between edges
  always @(negedge clk) begin
    if (rst && op_tready) begin
      $display("op_tready high in reset");
      errors++;
    end
    if (op_tvalid && op_tready && !rst) begin
      if (accepted_beat == 0 && raw_releases < accepted_tile) begin
        $display("tile %0d taken before the raw memories were released", accepted_tile);
        errors++;
      end
      if (accepted_beat == 0 && accepted_tile >= 2 && bank_releases < accepted_tile - 1) begin
        $display("tile %0d taken before its bank was released", accepted_tile);
        errors++;
      end
      if (misplaced[accepted_tile][accepted_beat]) protocol_expected++;
      for (int l = 0; l < 4; l++) begin
        if (op_tdata[64*l+52 +: 11] == 11'h7FF && (accepted_beat >= A_BEATS || (4 * (accepted_beat % A_BEATS_PER_K) + l) < RESULT_ROWS)) begin
          invalid_expected++;
          break;
        end
      end
      accepted_beat++;
      if (accepted_beat == TILE_BEATS) begin
        accepted_beat = 0;
        accepted_tile++;
      end
    end
    if (protocol_event) protocol_seen++;
    if (invalid_event) invalid_seen++;
  end

  // control stand-in: checks each tile, releases the raw memories, and releases a
  // tile's bank only once the next tile has loaded
  initial begin
    int wait_cycles;
    for (int t = 0; t < TILES; t++) begin
      @(posedge clk);
      while (!tile_loaded) @(posedge clk);
      loaded_count++;
      @(negedge clk);
      check_tile(t, 1'b1);
      if (t >= 1) begin
        if (t >= 2) check_tile(t - 1, 1'b0);
        wait_cycles = $urandom_range(0, 200);
        repeat (wait_cycles) @(negedge clk);
        bank_release = 1'b1;
        release_bank = 1'((t - 1) % 2);
        @(negedge clk);
        bank_release = 1'b0;
        bank_releases++;
      end
      wait_cycles = (t == 0) ? 300 : $urandom_range(0, 100);
      repeat (wait_cycles) @(negedge clk);
      raw_release = 1'b1;
      @(negedge clk);
      raw_release = 1'b0;
      raw_releases++;
    end
    repeat (20) @(negedge clk);
    if (loaded_count != TILES || protocol_seen != protocol_expected || invalid_seen != invalid_expected) begin
      $display("loaded %0d, protocol events %0d of %0d, invalid events %0d of %0d",
               loaded_count, protocol_seen, protocol_expected, invalid_seen, invalid_expected);
      errors++;
    end
    $display("%0d tiles loaded, %0d protocol and %0d invalid events", loaded_count, protocol_seen, invalid_seen);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #200000;
    $display("timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
