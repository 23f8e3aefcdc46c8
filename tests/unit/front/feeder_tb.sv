module feeder_tb;
  import gemm_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic parity_test = 1'b0;

  logic [1:0]               a_ce;
  logic [7:0]               a_address;
  logic [1:0][127:0]        a_rdata;
  logic [1:0]               b_ce;
  logic [7:0]               b_address;
  logic [1:0][127:0]        b_rdata;
  logic [8*TILE_ROWS-1:0]   row0_data;
  logic [TILE_ROWS-1:0]     row0_parity;
  logic [2:0]               row0_ctrl;
  logic [8*TILE_ROWS-1:0]   row1_data;
  logic [TILE_ROWS-1:0]     row1_parity;
  logic [2:0]               row1_ctrl;
  logic                     first_product;
  logic                     done;
  logic [B_SLICE_BITS-1:0]  column_data;
  logic [RESULT_COLS-1:0]   column_parity;

  logic [127:0] a_word [SLICES][INNER];
  logic [127:0] b_word [SLICES][INNER];

  int errors = 0;

  always #1 clk = ~clk;

  gemm_a_feeder u_a (
    .clk(clk), .rst(rst), .scan_en(1'b0), .start(start), .parity_test(parity_test),
    .slice_ce(a_ce), .slice_address(a_address), .slice_rdata(a_rdata),
    .row0_data(row0_data), .row0_parity(row0_parity), .row0_ctrl(row0_ctrl),
    .row1_data(row1_data), .row1_parity(row1_parity), .row1_ctrl(row1_ctrl),
    .first_product(first_product), .done(done)
  );

  gemm_b_feeder u_b (
    .clk(clk), .rst(rst), .scan_en(1'b0), .start(start), .parity_test(parity_test),
    .slice_ce(b_ce), .slice_address(b_address), .slice_rdata(b_rdata),
    .column_data(column_data), .column_parity(column_parity)
  );

  for (genvar m = 0; m < 2; m++) begin : g_slice
    gemm_sram_256x128 u_a (
      .clk(clk), .ce(a_ce[m]), .we(1'b0), .addr(a_address), .wdata('0), .rdata(a_rdata[m])
    );
    gemm_sram_256x128 u_b (
      .clk(clk), .ce(b_ce[m]), .we(1'b0), .addr(b_address), .wdata('0), .rdata(b_rdata[m])
    );
  end

  function automatic logic [15:0] parity_of(logic [127:0] word, logic invert);
    logic [15:0] p;
    for (int i = 0; i < 16; i++) begin
      p[i] = (^word[8*i +: 8]) ^ invert;
    end
    return p;
  endfunction

  task automatic fill_memories();
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < INNER; k++) begin
        a_word[s][k] = {$urandom, $urandom, $urandom, $urandom};
        b_word[s][k] = {$urandom, $urandom, $urandom, $urandom};
        if (s < 4) begin
          g_slice[0].u_a.u_macro.memory[64*s+k] = a_word[s][k];
          g_slice[0].u_b.u_macro.memory[64*s+k] = b_word[s][k];
        end
        else begin
          g_slice[1].u_a.u_macro.memory[64*(s-4)+k] = a_word[s][k];
          g_slice[1].u_b.u_macro.memory[64*(s-4)+k] = b_word[s][k];
        end
      end
    end
  endtask

  // expected sequence of one tile, checked on every cycle after the start
  task automatic run_tile(logic invert);
    int product;
    int weight;
    int slice;
    int k;
    int cycle;
    int first_cycle;
    int done_cycle;
    int firsts;
    int dones;
    int reads_after_done;
    logic [127:0] a_expected;
    logic [127:0] b_expected;
    logic [127:0] row1_expected;
    logic [2:0] ctrl_expected;
    logic [2:0] row1_ctrl_expected;
    logic [15:0] row1_parity_expected;

    fill_memories();
    @(negedge clk);
    parity_test = invert;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    parity_test = ~invert;
    product = 0;
    weight = 0;
    slice = 0;
    k = 0;
    first_cycle = -1;
    done_cycle = -1;
    firsts = 0;
    dones = 0;
    reads_after_done = 0;
    row1_ctrl_expected = 3'b000;
    row1_expected = '0;
    row1_parity_expected = '0;
    for (cycle = 1; cycle < PRODUCT_CYCLES + 40; cycle++) begin
      if (first_product) begin
        firsts++;
        if (!(row0_ctrl[0] && row0_ctrl[1]) || product != 0) begin
          $display("first_product not with the first product");
          errors++;
        end
      end
      if (done) begin
        dones++;
        done_cycle = cycle;
      end
      if (done_cycle >= 0 && cycle > done_cycle && (a_ce != 0 || b_ce != 0)) reads_after_done++;
      if (a_ce == 2'b11 || b_ce == 2'b11) begin
        $display("both slice memories read in one cycle");
        errors++;
      end

      // row 1 repeats row 0 of the previous cycle
      if (row1_ctrl !== row1_ctrl_expected || (row1_ctrl_expected[0] &&
          (row1_data !== row1_expected[8*TILE_ROWS-1:0] || row1_parity !== row1_parity_expected[TILE_ROWS-1:0]))) begin
        if (errors < 10) $display("cycle %0d: row 1 mismatch", cycle);
        errors++;
      end
      row1_ctrl_expected = 3'b000;

      if (row0_ctrl[0]) begin
        if (first_cycle < 0) first_cycle = cycle;
        if (cycle != first_cycle + product) begin
          $display("cycle %0d: gap in the products", cycle);
          errors++;
        end
        a_expected = a_word[slice][k];
        b_expected = b_word[weight-slice][k];
        ctrl_expected = {(slice == weight) && (k == INNER - 1), (slice == 0) && (k == 0), 1'b1};
        if (row0_ctrl !== ctrl_expected || row0_data !== a_expected[8*TILE_ROWS-1:0] ||
            row0_parity !== parity_of(a_expected, invert)[TILE_ROWS-1:0]) begin
          if (errors < 10) $display("cycle %0d: A product %0d (w %0d s %0d k %0d) mismatch", cycle, product, weight, slice, k);
          errors++;
        end
        if (column_data !== b_expected[B_SLICE_BITS-1:0] || column_parity !== parity_of(b_expected, invert)[RESULT_COLS-1:0]) begin
          if (errors < 10) $display("cycle %0d: B product %0d (w %0d t %0d k %0d) mismatch", cycle, product, weight, weight - slice, k);
          errors++;
        end
        row1_ctrl_expected = ctrl_expected;
        row1_expected = a_expected >> (8 * TILE_ROWS);
        row1_parity_expected = parity_of(a_expected, invert) >> TILE_ROWS;
        product++;
        k++;
        if (k == INNER) begin
          k = 0;
          if (slice == weight) begin
            slice = 0;
            weight++;
          end
          else begin
            slice++;
          end
        end
      end
      else if (row0_ctrl != 3'b000) begin
        $display("cycle %0d: control bits without valid", cycle);
        errors++;
      end
      @(negedge clk);
    end
    if (product != PRODUCT_CYCLES || firsts != 1 || dones != 1 || reads_after_done != 0) begin
      $display("products %0d, first pulses %0d, done pulses %0d, reads after done %0d", product, firsts, dones, reads_after_done);
      errors++;
    end
    $display("tile with parity_test %0d: first product at cycle %0d, done at cycle %0d, %0d products",
             invert, first_cycle, done_cycle, product);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst = 1'b0;
    run_tile(1'b0);
    run_tile(1'b1);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
