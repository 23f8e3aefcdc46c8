module gemm_tile
  import gemm_pkg::*;
(
  // west
  input  logic [8*TILE_ROWS-1:0] a_in_data,
  input  logic [TILE_ROWS-1:0] a_in_parity,
  input  logic [2:0] a_in_ctrl,
  output logic [63:0] drain_out_data,
  output logic [1:0] drain_out_valid,
  input  logic rst_in,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  input  logic ring_in_valid,
  input  logic ring_rst_in,
  output logic [RING_WIDTH-1:0] ring_back_out_data,
  output logic ring_back_out_valid,
  input  logic [3:0] scan_in,
  input  logic ring_scan_in,
  input  logic scan_en_in,

  // east
  output logic [8*TILE_ROWS-1:0] a_out_data,
  output logic [TILE_ROWS-1:0] a_out_parity,
  output logic [2:0] a_out_ctrl,
  input  logic [63:0] drain_in_data,
  input  logic [1:0] drain_in_valid,
  output logic rst_out,
  output logic [RING_WIDTH-1:0] ring_out_data,
  output logic ring_out_valid,
  output logic ring_rst_out,
  input  logic [RING_WIDTH-1:0] ring_back_in_data,
  input  logic ring_back_in_valid,
  output logic [3:0] scan_out,
  output logic ring_scan_out,
  output logic scan_en_out,

  // north
  input  logic [8*TILE_COLS-1:0] b_in_data,
  input  logic [TILE_COLS-1:0] b_in_parity,
  input  logic clk,
  input  logic ring_clk,

  // south
  output logic [8*TILE_COLS-1:0] b_out_data,
  output logic [TILE_COLS-1:0] b_out_parity
);

  localparam int POSITIONS = 2 * TILE_ROWS;

  logic rst;
  logic [8*TILE_ROWS-1:0] a_data;
  logic [TILE_ROWS-1:0] a_parity;
  logic a_valid;
  logic a_first;
  logic a_last;
  logic [8*TILE_COLS-1:0] b_data;
  logic [TILE_COLS-1:0] b_parity;
  logic [TILE_ROWS-1:0] a_byte_error;
  logic [TILE_COLS-1:0] b_byte_error;
  logic a_parity_error;
  logic b_parity_error;
  logic enable;
  logic start;
  logic product_enable;
  logic tile_enable;
  logic product_valid;
  logic product_last;
  logic shadow_load;
  logic row_enable;
  logic [TILE_ROWS-1:0] row_clk;
  logic [1:0] lane_clk;
  logic [1:0] lane_shift;
  logic [1:0][POSITIONS-1:0][ACC_WIDTH-1:0] lane_shadow;
  logic [1:0][POSITIONS-1:0][ACC_WIDTH-1:0] lane_next;

  // reset hop
  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  assign rst_out = rst;

  // edge registers
  always_ff @(posedge clk) begin
    a_data <= a_in_data;
    a_parity <= a_in_parity;
    b_data <= b_in_data;
    b_parity <= b_in_parity;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_last <= 1'b0;
    end else begin
      a_valid <= a_in_ctrl[0];
      a_first <= a_in_ctrl[1];
      a_last <= a_in_ctrl[2];
    end
  end

  assign a_out_data = a_data;
  assign a_out_parity = a_parity;
  assign a_out_ctrl = {a_last, a_first, a_valid};
  assign b_out_data = b_data;
  assign b_out_parity = b_parity;

  // parity check
  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_a_parity
    assign a_byte_error[row] = a_parity[row] ^ (^a_data[8*row +: 8]);
  end

  for (genvar col = 0; col < TILE_COLS; col++) begin : g_b_parity
    assign b_byte_error[col] = b_parity[col] ^ (^b_data[8*col +: 8]);
  end

  assign a_parity_error = a_valid & (|a_byte_error);
  assign b_parity_error = a_valid & (|b_byte_error);

  // enable and control pipeline
  assign start = a_valid & a_first & ~product_valid;

  always_comb begin
    if (start)
      product_enable = enable;
    else
      product_enable = tile_enable;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_enable <= 1'b1;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      shadow_load <= 1'b0;
    end else begin
      tile_enable <= product_enable;
      product_valid <= a_valid;
      product_last <= a_valid & a_last;
      shadow_load <= product_last;
    end
  end

  // mac rows
  assign row_enable = rst | (a_valid & product_enable) | (product_valid & tile_enable);

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
    gemm_clock_gate u_gate (
      .clk(clk),
      .enable(row_enable),
      .test_enable(scan_en_in),
      .gated_clk(row_clk[row])
    );

    for (genvar col = 0; col < TILE_COLS; col++) begin : g_col
      gemm_mac_cell u_cell (
        .clk(row_clk[row]),
        .lane_clk(lane_clk[col / 2]),
        .rst(rst),
        .a(a_data[8*row +: 8]),
        .b(b_data[8*col +: 8]),
        .first(a_first),
        .enable(tile_enable),
        .shadow_load(shadow_load),
        .shadow_shift(lane_shift[col / 2]),
        .shadow_in(lane_next[col / 2][2*row + col % 2]),
        .shadow(lane_shadow[col / 2][2*row + col % 2])
      );
    end
  end

  // drain lanes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [POSITIONS-1:0] valid;
    logic hop_valid;
    logic [ACC_WIDTH-1:0] hop;

    assign lane_shift[lane] = (|valid) | hop_valid;

    // the hop register runs on the free clock, so drain_in meets a plain register at the seam
    always_ff @(posedge clk) begin
      hop <= drain_in_data[ACC_WIDTH*lane +: ACC_WIDTH];
    end

    always_ff @(posedge clk) begin
      if (rst)
        hop_valid <= 1'b0;
      else
        hop_valid <= drain_in_valid[lane];
    end

    gemm_clock_gate u_gate (
      .clk(clk),
      .enable(rst | shadow_load | lane_shift[lane]),
      .test_enable(scan_en_in),
      .gated_clk(lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane]) begin
      if (rst) begin
        valid <= '0;
      end else begin
        if (shadow_load)
          valid <= '1;
        else if (lane_shift[lane])
          valid <= {hop_valid, valid[POSITIONS-1:1]};
      end
    end

    for (genvar position = 0; position < POSITIONS - 1; position++) begin : g_next
      assign lane_next[lane][position] = lane_shadow[lane][position + 1];
    end

    assign lane_next[lane][POSITIONS-1] = hop;
    assign drain_out_data[ACC_WIDTH*lane +: ACC_WIDTH] = lane_shadow[lane][0];
    assign drain_out_valid[lane] = valid[0];
  end

  // ring
  gemm_tile_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_in(ring_rst_in),
    .ring_rst_out(ring_rst_out),
    .scan_en(scan_en_in),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_back_in_data(ring_back_in_data),
    .ring_back_in_valid(ring_back_in_valid),
    .ring_back_out_data(ring_back_out_data),
    .ring_back_out_valid(ring_back_out_valid),
    .clk(clk),
    .rst(rst),
    .a_parity_error(a_parity_error),
    .b_parity_error(b_parity_error),
    .enable(enable)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;
  assign ring_scan_out = 1'b0;
  assign scan_en_out = scan_en_in;

endmodule
