module tile_tb;
  import gemm_pkg::*;

  localparam int POSITIONS = 2 * TILE_ROWS;
  localparam int COLUMNS = 2 * TILE_COLS;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_in = 1'b1;
  logic ring_rst_in = 1'b1;

  logic [8*TILE_ROWS-1:0] a_data;
  logic [TILE_ROWS-1:0] a_parity;
  logic [2:0] a_ctrl;
  logic [8*TILE_COLS-1:0] b0_data;
  logic [TILE_COLS-1:0] b0_parity;
  logic [8*TILE_COLS-1:0] b1_data;
  logic [TILE_COLS-1:0] b1_parity;
  logic [RING_WIDTH-1:0] ring_in_data;
  logic ring_in_valid;

  // tile 0 to tile 1
  logic [8*TILE_ROWS-1:0] a1_data;
  logic [TILE_ROWS-1:0] a1_parity;
  logic [2:0] a1_ctrl;
  logic [63:0] drain1_data;
  logic [1:0] drain1_valid;
  logic rst1;
  logic ring_rst1;
  logic [RING_WIDTH-1:0] ring1_data;
  logic ring1_valid;
  logic [RING_WIDTH-1:0] back1_data;
  logic back1_valid;
  logic [RING_WIDTH-1:0] turn_data;
  logic turn_valid;

  // observed outputs
  logic [63:0] drain_data;
  logic [1:0] drain_valid;
  logic [RING_WIDTH-1:0] ring_out_data;
  logic ring_out_valid;
  logic [8*TILE_COLS-1:0] b0_out_data;
  logic [TILE_COLS-1:0] b0_out_parity;
  logic [3:0] scan_out0;
  logic [3:0] scan_out1;
  logic ring_scan_out0;
  logic ring_scan_out1;
  logic scan_en_out0;
  logic scan_en_out1;
  logic [8*TILE_ROWS-1:0] a2_data;
  logic [TILE_ROWS-1:0] a2_parity;
  logic [2:0] a2_ctrl;
  logic rst2;
  logic ring_rst2;
  logic [8*TILE_COLS-1:0] b1_out_data;
  logic [TILE_COLS-1:0] b1_out_parity;

  always #0.4445 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  gemm_tile u_tile0 (
    .a_in_data(a_data), .a_in_parity(a_parity), .a_in_ctrl(a_ctrl),
    .drain_out_data(drain_data), .drain_out_valid(drain_valid),
    .rst_in(rst_in), .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid), .ring_rst_in(ring_rst_in),
    .ring_back_out_data(ring_out_data), .ring_back_out_valid(ring_out_valid),
    .scan_in(4'd0), .ring_scan_in(1'b0), .scan_en_in(1'b0),
    .a_out_data(a1_data), .a_out_parity(a1_parity), .a_out_ctrl(a1_ctrl),
    .drain_in_data(drain1_data), .drain_in_valid(drain1_valid), .rst_out(rst1),
    .ring_out_data(ring1_data), .ring_out_valid(ring1_valid), .ring_rst_out(ring_rst1),
    .ring_back_in_data(back1_data), .ring_back_in_valid(back1_valid),
    .scan_out(scan_out0), .ring_scan_out(ring_scan_out0), .scan_en_out(scan_en_out0),
    .b_in_data(b0_data), .b_in_parity(b0_parity), .clk(clk), .ring_clk(ring_clk),
    .b_out_data(b0_out_data), .b_out_parity(b0_out_parity)
  );

  gemm_tile u_tile1 (
    .a_in_data(a1_data), .a_in_parity(a1_parity), .a_in_ctrl(a1_ctrl),
    .drain_out_data(drain1_data), .drain_out_valid(drain1_valid),
    .rst_in(rst1), .ring_in_data(ring1_data), .ring_in_valid(ring1_valid), .ring_rst_in(ring_rst1),
    .ring_back_out_data(back1_data), .ring_back_out_valid(back1_valid),
    .scan_in(4'd0), .ring_scan_in(1'b0), .scan_en_in(1'b0),
    .a_out_data(a2_data), .a_out_parity(a2_parity), .a_out_ctrl(a2_ctrl),
    .drain_in_data(64'd0), .drain_in_valid(2'b00), .rst_out(rst2),
    .ring_out_data(turn_data), .ring_out_valid(turn_valid), .ring_rst_out(ring_rst2),
    .ring_back_in_data(turn_data), .ring_back_in_valid(turn_valid),
    .scan_out(scan_out1), .ring_scan_out(ring_scan_out1), .scan_en_out(scan_en_out1),
    .b_in_data(b1_data), .b_in_parity(b1_parity), .clk(clk), .ring_clk(ring_clk),
    .b_out_data(b1_out_data), .b_out_parity(b1_out_parity)
  );

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // drain monitor
  logic [31:0] drained [2][$];

  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (drain_valid[lane])
        drained[lane].push_back(drain_data[32*lane +: 32]);
    end
  end

  // ring monitor
  logic [RING_WIDTH-1:0] returned [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid)
      returned.push_back(ring_out_data);
  end

  // b passes south one cycle late
  logic [8*TILE_COLS+TILE_COLS-1:0] b0_previous;

  always @(posedge clk) begin
    b0_previous <= {b0_parity, b0_data};
  end

  always @(negedge clk) begin
    if (!rst_in && {b0_out_parity, b0_out_data} !== b0_previous)
      check(1'b0, "b_out is b_in one cycle late");
  end

  // a node passes no flit while its ring reset is asserted
  always @(negedge ring_clk) begin
    if (ring_rst_in && ring1_valid)
      check(1'b0, "flit passed during a ring reset");
  end

  // operand drive
  logic [7:0] a_bytes [$][TILE_ROWS];
  logic [7:0] b_bytes [$][COLUMNS];
  int weight_end [$];
  logic [8*TILE_COLS-1:0] b1_next;
  logic [TILE_COLS-1:0] b1_parity_next;

  always @(posedge clk) begin
    b1_data <= b1_next;
    b1_parity <= b1_parity_next;
  end

  task automatic idle_operands();
    a_ctrl = 3'b000;
    a_data = {$urandom(), $urandom()};
    a_parity = '0;
    b0_data = $urandom();
    b0_parity = '0;
    b1_next = $urandom();
    b1_parity_next = '0;
  endtask

  // one weight: count products with first on the first and last on the last
  task automatic send_weight(input int count, input int bad_a_at, input int bad_b_at);
    logic [7:0] a_row [TILE_ROWS];
    logic [7:0] b_col [COLUMNS];
    for (int k = 0; k < count; k++) begin
      @(negedge clk);
      for (int row = 0; row < TILE_ROWS; row++) begin
        a_row[row] = 8'($urandom());
        a_data[8*row +: 8] = a_row[row];
        a_parity[row] = ^a_row[row];
      end
      for (int col = 0; col < COLUMNS; col++)
        b_col[col] = 8'($urandom());
      for (int col = 0; col < TILE_COLS; col++) begin
        b0_data[8*col +: 8] = b_col[col];
        b0_parity[col] = ^b_col[col];
        b1_next[8*col +: 8] = b_col[TILE_COLS + col];
        b1_parity_next[col] = ^b_col[TILE_COLS + col];
      end
      if (k == bad_a_at)
        a_parity[3] = ~a_parity[3];
      if (k == bad_b_at)
        b0_parity[2] = ~b0_parity[2];
      a_ctrl = {k == count - 1, k == 0, 1'b1};
      a_bytes.push_back(a_row);
      b_bytes.push_back(b_col);
    end
    weight_end.push_back(a_bytes.size());
  endtask

  task automatic end_products();
    @(negedge clk);
    idle_operands();
  endtask

  // reference sums of the weights just sent, in drain order
  task automatic check_drain(input bit tile1_enabled, input string what);
    logic signed [31:0] sum;
    logic [31:0] expected [2][$];
    int weight_start;
    repeat (120) @(negedge clk);
    for (int lane = 0; lane < 2; lane++) begin
      weight_start = 0;
      foreach (weight_end[weight]) begin
        for (int tile = 0; tile < 2; tile++) begin
          for (int position = 0; position < POSITIONS; position++) begin
            sum = 0;
            for (int k = weight_start; k < weight_end[weight]; k++)
              sum += $signed(a_bytes[k][position / 2])
                     * $signed(b_bytes[k][TILE_COLS * tile + 2 * lane + position % 2]);
            if (tile == 1 && !tile1_enabled)
              sum = 0;
            expected[lane].push_back(sum);
          end
        end
        weight_start = weight_end[weight];
      end
      check(drained[lane].size() == expected[lane].size(),
            $sformatf("%s lane %0d count %0d", what, lane, drained[lane].size()));
      for (int n = 0; n < expected[lane].size() && n < drained[lane].size(); n++)
        check(drained[lane][n] == expected[lane][n],
              $sformatf("%s lane %0d result %0d: %h, expected %h", what, lane, n,
                        drained[lane][n], expected[lane][n]));
      drained[lane].delete();
    end
    a_bytes.delete();
    b_bytes.delete();
    weight_end.delete();
  endtask

  // ring packets
  task automatic send_flits(input logic [RING_WIDTH-1:0] header, input logic [RING_WIDTH-1:0] data);
    @(negedge ring_clk);
    ring_in_data = header;
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'($urandom());
  endtask

  task automatic ring_access(input logic [1:0] kind, input int node, input logic [3:0] address,
                             input logic [RING_WIDTH-1:0] data, output logic [RING_WIDTH-1:0] answer);
    logic [RING_WIDTH-1:0] header;
    header = {kind, 4'(node), 6'b101001, address};
    returned.delete();
    send_flits(header, data);
    repeat (6) @(negedge ring_clk);
    check(returned.size() == 2, $sformatf("ring packet of %0d flits", returned.size()));
    if (returned.size() == 2) begin
      if (node < 2)
        check(returned[0] == {1'b1, kind[0], 4'd0, 6'b101001, address},
              $sformatf("response header %h", returned[0]));
      else
        check(returned[0] == {kind, 4'(node - 2), 6'b101001, address},
              $sformatf("passed header %h", returned[0]));
      answer = returned[1];
    end else begin
      answer = 'x;
    end
  endtask

  task automatic ring_read(input int node, input logic [3:0] address, input logic [RING_WIDTH-1:0] expected,
                           input string what);
    logic [RING_WIDTH-1:0] answer;
    ring_access(RING_READ, node, address, 16'h5a5a, answer);
    check(answer === expected, $sformatf("%s: read %h, expected %h", what, answer, expected));
  endtask

  task automatic ring_write(input int node, input logic [3:0] address, input logic [RING_WIDTH-1:0] data,
                            input logic [RING_WIDTH-1:0] expected, input string what);
    logic [RING_WIDTH-1:0] answer;
    ring_access(RING_WRITE, node, address, data, answer);
    check(answer === expected, $sformatf("%s: write answer %h, expected %h", what, answer, expected));
  endtask

  task automatic wait_clear_idle(input int node, input string what);
    logic [RING_WIDTH-1:0] answer;
    int polls = 0;
    do begin
      ring_access(RING_READ, node, TILE_CLEAR, 16'h0, answer);
      polls++;
    end while (answer != 16'h0 && polls < 20);
    check(answer == 16'h0, $sformatf("%s: clear handshake idle after %0d reads", what, polls));
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_in = 1'b1;
    repeat (cycles) @(negedge clk);
    rst_in = 1'b0;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_in = 1'b1;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_in = 1'b0;
  endtask

  task automatic parity_error_tile0();
    send_weight(64, 5, 9);
    end_products();
    check_drain(1'b1, "weight with parity errors");
    repeat (40) @(negedge ring_clk);
  endtask

  // tests
  initial begin : run
    logic [RING_WIDTH-1:0] answer;
    bit acknowledge_seen;
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    idle_operands();
    repeat (20) @(negedge clk);
    rst_in = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_in = 1'b0;
    repeat (10) @(negedge ring_clk);
    drained[0].delete();
    drained[1].delete();

    // register reset values and the ring path
    for (int node = 0; node < 2; node++) begin
      ring_read(node, TILE_ENABLE, 16'h0001, "ENABLE after reset");
      ring_read(node, TILE_STATUS, 16'h0000, "STATUS after reset");
      ring_read(node, TILE_CLEAR, 16'h0000, "CLEAR after reset");
      ring_read(node, 4'h7, 16'h0000, "unmapped address");
      ring_write(node, 4'h9, 16'hffff, 16'h0000, "write to an unmapped address");
    end
    ring_access(RING_READ, 5, TILE_STATUS, 16'h1234, answer);
    check(answer == 16'h1234, "request past the last node keeps its data");
    ring_access(RING_READ_RESPONSE, 0, TILE_STATUS, 16'hbeef, answer);
    check(answer == 16'hbeef, "a response passes unchanged");

    // two packets with no gap: a write, then a read of the same register
    returned.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {RING_WRITE, 4'd1, 6'd0, TILE_ENABLE};
    @(negedge ring_clk);
    ring_in_data = 16'h0000;
    @(negedge ring_clk);
    ring_in_data = {RING_READ, 4'd1, 6'd0, TILE_ENABLE};
    @(negedge ring_clk);
    ring_in_data = 16'hffff;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (6) @(negedge ring_clk);
    check(returned.size() == 4 && returned[0] == {RING_WRITE_RESPONSE, 4'd0, 6'd0, TILE_ENABLE}
          && returned[1] == 16'h0000 && returned[2] == {RING_READ_RESPONSE, 4'd0, 6'd0, TILE_ENABLE}
          && returned[3] == 16'h0000, "packets with no gap served in order");
    ring_write(1, TILE_ENABLE, 16'h0001, 16'h0001, "ENABLE restored");
    $display("test ring_reset_values done");

    // one weight, then two weights back to back
    send_weight(192, -1, -1);
    end_products();
    check_drain(1'b1, "weight of 192 products");
    check(!$isunknown({drain_valid, ring_out_valid, a2_ctrl, rst2, ring_rst2}), "control outputs known");
    fork
      begin
        send_weight(128, -1, -1);
        send_weight(64, -1, -1);
        end_products();
      end
      begin
        repeat (131) @(negedge clk);
        check(u_tile0.shadow_load == 1'b1, "shadow load three cycles after the last product");
      end
    join
    check_drain(1'b1, "two weights back to back");
    ring_read(0, TILE_STATUS, 16'h0000, "no parity error on good operands");
    ring_read(1, TILE_STATUS, 16'h0000, "no parity error on good operands");
    $display("test products done");

    // enable: a write during a tile applies from the next tile
    fork
      begin
        send_weight(192, -1, -1);
        send_weight(64, -1, -1);
        end_products();
      end
      begin
        repeat (20) @(negedge clk);
        ring_write(1, TILE_ENABLE, 16'hfffe, 16'h0000, "ENABLE write 0");
      end
    join
    check_drain(1'b1, "tile that started enabled");
    send_weight(64, -1, -1);
    end_products();
    check_drain(1'b0, "tile that started disabled drains zeros");
    check(u_tile1.row_clk === '0, "disabled tile keeps its row clocks stopped");
    ring_read(1, TILE_ENABLE, 16'h0000, "ENABLE reads 0");
    ring_write(1, TILE_ENABLE, 16'h0001, 16'h0001, "ENABLE write 1");
    send_weight(64, -1, -1);
    end_products();
    check_drain(1'b1, "tile enabled again");
    $display("test enable done");

    // parity: A errors reach both tiles, B errors only tile 0, idle cycles are not checked
    @(negedge clk);
    a_parity = 8'hff;
    b0_parity = 4'hf;
    @(negedge clk);
    idle_operands();
    repeat (40) @(negedge ring_clk);
    ring_read(0, TILE_STATUS, 16'h0000, "parity not checked while idle");
    parity_error_tile0();
    ring_read(0, TILE_STATUS, 16'h0003, "tile 0 sees A and B parity errors");
    ring_read(1, TILE_STATUS, 16'h0001, "tile 1 sees the A parity error only");
    $display("test parity done");

    // clear handshake
    ring_write(0, TILE_CLEAR, 16'h0001, 16'h0001, "CLEAR request raised");
    wait_clear_idle(0, "clear");
    ring_read(0, TILE_STATUS, 16'h0000, "STATUS cleared");
    ring_read(1, TILE_STATUS, 16'h0001, "other tile keeps its status");
    $display("test clear done");

    // writes during a clear: ignored while request or acknowledge reads 1
    returned.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    for (int packet = 0; packet < 8; packet++) begin
      ring_in_data = {RING_WRITE, 4'd0, 6'd0, TILE_CLEAR};
      @(negedge ring_clk);
      ring_in_data = 16'h0001;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    repeat (6) @(negedge ring_clk);
    check(returned.size() == 16, "eight CLEAR writes with no gap");
    acknowledge_seen = 1'b0;
    begin
      for (int packet = 0; packet < 8 && 2 * packet + 1 < returned.size(); packet++) begin
        check(returned[2 * packet + 1] inside {16'h0001, 16'h0002},
              $sformatf("CLEAR answer %h during a clear", returned[2 * packet + 1]));
        if (returned[2 * packet + 1] == 16'h0002)
          acknowledge_seen = 1'b1;
      end
      check(acknowledge_seen, "a write met the acknowledge phase");
    end
    wait_clear_idle(0, "clear after repeated writes");
    $display("test clear_busy done");

    // an event in the cycle of the clear is kept
    fork
      ring_write(0, TILE_CLEAR, 16'h0001, 16'h0001, "CLEAR of tile 0");
      begin
        wait (u_tile0.u_ring.u_status.u_request_sync.meta === 1'b1);
        @(negedge clk);
        check(u_tile0.u_ring.u_status.request === 1'b0, "clear is one cycle ahead");
        a_ctrl = 3'b001;
        a_data = '0;
        a_parity = 8'h01;
        b0_data = '0;
        b0_parity = '0;
        b1_next = '0;
        b1_parity_next = '0;
        @(negedge clk);
        idle_operands();
        check(u_tile0.u_ring.u_status.clear === 1'b1, "event lands in the clear cycle");
      end
    join
    wait_clear_idle(0, "clear with an event");
    ring_read(0, TILE_STATUS, 16'h0001, "event in the clear cycle kept");
    $display("test clear_event done");

    // core reset in the middle of a clear
    parity_error_tile0();
    ring_write(0, TILE_CLEAR, 16'h0001, 16'h0001, "CLEAR before a core reset");
    core_reset(48);
    wait_clear_idle(0, "clear cut by a core reset");
    ring_read(0, TILE_STATUS, 16'h0000, "STATUS after a core reset");
    parity_error_tile0();
    ring_read(0, TILE_STATUS, 16'h0003, "status set again");
    ring_write(0, TILE_CLEAR, 16'h0001, 16'h0001, "CLEAR after a core reset");
    wait_clear_idle(0, "clear after a core reset");
    ring_read(0, TILE_STATUS, 16'h0000, "STATUS cleared after a core reset");
    $display("test clear_core_reset done");

    // ring reset in the middle of a clear, and a packet in the first cycle after it
    parity_error_tile0();
    ring_write(0, TILE_ENABLE, 16'h0000, 16'h0000, "ENABLE 0 before a ring reset");
    ring_write(0, TILE_CLEAR, 16'h0001, 16'h0001, "CLEAR before a ring reset");
    @(negedge ring_clk);
    ring_rst_in = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_in = 1'b0;
    ring_in_data = {RING_READ, 4'd0, 6'd0, TILE_ENABLE};
    ring_in_valid = 1'b1;
    returned.delete();
    @(negedge ring_clk);
    ring_in_data = 16'h0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (6) @(negedge ring_clk);
    check(returned.size() == 2 && returned[1] == 16'h0001, "packet in the first cycle after a ring reset");
    wait_clear_idle(0, "clear cut by a ring reset");
    parity_error_tile0();
    ring_write(0, TILE_CLEAR, 16'h0001, 16'h0001, "CLEAR after a ring reset");
    wait_clear_idle(0, "clear after a ring reset");
    ring_read(0, TILE_STATUS, 16'h0000, "STATUS cleared after a ring reset");
    $display("test clear_ring_reset done");

    // a ring reset that cuts a packet in the back path drops its data flit
    returned.delete();
    fork
      send_flits({RING_READ, 4'd1, 6'd0, TILE_ENABLE}, 16'h0);
      begin
        repeat (4) @(negedge ring_clk);
        ring_rst_in = 1'b1;
        repeat (4) @(negedge ring_clk);
        ring_rst_in = 1'b0;
      end
    join
    repeat (8) @(negedge ring_clk);
    check(returned.size() == 1, $sformatf("%0d flits of a packet cut by a ring reset", returned.size()));
    ring_read(1, TILE_ENABLE, 16'h0001, "ring answers after the cut");
    returned.delete();
    fork
      send_flits({RING_READ, 4'd1, 6'd0, TILE_ENABLE}, 16'h0);
      begin
        repeat (2) @(negedge ring_clk);
        ring_rst_in = 1'b1;
        repeat (4) @(negedge ring_clk);
        ring_rst_in = 1'b0;
      end
    join
    repeat (8) @(negedge ring_clk);
    check(returned.size() == 0, $sformatf("%0d flits of a packet cut in the first node", returned.size()));
    $display("test ring_reset_traffic done");

    $display("unit: %0d passed, %0d failed", checks - failures, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin : watchdog
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
