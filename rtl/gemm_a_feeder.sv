module gemm_a_feeder
  import gemm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic                    parity_test,
  output logic [1:0]              slice_ce,
  output logic [7:0]              slice_address,
  input  logic [1:0][127:0]       slice_rdata,
  output logic [8*TILE_ROWS-1:0]  row0_data,
  output logic [TILE_ROWS-1:0]    row0_parity,
  output logic [2:0]              row0_ctrl,
  output logic [8*TILE_ROWS-1:0]  row1_data,
  output logic [TILE_ROWS-1:0]    row1_parity,
  output logic [2:0]              row1_ctrl,
  output logic                    first_product,
  output logic                    done
);

  localparam int LAST_WEIGHT = WEIGHTS - 1;

  logic                    active;
  logic [2:0]              weight;
  logic [2:0]              slice;
  logic [5:0]              k;
  logic                    parity_invert;

  logic [3:1]              stage_valid;
  logic [3:1]              stage_first;
  logic [3:1]              stage_last;
  logic [3:1]              stage_tile_first;
  logic [3:1]              stage_high;
  logic                    final_read;

  logic [8*RESULT_ROWS-1:0] word;
  logic [RESULT_ROWS-1:0]   word_parity;
  logic [8*TILE_ROWS-1:0]   row1_pending_data;
  logic [TILE_ROWS-1:0]     row1_pending_parity;
  logic                     feeder_clk;

  // product order: weight, then slice of A, then k
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      weight <= 3'd0;
      slice <= 3'd0;
      k <= 6'd0;
    end
    else if (start) begin
      active <= 1'b1;
      weight <= 3'd0;
      slice <= 3'd0;
      k <= 6'd0;
    end
    else if (active) begin
      k <= k + 6'd1;
      if (k == 6'(INNER - 1)) begin
        if (slice == weight) begin
          slice <= 3'd0;
          weight <= weight + 3'd1;
          if (weight == 3'(LAST_WEIGHT)) begin
            active <= 1'b0;
            weight <= 3'd0;
          end
        end
        else begin
          slice <= slice + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_invert <= 1'b0;
    end
    else if (start) begin
      parity_invert <= parity_test;
    end
  end

  // slice read, slices 0 to 3 in memory 0 and 4 to 6 in memory 1
  assign final_read = active & (weight == 3'(LAST_WEIGHT)) & (slice == weight) & (k == 6'(INNER - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_ce <= 2'b00;
      slice_address <= 8'd0;
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_tile_first <= '0;
      stage_high <= '0;
      done <= 1'b0;
    end
    else begin
      slice_ce <= {active & slice[2], active & ~slice[2]};
      slice_address <= active ? {slice[1:0], k} : 8'd0;
      stage_valid <= {stage_valid[2:1], active};
      stage_first <= {stage_first[2:1], active & (slice == 3'd0) & (k == 6'd0)};
      stage_last <= {stage_last[2:1], active & (slice == weight) & (k == 6'(INNER - 1))};
      stage_tile_first <= {stage_tile_first[2:1], active & (weight == 3'd0) & (k == 6'd0)};
      stage_high <= {stage_high[2:1], slice[2]};
      done <= final_read;
    end
  end

  // byte parity, inverted for the parity test
  assign word = stage_high[3] ? slice_rdata[1][8*RESULT_ROWS-1:0] : slice_rdata[0][8*RESULT_ROWS-1:0];

  for (genvar i = 0; i < RESULT_ROWS; i++) begin : g_parity
    assign word_parity[i] = (^word[8*i +: 8]) ^ parity_invert;
  end

  // tile row 0 now, tile row 1 one cycle later
  gemm_clock_gate u_clock_gate (
    .clk(clk),
    .enable(stage_valid[3] | row0_ctrl[0] | rst),
    .test_enable(scan_en),
    .gated_clk(feeder_clk)
  );

  always_ff @(posedge feeder_clk) begin
    row0_data <= word[8*TILE_ROWS-1:0];
    row0_parity <= word_parity[TILE_ROWS-1:0];
    row1_pending_data <= word[8*RESULT_ROWS-1:8*TILE_ROWS];
    row1_pending_parity <= word_parity[RESULT_ROWS-1:TILE_ROWS];
    row1_data <= row1_pending_data;
    row1_parity <= row1_pending_parity;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row0_ctrl <= 3'b000;
      row1_ctrl <= 3'b000;
      first_product <= 1'b0;
    end
    else begin
      row0_ctrl <= {stage_last[3], stage_first[3], stage_valid[3]};
      row1_ctrl <= row0_ctrl;
      first_product <= stage_tile_first[3];
    end
  end

endmodule
