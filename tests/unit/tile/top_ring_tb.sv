module top_ring_tb;
  import gemm_pkg::*;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst = 1'b1;
  logic ring_rst_n = 1'b0;
  logic [RING_WIDTH-1:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [RING_WIDTH-1:0] ring_out_data;
  logic ring_out_valid;
  logic parity_test;
  logic protocol_event = 1'b0;
  logic invalid_event = 1'b0;
  logic overflow_event = 1'b0;

  // node chain: index 4r + c is tile (r, c)
  logic [RING_WIDTH-1:0] forward_data [ARRAY_ROWS][ARRAY_COLS+1];
  logic forward_valid [ARRAY_ROWS][ARRAY_COLS+1];
  logic [RING_WIDTH-1:0] back_data [ARRAY_ROWS][ARRAY_COLS+1];
  logic back_valid [ARRAY_ROWS][ARRAY_COLS+1];
  logic reset_chain [ARRAY_ROWS][ARRAY_COLS+1];
  logic enable [ARRAY_ROWS][ARRAY_COLS];

  always #0.4445 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  gemm_top_ring dut (
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .clk(clk), .rst(rst), .scan_en(1'b0),
    .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid),
    .row0_ring_data(forward_data[0][0]), .row0_ring_valid(forward_valid[0][0]),
    .row1_back_data(back_data[1][0]), .row1_back_valid(back_valid[1][0]),
    .row0_ring_rst(reset_chain[0][0]), .row1_ring_rst(reset_chain[1][0]),
    .parity_test(parity_test),
    .protocol_event(protocol_event), .invalid_event(invalid_event), .overflow_event(overflow_event)
  );

  for (genvar r = 0; r < ARRAY_ROWS; r++) begin : g_row
    for (genvar c = 0; c < ARRAY_COLS; c++) begin : g_col
      gemm_tile_ring u_ring (
        .ring_clk(ring_clk), .ring_rst_in(reset_chain[r][c]), .ring_rst_out(reset_chain[r][c+1]),
        .scan_en(1'b0),
        .ring_in_data(forward_data[r][c]), .ring_in_valid(forward_valid[r][c]),
        .ring_out_data(forward_data[r][c+1]), .ring_out_valid(forward_valid[r][c+1]),
        .ring_back_in_data(back_data[r][c+1]), .ring_back_in_valid(back_valid[r][c+1]),
        .ring_back_out_data(back_data[r][c]), .ring_back_out_valid(back_valid[r][c]),
        .clk(clk), .rst(rst), .a_parity_error(1'b0), .b_parity_error(1'b0), .enable(enable[r][c])
      );
    end
    assign back_data[r][ARRAY_COLS] = forward_data[r][ARRAY_COLS];
    assign back_valid[r][ARRAY_COLS] = forward_valid[r][ARRAY_COLS];
  end

  // tile (0, 0) back path feeds tile (1, 0)
  assign forward_data[1][0] = back_data[0][0];
  assign forward_valid[1][0] = back_valid[0][0];

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // ring monitor with arrival cycle
  logic [RING_WIDTH-1:0] returned [$];
  int arrival [$];
  int ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
  end

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      returned.push_back(ring_out_data);
      arrival.push_back(ring_cycle);
    end
  end

  task automatic ring_access(input logic [1:0] kind, input int node, input logic [3:0] address,
                             input logic [RING_WIDTH-1:0] data, output logic [RING_WIDTH-1:0] answer);
    int sent;
    returned.delete();
    arrival.delete();
    @(negedge ring_clk);
    ring_in_data = {kind, 4'(node), 6'b010110, address};
    ring_in_valid = 1'b1;
    sent = ring_cycle;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (22) @(negedge ring_clk);
    check(returned.size() == 2, $sformatf("packet to node %0d: %0d flits", node, returned.size()));
    if (returned.size() == 2) begin
      check(arrival[0] - sent == 19, $sformatf("ring latency %0d", arrival[0] - sent));
      if (node < RING_NODES)
        check(returned[0] == {1'b1, kind[0], 4'd0, 6'b010110, address},
              $sformatf("response header %h", returned[0]));
      else
        check(returned[0] == {kind, 4'(node - RING_NODES), 6'b010110, address},
              $sformatf("passed header %h", returned[0]));
      answer = returned[1];
    end else begin
      answer = 'x;
    end
  endtask

  task automatic expect_read(input int node, input logic [3:0] address, input logic [RING_WIDTH-1:0] expected,
                             input string what);
    logic [RING_WIDTH-1:0] answer;
    ring_access(RING_READ, node, address, 16'hc3c3, answer);
    check(answer === expected, $sformatf("%s: read %h, expected %h", what, answer, expected));
  endtask

  task automatic expect_write(input int node, input logic [3:0] address, input logic [RING_WIDTH-1:0] data,
                              input logic [RING_WIDTH-1:0] expected, input string what);
    logic [RING_WIDTH-1:0] answer;
    ring_access(RING_WRITE, node, address, data, answer);
    check(answer === expected, $sformatf("%s: answer %h, expected %h", what, answer, expected));
  endtask

  initial begin : run
    logic [RING_WIDTH-1:0] answer;
    int polls;
    repeat (48) @(negedge clk);
    rst = 1'b0;
    repeat (16) @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // a packet in the first ring_clk cycle after the reset
    expect_read(0, TOP_ID, ENGINE_ID, "ID right after reset");
    expect_read(0, TOP_CONFIG, 16'h0000, "CONFIG after reset");
    expect_read(0, TOP_STATUS, 16'h0000, "STATUS after reset");
    expect_read(0, TOP_CLEAR, 16'h0000, "CLEAR after reset");
    expect_read(0, 4'h4, 16'h0000, "unmapped top address");
    for (int node = 1; node < RING_NODES; node++)
      expect_read(node, TILE_ENABLE, 16'h0001, $sformatf("node %0d ENABLE after reset", node));
    expect_read(11, TILE_ENABLE, 16'hc3c3, "request past node 8");

    // enables reach their own tile only
    expect_write(6, TILE_ENABLE, 16'h0000, 16'h0000, "disable node 6");
    repeat (4) @(negedge ring_clk);
    check(enable[1][1] === 1'b0 && enable[0][1] === 1'b1, "node 6 is tile (1, 1)");
    expect_write(6, TILE_ENABLE, 16'h0001, 16'h0001, "enable node 6");

    // configuration
    expect_write(0, TOP_CONFIG, 16'hffff, 16'h0001, "CONFIG write");
    repeat (2) @(negedge ring_clk);
    check(parity_test === 1'b1, "parity_test follows CONFIG");
    expect_write(0, TOP_ID, 16'h1234, ENGINE_ID, "ID is read-only");

    // status and clear
    @(negedge clk);
    protocol_event = 1'b1;
    @(negedge clk);
    protocol_event = 1'b0;
    overflow_event = 1'b1;
    @(negedge clk);
    overflow_event = 1'b0;
    repeat (4) @(negedge ring_clk);
    expect_read(0, TOP_STATUS, 16'h0005, "protocol and overflow sticky");
    expect_write(0, TOP_CLEAR, 16'h0001, 16'h0001, "CLEAR request");
    polls = 0;
    do begin
      ring_access(RING_READ, 0, TOP_CLEAR, 16'h0, answer);
      polls++;
    end while (answer != 16'h0 && polls < 10);
    check(answer == 16'h0, "clear handshake idle");
    expect_read(0, TOP_STATUS, 16'h0000, "STATUS cleared");

    // ring reset alone: CONFIG returns to 0, status survives
    @(negedge clk);
    invalid_event = 1'b1;
    @(negedge clk);
    invalid_event = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (16) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    expect_read(0, TOP_CONFIG, 16'h0000, "CONFIG after a ring reset");
    expect_read(0, TOP_STATUS, 16'h0002, "status kept over a ring reset");
    repeat (4) @(negedge ring_clk);
    check(parity_test === 1'b0, "parity_test after a ring reset");

    // a ring reset while a packet leaves drops it at the exit register
    returned.delete();
    fork
      begin
        @(negedge ring_clk);
        ring_in_data = {RING_READ, 4'd0, 6'd0, TOP_ID};
        ring_in_valid = 1'b1;
        @(negedge ring_clk);
        ring_in_data = 16'h0;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
      begin
        repeat (17) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (16) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge ring_clk);
    check(returned.size() == 0, $sformatf("%0d flits left the ring during its reset", returned.size()));
    expect_read(0, TOP_ID, ENGINE_ID, "ID after the cut");

    // core reset alone clears the status
    @(negedge clk);
    rst = 1'b1;
    repeat (48) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge ring_clk);
    expect_read(0, TOP_STATUS, 16'h0000, "STATUS after a core reset");

    $display("unit: %0d passed, %0d failed", checks - failures, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin : watchdog
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
