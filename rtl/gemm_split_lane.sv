module gemm_split_lane
  import gemm_pkg::*;
#(
  parameter int OPERANDS = RESULT_COLS
)
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,
  input  logic                                     active,
  input  logic                                     bank,
  input  logic [1:0][OPERANDS-1:0][EXP_WIDTH-1:0]  exponent,
  input  logic [255:0]                             raw_rdata,
  input  logic [1:0]                               read_q,
  input  logic                                     fill_enable,
  input  logic [1:0]                               fill_q,
  input  logic                                     transfer,
  output logic [1:0][127:0]                        slice_wdata
);

  localparam int WORD_BYTES = 16;
  localparam logic [EXP_WIDTH-1:0] EXP_ONE = EXP_WIDTH'(1);
  localparam logic [EXP_WIDTH-1:0] EXP_SPECIAL = '1;

  logic                                        lane_clk;
  logic [1:0][WORD_BYTES-1:0][EXP_WIDTH-1:0]   largest;

  logic [BEAT_LANES-1:0]                       align_sign;
  logic [BEAT_LANES-1:0]                       align_used;
  logic [BEAT_LANES-1:0][EXP_WIDTH-1:0]        align_exponent;
  logic [BEAT_LANES-1:0][EXP_WIDTH-1:0]        align_largest;
  logic [BEAT_LANES-1:0][52:0]                 align_significand;

  logic [BEAT_LANES-1:0]                       distance_sign;
  logic [BEAT_LANES-1:0]                       distance_used;
  logic [BEAT_LANES-1:0][EXP_WIDTH-1:0]        distance;
  logic [BEAT_LANES-1:0][52:0]                 distance_significand;

  logic [BEAT_LANES-1:0]                       coarse_sign;
  logic [BEAT_LANES-1:0]                       coarse_used;
  logic [BEAT_LANES-1:0][2:0]                  coarse_fine;
  logic [BEAT_LANES-1:0][53:0]                 coarse_value;

  logic [BEAT_LANES-1:0]                       fine_sign;
  logic [BEAT_LANES-1:0]                       fine_used;
  logic [BEAT_LANES-1:0][53:0]                 fine_value;

  logic [BEAT_LANES-1:0][55:0]                 aligned;
  logic [BEAT_LANES-1:0][SLICES-1:0][7:0]      digit;

  logic [SLICES-1:0][WORD_BYTES-1:0][7:0]      fill;
  logic [SLICES-1:0][WORD_BYTES-1:0][7:0]      staged;

  gemm_clock_gate u_clock_gate (
    .clk(clk),
    .enable(active | rst),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // row or column exponents, padded to a full word
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < WORD_BYTES; i++) begin : g_operand
      if (i < OPERANDS) begin : g_used
        assign largest[b][i] = exponent[b][i];
      end
      else begin : g_unused
        assign largest[b][i] = '0;
      end
    end
  end

  for (genvar l = 0; l < BEAT_LANES; l++) begin : g_lane
    logic                 sign;
    logic [EXP_WIDTH-1:0] biased;
    logic [51:0]          fraction;
    logic [3:0]           index;
    logic [6:0]           carry;

    assign sign = raw_rdata[64*l+63];
    assign biased = raw_rdata[64*l+52 +: EXP_WIDTH];
    assign fraction = raw_rdata[64*l +: 52];
    assign index = {read_q, 2'(l)};

    // operand fields, a special operand taken with a zero fraction
    always_ff @(posedge lane_clk) begin
      align_sign[l] <= sign;
      align_used[l] <= int'(index) < OPERANDS;
      align_exponent[l] <= (biased == '0) ? EXP_ONE : biased;
      align_largest[l] <= largest[bank][index];
      if (biased == EXP_SPECIAL) begin
        align_significand[l] <= {1'b1, 52'd0};
      end
      else begin
        align_significand[l] <= {biased != '0, fraction};
      end
    end

    // shift distance
    always_ff @(posedge lane_clk) begin
      distance_sign[l] <= align_sign[l];
      distance_used[l] <= align_used[l];
      distance[l] <= align_largest[l] - align_exponent[l];
      distance_significand[l] <= align_significand[l];
    end

    // shift by whole bytes; 64 places or more leave nothing
    always_ff @(posedge lane_clk) begin
      coarse_sign[l] <= distance_sign[l];
      coarse_used[l] <= distance_used[l];
      coarse_fine[l] <= distance[l][2:0];
      if (|distance[l][EXP_WIDTH-1:6]) begin
        coarse_value[l] <= '0;
      end
      else begin
        coarse_value[l] <= {distance_significand[l], 1'b0} >> {distance[l][5:3], 3'b000};
      end
    end

    // shift by the remaining bits
    always_ff @(posedge lane_clk) begin
      fine_sign[l] <= coarse_sign[l];
      fine_used[l] <= coarse_used[l];
      fine_value[l] <= coarse_value[l] >> coarse_fine[l];
    end

    // signed aligned value, ignored lanes as zero
    always_ff @(posedge lane_clk) begin
      if (!fine_used[l]) begin
        aligned[l] <= '0;
      end
      else if (fine_sign[l]) begin
        aligned[l] <= -{2'b00, fine_value[l]};
      end
      else begin
        aligned[l] <= {2'b00, fine_value[l]};
      end
    end

    // recoding into seven signed digits, slice 0 the most significant byte
    assign carry[SLICES-1] = 1'b0;

    for (genvar s = SLICES - 1; s > 0; s--) begin : g_carry
      logic [7:0] byte_value;

      assign byte_value = aligned[l][8*(SLICES-1-s) +: 8];
      assign carry[s-1] = byte_value[7] | ((&byte_value[6:0]) & carry[s]);
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_digit
      assign digit[l][s] = aligned[l][8*(SLICES-1-s) +: 8] + 8'(carry[s]);
    end
  end

  // staging, filled one word of a k at a time, then copied to the write buffer
  for (genvar s = 0; s < SLICES; s++) begin : g_fill
    for (genvar i = 0; i < WORD_BYTES; i++) begin : g_byte
      always_ff @(posedge lane_clk) begin
        if (fill_enable && fill_q == 2'(i / 4)) begin
          fill[s][i] <= digit[i%4][s];
        end
      end
    end
  end

  // slices 0 to 3 leave through word 0 and slices 4 to 6 through word 1
  always_ff @(posedge lane_clk) begin
    if (transfer) begin
      staged <= fill;
    end
    else begin
      staged[0] <= staged[1];
      staged[1] <= staged[2];
      staged[2] <= staged[3];
      staged[4] <= staged[5];
      staged[5] <= staged[6];
    end
  end

  assign slice_wdata[0] = staged[0];
  assign slice_wdata[1] = staged[4];

endmodule
