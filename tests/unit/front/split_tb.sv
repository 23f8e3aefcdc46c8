module split_tb;
  import gemm_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic bank = 1'b0;

  logic [1:0][RESULT_ROWS-1:0][EXP_WIDTH-1:0] exp_a;
  logic [1:0][RESULT_COLS-1:0][EXP_WIDTH-1:0] exp_b;

  logic              a_raw_ce;
  logic              b_raw_ce;
  logic [7:0]        raw_address;
  logic [255:0]      a_raw_rdata;
  logic [255:0]      b_raw_rdata;
  logic [1:0]        slice_ce;
  logic [7:0]        slice_address;
  logic [1:0][127:0] a_slice_wdata;
  logic [1:0][127:0] b_slice_wdata;
  logic              done;

  logic              fill_ce = 1'b0;
  logic [7:0]        fill_address = 8'd0;
  logic [255:0]      fill_a = '0;
  logic [255:0]      fill_b = '0;

  logic [63:0] a_operand [RESULT_ROWS][INNER];
  logic [63:0] b_operand [INNER][RESULT_COLS];

  int errors = 0;
  int checked = 0;

  always #1 clk = ~clk;

  gemm_splitter dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .start(start),
    .bank(bank),
    .exp_a(exp_a),
    .exp_b(exp_b),
    .a_raw_ce(a_raw_ce),
    .b_raw_ce(b_raw_ce),
    .raw_address(raw_address),
    .a_raw_rdata(a_raw_rdata),
    .b_raw_rdata(b_raw_rdata),
    .slice_ce(slice_ce),
    .slice_address(slice_address),
    .a_slice_wdata(a_slice_wdata),
    .b_slice_wdata(b_slice_wdata),
    .done(done)
  );

  gemm_sram_256x256 u_a_raw (
    .clk(clk), .ce(a_raw_ce | fill_ce), .we(fill_ce), .addr(raw_address | fill_address),
    .wdata(fill_a), .rdata(a_raw_rdata)
  );

  gemm_sram_256x256 u_b_raw (
    .clk(clk), .ce(b_raw_ce | fill_ce), .we(fill_ce), .addr(raw_address | fill_address),
    .wdata(fill_b), .rdata(b_raw_rdata)
  );

  logic [1:0][127:0] a_slice_rdata;
  logic [1:0][127:0] b_slice_rdata;

  for (genvar m = 0; m < 2; m++) begin : g_slice
    gemm_sram_256x128 u_a (
      .clk(clk), .ce(slice_ce[m]), .we(slice_ce[m]), .addr(slice_address),
      .wdata(a_slice_wdata[m]), .rdata(a_slice_rdata[m])
    );
    gemm_sram_256x128 u_b (
      .clk(clk), .ce(slice_ce[m]), .we(slice_ce[m]), .addr(slice_address),
      .wdata(b_slice_wdata[m]), .rdata(b_slice_rdata[m])
    );
  end

  function automatic logic [10:0] exponent_of(logic [63:0] x);
    logic [10:0] e;
    e = x[62:52];
    return (e == 0) ? 11'd1 : e;
  endfunction

  // digits by the recoding rule, in plain integer arithmetic
  function automatic void reference_digits(logic [63:0] x, int largest, output int digits [SLICES]);
    longint m;
    longint value;
    int distance;
    int carry;
    int v;
    if (x[62:52] == 11'h7FF) begin
      m = longint'(1) << 52;
    end
    else if (x[62:52] == 0) begin
      m = longint'(x[51:0]);
    end
    else begin
      m = (longint'(1) << 52) + longint'(x[51:0]);
    end
    distance = largest - int'(exponent_of(x));
    value = (distance >= 64) ? 0 : ((2 * m) >> distance);
    if (x[63]) begin
      value = -value;
    end
    carry = 0;
    for (int s = SLICES - 1; s >= 1; s--) begin
      v = int'((value >> (8 * (SLICES - 1 - s))) & 255) + carry;
      if (v >= 128) begin
        digits[s] = v - 256;
        carry = 1;
      end
      else begin
        digits[s] = v;
        carry = 0;
      end
    end
    digits[0] = int'(value >>> 48) + carry;
  endfunction

  function automatic logic [63:0] random_operand(int row_exponent, int mode);
    logic [63:0] x;
    logic [51:0] fraction;
    int pick;
    fraction = {$urandom, $urandom};
    pick = $urandom_range(0, 5);
    if (pick == 1) fraction = '1;
    if (pick == 2) fraction = 52'h5555555555555;
    if (pick == 3) fraction = 52'h7F7F7F7F7F7F7;
    if (pick == 4) fraction = 52'h8080808080808;
    x = {1'($urandom), 11'd0, fraction};
    case (mode)
      0: x[62:52] = 11'($urandom);
      1: x[62:52] = 11'(row_exponent - $urandom_range(0, 70));
      2: x[62:52] = 11'd0;
      3: x[62:52] = 11'h7FF;
      4: x[62:52] = 11'(row_exponent - 53 - $urandom_range(0, 3));
      default: x[62:52] = 11'(row_exponent);
    endcase
    if (x[62:52] == 11'h7FF && mode != 3) x[62:52] = 11'h7FE;
    if (x == 64'h0 || $urandom_range(0, 40) == 0) x = {1'($urandom), 63'd0};
    return x;
  endfunction

  task automatic make_tile(int variant);
    int base;
    int mode;
    for (int i = 0; i < RESULT_ROWS; i++) begin
      base = $urandom_range(100, 2040);
      if (variant == 0) base = 1;
      for (int k = 0; k < INNER; k++) begin
        mode = $urandom_range(0, 9);
        if (variant == 0) mode = 2;
        if (mode > 5) mode = 1;
        if (mode == 3 && $urandom_range(0, 3) != 0) mode = 1;
        a_operand[i][k] = random_operand(base, mode);
      end
    end
    for (int j = 0; j < RESULT_COLS; j++) begin
      base = $urandom_range(100, 2040);
      if (variant == 0) base = 1;
      for (int k = 0; k < INNER; k++) begin
        mode = $urandom_range(0, 9);
        if (variant == 0) mode = 2;
        if (mode > 5) mode = 1;
        if (mode == 3 && $urandom_range(0, 3) != 0) mode = 1;
        b_operand[k][j] = random_operand(base, mode);
      end
    end
  endtask

  task automatic load_tile(logic tile_bank);
    logic [10:0] largest;
    for (int i = 0; i < RESULT_ROWS; i++) begin
      largest = 11'd1;
      for (int k = 0; k < INNER; k++) begin
        if (exponent_of(a_operand[i][k]) > largest) largest = exponent_of(a_operand[i][k]);
      end
      exp_a[tile_bank][i] = largest;
      exp_a[~tile_bank][i] = 11'($urandom);
    end
    for (int j = 0; j < RESULT_COLS; j++) begin
      largest = 11'd1;
      for (int k = 0; k < INNER; k++) begin
        if (exponent_of(b_operand[k][j]) > largest) largest = exponent_of(b_operand[k][j]);
      end
      exp_b[tile_bank][j] = largest;
      exp_b[~tile_bank][j] = 11'($urandom);
    end
    for (int k = 0; k < INNER; k++) begin
      for (int q = 0; q < 4; q++) begin
        @(negedge clk);
        fill_ce = 1'b1;
        fill_address = 8'(4 * k + q);
        for (int l = 0; l < 4; l++) begin
          fill_a[64*l +: 64] = (4 * q + l < RESULT_ROWS) ? a_operand[4*q+l][k] : {1'b0, 11'h7FF, 52'd1};
          fill_b[64*l +: 64] = b_operand[k][4*q+l];
        end
      end
    end
    @(negedge clk);
    fill_ce = 1'b0;
    fill_address = 8'd0;
  endtask

  task automatic check_slices(logic tile_bank);
    int digits [SLICES];
    logic [127:0] word;
    for (int k = 0; k < INNER; k++) begin
      for (int i = 0; i < RESULT_ROWS; i++) begin
        reference_digits(a_operand[i][k], int'(exp_a[tile_bank][i]), digits);
        for (int s = 0; s < SLICES; s++) begin
          if (digits[s] < -128 || digits[s] > 127) begin
            $display("digit out of range: A row %0d k %0d slice %0d = %0d", i, k, s, digits[s]);
            errors++;
          end
          word = (s < 4) ? g_slice[0].u_a.u_macro.memory[64*s+k] : g_slice[1].u_a.u_macro.memory[64*(s-4)+k];
          if (word[8*i +: 8] !== 8'(digits[s])) begin
            if (errors < 10) $display("A row %0d k %0d slice %0d: got %h expected %h (operand %h, E %0d)",
                                      i, k, s, word[8*i +: 8], 8'(digits[s]), a_operand[i][k], exp_a[tile_bank][i]);
            errors++;
          end
          checked++;
        end
      end
      for (int j = 0; j < RESULT_COLS; j++) begin
        reference_digits(b_operand[k][j], int'(exp_b[tile_bank][j]), digits);
        for (int s = 0; s < SLICES; s++) begin
          word = (s < 4) ? g_slice[0].u_b.u_macro.memory[64*s+k] : g_slice[1].u_b.u_macro.memory[64*(s-4)+k];
          if (word[8*j +: 8] !== 8'(digits[s])) begin
            if (errors < 10) $display("B column %0d k %0d slice %0d: got %h expected %h", j, k, s, word[8*j +: 8], 8'(digits[s]));
            errors++;
          end
          checked++;
        end
      end
    end
  endtask

  initial begin
    int cycles;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst = 1'b0;
    for (int tile = 0; tile < 4; tile++) begin
      make_tile(tile == 3 ? 0 : 1);
      bank = 1'($urandom);
      load_tile(bank);
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
        if (cycles > 400) begin
          $display("split did not finish");
          $finish;
        end
      end
      $display("tile %0d bank %0d: split took %0d cycles", tile, bank, cycles);
      check_slices(bank);
    end
    $display("%0d digits checked, %0d errors", checked, errors);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
