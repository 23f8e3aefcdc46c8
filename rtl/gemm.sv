module gemm
  import gemm_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [255:0]  op_tdata,
  input  logic          op_tvalid,
  input  logic          op_tlast,
  output logic          op_tready,
  output logic [255:0]  res_tdata,
  output logic          res_tvalid,
  output logic          res_tlast,
  input  logic          res_tready,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [15:0]   ring_in_data,
  input  logic          ring_in_valid,
  output logic [15:0]   ring_out_data,
  output logic          ring_out_valid,
  input  logic          scan_en,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out,
  input  logic [2:0]    ring_scan_in,
  output logic [2:0]    ring_scan_out
);

  localparam int A_BITS = 8 * TILE_ROWS;
  localparam int B_BITS = 8 * TILE_COLS;

  // clk reset
  logic rst_n_synced;
  logic rst;
  logic row0_rst;
  logic row1_rst;

  gemm_sync u_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_synced)
  );

  always_ff @(posedge clk) begin
    rst <= ~rst_n_synced;
    row0_rst <= rst;
    row1_rst <= rst;
  end

  // load and raw memories
  logic                                        load_a_raw_ce;
  logic                                        load_b_raw_ce;
  logic [7:0]                                  load_raw_address;
  logic [255:0]                                load_raw_wdata;
  logic                                        tile_loaded;
  logic                                        raw_release;
  logic                                        bank_release;
  logic                                        release_bank;
  logic                                        load_protocol_event;
  logic                                        load_invalid_event;
  logic [1:0][RESULT_ROWS-1:0][EXP_WIDTH-1:0]  exp_a;
  logic [1:0][RESULT_COLS-1:0][EXP_WIDTH-1:0]  exp_b;
  logic [1:0][RESULT_ROWS-1:0]                 special_a;
  logic [1:0][RESULT_COLS-1:0]                 special_b;

  logic                                        split_a_raw_ce;
  logic                                        split_b_raw_ce;
  logic [7:0]                                  split_raw_address;
  logic [255:0]                                a_raw_rdata;
  logic [255:0]                                b_raw_rdata;

  gemm_load u_load (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .op_tdata(op_tdata),
    .op_tvalid(op_tvalid),
    .op_tlast(op_tlast),
    .op_tready(op_tready),
    .a_raw_ce(load_a_raw_ce),
    .b_raw_ce(load_b_raw_ce),
    .raw_address(load_raw_address),
    .raw_wdata(load_raw_wdata),
    .raw_release(raw_release),
    .bank_release(bank_release),
    .release_bank(release_bank),
    .tile_loaded(tile_loaded),
    .exp_a(exp_a),
    .exp_b(exp_b),
    .special_a(special_a),
    .special_b(special_b),
    .protocol_event(load_protocol_event),
    .invalid_event(load_invalid_event)
  );

  // The load writes and the splitter reads at different times, and each holds its
  // enables and address at zero while idle, so the two are merged by an OR.
  gemm_sram_256x256 u_a_raw (
    .clk(clk),
    .ce(load_a_raw_ce | split_a_raw_ce),
    .we(load_a_raw_ce),
    .addr(load_raw_address | split_raw_address),
    .wdata(load_raw_wdata),
    .rdata(a_raw_rdata)
  );

  gemm_sram_256x256 u_b_raw (
    .clk(clk),
    .ce(load_b_raw_ce | split_b_raw_ce),
    .we(load_b_raw_ce),
    .addr(load_raw_address | split_raw_address),
    .wdata(load_raw_wdata),
    .rdata(b_raw_rdata)
  );

  // splitter and slice memories
  logic                split_start;
  logic                split_bank;
  logic                split_done;
  logic [1:0]          split_slice_ce;
  logic [7:0]          split_slice_address;
  logic [1:0][127:0]   a_slice_wdata;
  logic [1:0][127:0]   b_slice_wdata;

  logic [1:0]          a_feed_ce;
  logic [7:0]          a_feed_address;
  logic [1:0][127:0]   a_slice_rdata;
  logic [1:0]          b_feed_ce;
  logic [7:0]          b_feed_address;
  logic [1:0][127:0]   b_slice_rdata;

  gemm_splitter u_splitter (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(split_start),
    .bank(split_bank),
    .exp_a(exp_a),
    .exp_b(exp_b),
    .a_raw_ce(split_a_raw_ce),
    .b_raw_ce(split_b_raw_ce),
    .raw_address(split_raw_address),
    .a_raw_rdata(a_raw_rdata),
    .b_raw_rdata(b_raw_rdata),
    .slice_ce(split_slice_ce),
    .slice_address(split_slice_address),
    .a_slice_wdata(a_slice_wdata),
    .b_slice_wdata(b_slice_wdata),
    .done(split_done)
  );

  // the splitter writes and the feeders read, never in the same cycle
  gemm_sram_256x128 u_a_slice_0 (
    .clk(clk),
    .ce(split_slice_ce[0] | a_feed_ce[0]),
    .we(split_slice_ce[0]),
    .addr(split_slice_address | a_feed_address),
    .wdata(a_slice_wdata[0]),
    .rdata(a_slice_rdata[0])
  );

  gemm_sram_256x128 u_a_slice_1 (
    .clk(clk),
    .ce(split_slice_ce[1] | a_feed_ce[1]),
    .we(split_slice_ce[1]),
    .addr(split_slice_address | a_feed_address),
    .wdata(a_slice_wdata[1]),
    .rdata(a_slice_rdata[1])
  );

  gemm_sram_256x128 u_b_slice_0 (
    .clk(clk),
    .ce(split_slice_ce[0] | b_feed_ce[0]),
    .we(split_slice_ce[0]),
    .addr(split_slice_address | b_feed_address),
    .wdata(b_slice_wdata[0]),
    .rdata(b_slice_rdata[0])
  );

  gemm_sram_256x128 u_b_slice_1 (
    .clk(clk),
    .ce(split_slice_ce[1] | b_feed_ce[1]),
    .we(split_slice_ce[1]),
    .addr(split_slice_address | b_feed_address),
    .wdata(b_slice_wdata[1]),
    .rdata(b_slice_rdata[1])
  );

  // feeders
  logic                     products_start;
  logic                     products_done;
  logic                     first_product;
  logic                     parity_test;
  logic [A_BITS-1:0]        a_row0_data;
  logic [TILE_ROWS-1:0]     a_row0_parity;
  logic [2:0]               a_row0_ctrl;
  logic [A_BITS-1:0]        a_row1_data;
  logic [TILE_ROWS-1:0]     a_row1_parity;
  logic [2:0]               a_row1_ctrl;
  logic [B_SLICE_BITS-1:0]  b_column_data;
  logic [RESULT_COLS-1:0]   b_column_parity;

  gemm_a_feeder u_a_feeder (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(products_start),
    .parity_test(parity_test),
    .slice_ce(a_feed_ce),
    .slice_address(a_feed_address),
    .slice_rdata(a_slice_rdata),
    .row0_data(a_row0_data),
    .row0_parity(a_row0_parity),
    .row0_ctrl(a_row0_ctrl),
    .row1_data(a_row1_data),
    .row1_parity(a_row1_parity),
    .row1_ctrl(a_row1_ctrl),
    .first_product(first_product),
    .done(products_done)
  );

  gemm_b_feeder u_b_feeder (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(products_start),
    .parity_test(parity_test),
    .slice_ce(b_feed_ce),
    .slice_address(b_feed_address),
    .slice_rdata(b_slice_rdata),
    .column_data(b_column_data),
    .column_parity(b_column_parity)
  );

  // B stages above tile columns 1 to 3; stage c holds columns c and beyond
  logic [3*B_BITS-1:0]     b_column1_data;
  logic [3*TILE_COLS-1:0]  b_column1_parity;
  logic [2*B_BITS-1:0]     b_column2_data;
  logic [2*TILE_COLS-1:0]  b_column2_parity;
  logic [B_BITS-1:0]       b_column3_data;
  logic [TILE_COLS-1:0]    b_column3_parity;

  always_ff @(posedge clk) begin
    b_column1_data <= b_column_data[4*B_BITS-1:B_BITS];
    b_column1_parity <= b_column_parity[4*TILE_COLS-1:TILE_COLS];
    b_column2_data <= b_column1_data[3*B_BITS-1:B_BITS];
    b_column2_parity <= b_column1_parity[3*TILE_COLS-1:TILE_COLS];
    b_column3_data <= b_column2_data[2*B_BITS-1:B_BITS];
    b_column3_parity <= b_column2_parity[2*TILE_COLS-1:TILE_COLS];
  end

  // control
  logic recombiner_done;
  logic rounder_start;
  logic rounder_bank;
  logic read_done;
  logic rounder_overflow_event;
  logic protocol_event;
  logic invalid_event;
  logic overflow_event;

  gemm_control u_control (
    .clk(clk),
    .rst(rst),
    .tile_loaded(tile_loaded),
    .split_done(split_done),
    .products_done(products_done),
    .recombiner_done(recombiner_done),
    .read_done(read_done),
    .load_protocol_event(load_protocol_event),
    .load_invalid_event(load_invalid_event),
    .rounder_overflow_event(rounder_overflow_event),
    .split_start(split_start),
    .split_bank(split_bank),
    .products_start(products_start),
    .rounder_start(rounder_start),
    .rounder_bank(rounder_bank),
    .raw_release(raw_release),
    .bank_release(bank_release),
    .release_bank(release_bank),
    .protocol_event(protocol_event),
    .invalid_event(invalid_event),
    .overflow_event(overflow_event)
  );

  // tile array wiring, index [row][column] is the tile's west or north input
  logic [A_BITS-1:0]     a_data         [ARRAY_ROWS][ARRAY_COLS+1];
  logic [TILE_ROWS-1:0]  a_parity       [ARRAY_ROWS][ARRAY_COLS+1];
  logic [2:0]            a_ctrl         [ARRAY_ROWS][ARRAY_COLS+1];
  logic [B_BITS-1:0]     b_data         [ARRAY_ROWS+1][ARRAY_COLS];
  logic [TILE_COLS-1:0]  b_parity       [ARRAY_ROWS+1][ARRAY_COLS];
  logic [63:0]           drain_data     [ARRAY_ROWS][ARRAY_COLS+1];
  logic [1:0]            drain_valid    [ARRAY_ROWS][ARRAY_COLS+1];
  logic                  tile_rst       [ARRAY_ROWS][ARRAY_COLS+1];
  logic                  tile_ring_rst  [ARRAY_ROWS][ARRAY_COLS+1];
  logic [15:0]           ring_data      [ARRAY_ROWS][ARRAY_COLS+1];
  logic                  ring_valid     [ARRAY_ROWS][ARRAY_COLS+1];
  logic [15:0]           back_data      [ARRAY_ROWS][ARRAY_COLS+1];
  logic                  back_valid     [ARRAY_ROWS][ARRAY_COLS+1];
  logic [3:0]            chain          [ARRAY_ROWS][ARRAY_COLS+1];
  logic                  ring_chain     [ARRAY_ROWS][ARRAY_COLS+1];

  assign a_data[0][0] = a_row0_data;
  assign a_parity[0][0] = a_row0_parity;
  assign a_ctrl[0][0] = a_row0_ctrl;
  assign a_data[1][0] = a_row1_data;
  assign a_parity[1][0] = a_row1_parity;
  assign a_ctrl[1][0] = a_row1_ctrl;

  assign b_data[0][0] = b_column_data[B_BITS-1:0];
  assign b_parity[0][0] = b_column_parity[TILE_COLS-1:0];
  assign b_data[0][1] = b_column1_data[B_BITS-1:0];
  assign b_parity[0][1] = b_column1_parity[TILE_COLS-1:0];
  assign b_data[0][2] = b_column2_data[B_BITS-1:0];
  assign b_parity[0][2] = b_column2_parity[TILE_COLS-1:0];
  assign b_data[0][3] = b_column3_data;
  assign b_parity[0][3] = b_column3_parity;

  assign tile_rst[0][0] = row0_rst;
  assign tile_rst[1][0] = row1_rst;
  // scan enable passes through each tile row
  logic scan_en_0_1;
  logic scan_en_0_2;
  logic scan_en_0_3;
  logic scan_en_1_1;
  logic scan_en_1_2;
  logic scan_en_1_3;

  // scan chains are stitched after synthesis; the top's own chains start empty
  assign chain[0][0] = scan_in[3:0];
  assign chain[1][0] = scan_in[7:4];
  assign ring_chain[0][0] = ring_scan_in[0];
  assign ring_chain[1][0] = ring_scan_in[1];
  assign scan_out = {4'b0000, chain[1][ARRAY_COLS], chain[0][ARRAY_COLS]};
  assign ring_scan_out = {1'b0, ring_chain[1][ARRAY_COLS], ring_chain[0][ARRAY_COLS]};

  // drain enters empty at the east edge
  for (genvar r = 0; r < ARRAY_ROWS; r++) begin : g_edge
    assign drain_data[r][ARRAY_COLS] = '0;
    assign drain_valid[r][ARRAY_COLS] = '0;
  end

  gemm_tile u_tile_0_0 (
    .clk(clk),
    .ring_clk(ring_clk),
    .a_in_data(a_data[0][0]),
    .a_in_parity(a_parity[0][0]),
    .a_in_ctrl(a_ctrl[0][0]),
    .a_out_data(a_data[0][1]),
    .a_out_parity(a_parity[0][1]),
    .a_out_ctrl(a_ctrl[0][1]),
    .b_in_data(b_data[0][0]),
    .b_in_parity(b_parity[0][0]),
    .b_out_data(b_data[1][0]),
    .b_out_parity(b_parity[1][0]),
    .drain_out_data(drain_data[0][0]),
    .drain_out_valid(drain_valid[0][0]),
    .drain_in_data(drain_data[0][1]),
    .drain_in_valid(drain_valid[0][1]),
    .rst_in(tile_rst[0][0]),
    .rst_out(tile_rst[0][1]),
    .ring_rst_in(tile_ring_rst[0][0]),
    .ring_rst_out(tile_ring_rst[0][1]),
    .ring_in_data(ring_data[0][0]),
    .ring_in_valid(ring_valid[0][0]),
    .ring_out_data(ring_data[0][1]),
    .ring_out_valid(ring_valid[0][1]),
    .ring_back_out_data(back_data[0][0]),
    .ring_back_out_valid(back_valid[0][0]),
    .ring_back_in_data(back_data[0][1]),
    .ring_back_in_valid(back_valid[0][1]),
    .scan_in(chain[0][0]),
    .scan_out(chain[0][1]),
    .ring_scan_in(ring_chain[0][0]),
    .ring_scan_out(ring_chain[0][1]),
    .scan_en_in(scan_en),
    .scan_en_out(scan_en_0_1)
  );

  gemm_tile u_tile_0_1 (
    .clk(clk),
    .ring_clk(ring_clk),
    .a_in_data(a_data[0][1]),
    .a_in_parity(a_parity[0][1]),
    .a_in_ctrl(a_ctrl[0][1]),
    .a_out_data(a_data[0][2]),
    .a_out_parity(a_parity[0][2]),
    .a_out_ctrl(a_ctrl[0][2]),
    .b_in_data(b_data[0][1]),
    .b_in_parity(b_parity[0][1]),
    .b_out_data(b_data[1][1]),
    .b_out_parity(b_parity[1][1]),
    .drain_out_data(drain_data[0][1]),
    .drain_out_valid(drain_valid[0][1]),
    .drain_in_data(drain_data[0][2]),
    .drain_in_valid(drain_valid[0][2]),
    .rst_in(tile_rst[0][1]),
    .rst_out(tile_rst[0][2]),
    .ring_rst_in(tile_ring_rst[0][1]),
    .ring_rst_out(tile_ring_rst[0][2]),
    .ring_in_data(ring_data[0][1]),
    .ring_in_valid(ring_valid[0][1]),
    .ring_out_data(ring_data[0][2]),
    .ring_out_valid(ring_valid[0][2]),
    .ring_back_out_data(back_data[0][1]),
    .ring_back_out_valid(back_valid[0][1]),
    .ring_back_in_data(back_data[0][2]),
    .ring_back_in_valid(back_valid[0][2]),
    .scan_in(chain[0][1]),
    .scan_out(chain[0][2]),
    .ring_scan_in(ring_chain[0][1]),
    .ring_scan_out(ring_chain[0][2]),
    .scan_en_in(scan_en_0_1),
    .scan_en_out(scan_en_0_2)
  );

  gemm_tile u_tile_0_2 (
    .clk(clk),
    .ring_clk(ring_clk),
    .a_in_data(a_data[0][2]),
    .a_in_parity(a_parity[0][2]),
    .a_in_ctrl(a_ctrl[0][2]),
    .a_out_data(a_data[0][3]),
    .a_out_parity(a_parity[0][3]),
    .a_out_ctrl(a_ctrl[0][3]),
    .b_in_data(b_data[0][2]),
    .b_in_parity(b_parity[0][2]),
    .b_out_data(b_data[1][2]),
    .b_out_parity(b_parity[1][2]),
    .drain_out_data(drain_data[0][2]),
    .drain_out_valid(drain_valid[0][2]),
    .drain_in_data(drain_data[0][3]),
    .drain_in_valid(drain_valid[0][3]),
    .rst_in(tile_rst[0][2]),
    .rst_out(tile_rst[0][3]),
    .ring_rst_in(tile_ring_rst[0][2]),
    .ring_rst_out(tile_ring_rst[0][3]),
    .ring_in_data(ring_data[0][2]),
    .ring_in_valid(ring_valid[0][2]),
    .ring_out_data(ring_data[0][3]),
    .ring_out_valid(ring_valid[0][3]),
    .ring_back_out_data(back_data[0][2]),
    .ring_back_out_valid(back_valid[0][2]),
    .ring_back_in_data(back_data[0][3]),
    .ring_back_in_valid(back_valid[0][3]),
    .scan_in(chain[0][2]),
    .scan_out(chain[0][3]),
    .ring_scan_in(ring_chain[0][2]),
    .ring_scan_out(ring_chain[0][3]),
    .scan_en_in(scan_en_0_2),
    .scan_en_out(scan_en_0_3)
  );

  gemm_tile u_tile_0_3 (
    .clk(clk),
    .ring_clk(ring_clk),
    .a_in_data(a_data[0][3]),
    .a_in_parity(a_parity[0][3]),
    .a_in_ctrl(a_ctrl[0][3]),
    .a_out_data(a_data[0][4]),
    .a_out_parity(a_parity[0][4]),
    .a_out_ctrl(a_ctrl[0][4]),
    .b_in_data(b_data[0][3]),
    .b_in_parity(b_parity[0][3]),
    .b_out_data(b_data[1][3]),
    .b_out_parity(b_parity[1][3]),
    .drain_out_data(drain_data[0][3]),
    .drain_out_valid(drain_valid[0][3]),
    .drain_in_data(drain_data[0][4]),
    .drain_in_valid(drain_valid[0][4]),
    .rst_in(tile_rst[0][3]),
    .rst_out(tile_rst[0][4]),
    .ring_rst_in(tile_ring_rst[0][3]),
    .ring_rst_out(tile_ring_rst[0][4]),
    .ring_in_data(ring_data[0][3]),
    .ring_in_valid(ring_valid[0][3]),
    .ring_out_data(ring_data[0][4]),
    .ring_out_valid(ring_valid[0][4]),
    .ring_back_out_data(back_data[0][3]),
    .ring_back_out_valid(back_valid[0][3]),
    .ring_back_in_data(ring_data[0][4]),
    .ring_back_in_valid(ring_valid[0][4]),
    .scan_in(chain[0][3]),
    .scan_out(chain[0][4]),
    .ring_scan_in(ring_chain[0][3]),
    .ring_scan_out(ring_chain[0][4]),
    .scan_en_in(scan_en_0_3),
    .scan_en_out()
  );

  gemm_tile u_tile_1_0 (
    .clk(clk),
    .ring_clk(ring_clk),
    .a_in_data(a_data[1][0]),
    .a_in_parity(a_parity[1][0]),
    .a_in_ctrl(a_ctrl[1][0]),
    .a_out_data(a_data[1][1]),
    .a_out_parity(a_parity[1][1]),
    .a_out_ctrl(a_ctrl[1][1]),
    .b_in_data(b_data[1][0]),
    .b_in_parity(b_parity[1][0]),
    .b_out_data(b_data[2][0]),
    .b_out_parity(b_parity[2][0]),
    .drain_out_data(drain_data[1][0]),
    .drain_out_valid(drain_valid[1][0]),
    .drain_in_data(drain_data[1][1]),
    .drain_in_valid(drain_valid[1][1]),
    .rst_in(tile_rst[1][0]),
    .rst_out(tile_rst[1][1]),
    .ring_rst_in(tile_ring_rst[1][0]),
    .ring_rst_out(tile_ring_rst[1][1]),
    .ring_in_data(back_data[0][0]),
    .ring_in_valid(back_valid[0][0]),
    .ring_out_data(ring_data[1][1]),
    .ring_out_valid(ring_valid[1][1]),
    .ring_back_out_data(back_data[1][0]),
    .ring_back_out_valid(back_valid[1][0]),
    .ring_back_in_data(back_data[1][1]),
    .ring_back_in_valid(back_valid[1][1]),
    .scan_in(chain[1][0]),
    .scan_out(chain[1][1]),
    .ring_scan_in(ring_chain[1][0]),
    .ring_scan_out(ring_chain[1][1]),
    .scan_en_in(scan_en),
    .scan_en_out(scan_en_1_1)
  );

  gemm_tile u_tile_1_1 (
    .clk(clk),
    .ring_clk(ring_clk),
    .a_in_data(a_data[1][1]),
    .a_in_parity(a_parity[1][1]),
    .a_in_ctrl(a_ctrl[1][1]),
    .a_out_data(a_data[1][2]),
    .a_out_parity(a_parity[1][2]),
    .a_out_ctrl(a_ctrl[1][2]),
    .b_in_data(b_data[1][1]),
    .b_in_parity(b_parity[1][1]),
    .b_out_data(b_data[2][1]),
    .b_out_parity(b_parity[2][1]),
    .drain_out_data(drain_data[1][1]),
    .drain_out_valid(drain_valid[1][1]),
    .drain_in_data(drain_data[1][2]),
    .drain_in_valid(drain_valid[1][2]),
    .rst_in(tile_rst[1][1]),
    .rst_out(tile_rst[1][2]),
    .ring_rst_in(tile_ring_rst[1][1]),
    .ring_rst_out(tile_ring_rst[1][2]),
    .ring_in_data(ring_data[1][1]),
    .ring_in_valid(ring_valid[1][1]),
    .ring_out_data(ring_data[1][2]),
    .ring_out_valid(ring_valid[1][2]),
    .ring_back_out_data(back_data[1][1]),
    .ring_back_out_valid(back_valid[1][1]),
    .ring_back_in_data(back_data[1][2]),
    .ring_back_in_valid(back_valid[1][2]),
    .scan_in(chain[1][1]),
    .scan_out(chain[1][2]),
    .ring_scan_in(ring_chain[1][1]),
    .ring_scan_out(ring_chain[1][2]),
    .scan_en_in(scan_en_1_1),
    .scan_en_out(scan_en_1_2)
  );

  gemm_tile u_tile_1_2 (
    .clk(clk),
    .ring_clk(ring_clk),
    .a_in_data(a_data[1][2]),
    .a_in_parity(a_parity[1][2]),
    .a_in_ctrl(a_ctrl[1][2]),
    .a_out_data(a_data[1][3]),
    .a_out_parity(a_parity[1][3]),
    .a_out_ctrl(a_ctrl[1][3]),
    .b_in_data(b_data[1][2]),
    .b_in_parity(b_parity[1][2]),
    .b_out_data(b_data[2][2]),
    .b_out_parity(b_parity[2][2]),
    .drain_out_data(drain_data[1][2]),
    .drain_out_valid(drain_valid[1][2]),
    .drain_in_data(drain_data[1][3]),
    .drain_in_valid(drain_valid[1][3]),
    .rst_in(tile_rst[1][2]),
    .rst_out(tile_rst[1][3]),
    .ring_rst_in(tile_ring_rst[1][2]),
    .ring_rst_out(tile_ring_rst[1][3]),
    .ring_in_data(ring_data[1][2]),
    .ring_in_valid(ring_valid[1][2]),
    .ring_out_data(ring_data[1][3]),
    .ring_out_valid(ring_valid[1][3]),
    .ring_back_out_data(back_data[1][2]),
    .ring_back_out_valid(back_valid[1][2]),
    .ring_back_in_data(back_data[1][3]),
    .ring_back_in_valid(back_valid[1][3]),
    .scan_in(chain[1][2]),
    .scan_out(chain[1][3]),
    .ring_scan_in(ring_chain[1][2]),
    .ring_scan_out(ring_chain[1][3]),
    .scan_en_in(scan_en_1_2),
    .scan_en_out(scan_en_1_3)
  );

  gemm_tile u_tile_1_3 (
    .clk(clk),
    .ring_clk(ring_clk),
    .a_in_data(a_data[1][3]),
    .a_in_parity(a_parity[1][3]),
    .a_in_ctrl(a_ctrl[1][3]),
    .a_out_data(a_data[1][4]),
    .a_out_parity(a_parity[1][4]),
    .a_out_ctrl(a_ctrl[1][4]),
    .b_in_data(b_data[1][3]),
    .b_in_parity(b_parity[1][3]),
    .b_out_data(b_data[2][3]),
    .b_out_parity(b_parity[2][3]),
    .drain_out_data(drain_data[1][3]),
    .drain_out_valid(drain_valid[1][3]),
    .drain_in_data(drain_data[1][4]),
    .drain_in_valid(drain_valid[1][4]),
    .rst_in(tile_rst[1][3]),
    .rst_out(tile_rst[1][4]),
    .ring_rst_in(tile_ring_rst[1][3]),
    .ring_rst_out(tile_ring_rst[1][4]),
    .ring_in_data(ring_data[1][3]),
    .ring_in_valid(ring_valid[1][3]),
    .ring_out_data(ring_data[1][4]),
    .ring_out_valid(ring_valid[1][4]),
    .ring_back_out_data(back_data[1][3]),
    .ring_back_out_valid(back_valid[1][3]),
    .ring_back_in_data(ring_data[1][4]),
    .ring_back_in_valid(ring_valid[1][4]),
    .scan_in(chain[1][3]),
    .scan_out(chain[1][4]),
    .ring_scan_in(ring_chain[1][3]),
    .ring_scan_out(ring_chain[1][4]),
    .scan_en_in(scan_en_1_3),
    .scan_en_out()
  );

  // recombiner and sum memories
  logic [3:0]         sum_read_enable;
  logic [3:0][5:0]    sum_read_address;
  logic [3:0][127:0]  sum_read_data;

  gemm_recombiner u_recombiner (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(first_product),
    .row0_drain_data(drain_data[0][0]),
    .row0_drain_valid(drain_valid[0][0]),
    .row1_drain_data(drain_data[1][0]),
    .row1_drain_valid(drain_valid[1][0]),
    .done(recombiner_done),
    .read_enable(sum_read_enable),
    .read_address(sum_read_address),
    .read_data(sum_read_data)
  );

  // rounder and result stream
  gemm_rounder u_rounder (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(rounder_start),
    .bank(rounder_bank),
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
    .overflow_event(rounder_overflow_event)
  );

  // register ring
  gemm_top_ring u_top_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .row0_ring_data(ring_data[0][0]),
    .row0_ring_valid(ring_valid[0][0]),
    .row1_back_data(back_data[1][0]),
    .row1_back_valid(back_valid[1][0]),
    .row0_ring_rst(tile_ring_rst[0][0]),
    .row1_ring_rst(tile_ring_rst[1][0]),
    .parity_test(parity_test),
    .protocol_event(protocol_event),
    .invalid_event(invalid_event),
    .overflow_event(overflow_event)
  );

endmodule
