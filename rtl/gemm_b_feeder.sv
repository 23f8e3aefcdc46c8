module gemm_b_feeder
  import gemm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic                     parity_test,
  output logic [1:0]               slice_ce,
  output logic [7:0]               slice_address,
  input  logic [1:0][127:0]        slice_rdata,
  output logic [B_SLICE_BITS-1:0]  column_data,
  output logic [RESULT_COLS-1:0]   column_parity
);

  localparam int LAST_WEIGHT = WEIGHTS - 1;

  logic                    active;
  logic [2:0]              weight;
  logic [2:0]              slice;
  logic [5:0]              k;
  logic                    parity_invert;

  logic [3:1]              stage_valid;
  logic [3:1]              stage_high;

  logic [B_SLICE_BITS-1:0] word;
  logic [RESULT_COLS-1:0]  word_parity;
  logic                    feeder_clk;

  // product order: weight, then slice of A upward, so the slice of B counts down from the weight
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
        if (slice == 3'd0) begin
          weight <= weight + 3'd1;
          slice <= weight + 3'd1;
          if (weight == 3'(LAST_WEIGHT)) begin
            active <= 1'b0;
            weight <= 3'd0;
            slice <= 3'd0;
          end
        end
        else begin
          slice <= slice - 3'd1;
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
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_ce <= 2'b00;
      slice_address <= 8'd0;
      stage_valid <= '0;
      stage_high <= '0;
    end
    else begin
      slice_ce <= {active & slice[2], active & ~slice[2]};
      slice_address <= active ? {slice[1:0], k} : 8'd0;
      stage_valid <= {stage_valid[2:1], active};
      stage_high <= {stage_high[2:1], slice[2]};
    end
  end

  // byte parity, inverted for the parity test
  assign word = stage_high[3] ? slice_rdata[1][B_SLICE_BITS-1:0] : slice_rdata[0][B_SLICE_BITS-1:0];

  for (genvar j = 0; j < RESULT_COLS; j++) begin : g_parity
    assign word_parity[j] = (^word[8*j +: 8]) ^ parity_invert;
  end

  // column 0, in step with tile row 0 of A
  gemm_clock_gate u_clock_gate (
    .clk(clk),
    .enable(stage_valid[3] | rst),
    .test_enable(scan_en),
    .gated_clk(feeder_clk)
  );

  always_ff @(posedge feeder_clk) begin
    column_data <= word;
    column_parity <= word_parity;
  end

endmodule
