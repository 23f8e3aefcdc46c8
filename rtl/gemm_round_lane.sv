module gemm_round_lane
  import gemm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [SUM_WIDTH-1:0] in_sum,
  input  logic [EXP_WIDTH:0]   in_scale,
  input  logic                 in_special,
  output logic                 out_valid,
  output logic [63:0]          out_result,
  output logic                 out_overflow
);

  // the sum sits at the bottom of a 128-bit frame and is shifted left by
  // 54 + min(lz, E - 1009), never below 0, so the 53 result bits land in [127:75]
  localparam int FRAME = 128;
  localparam int MARGIN = 54;
  localparam int HALF = SUM_WIDTH / 2;
  localparam int HIGH = SUM_WIDTH - HALF;
  localparam int COARSE = 61;
  localparam logic signed [12:0] NORMAL_OFFSET = 13'sd1009;
  localparam logic signed [12:0] LIMIT = -13'sd54;
  localparam logic signed [12:0] LARGEST = 13'sd2047;

  function automatic logic [7:0] leading_zeros(input logic [FRAME-1:0] bits);
    logic [FRAME-1:0]      node_valid [0:7];
    logic [FRAME-1:0][6:0] node_count [0:7];
    node_valid[0] = bits;
    node_count[0] = '0;
    for (int level = 1; level <= 7; level++) begin
      node_valid[level] = '0;
      node_count[level] = '0;
      for (int node = 0; node < (FRAME >> level); node++) begin
        node_valid[level][node] = node_valid[level-1][2*node+1] | node_valid[level-1][2*node];
        if (node_valid[level-1][2*node+1]) begin
          node_count[level][node] = node_count[level-1][2*node+1];
        end
        else begin
          node_count[level][node] = node_count[level-1][2*node] | 7'(1 << (level - 1));
        end
      end
    end
    return {node_valid[7][0], node_count[7][0]};
  endfunction

  logic                   lane_clk;

  logic                   entry_valid;
  logic                   entry_special;
  logic [SUM_WIDTH-1:0]   entry_sum;
  logic [EXP_WIDTH:0]     entry_scale;

  logic                   sign;
  logic [SUM_WIDTH-1:0]   inverted;
  logic [HALF:0]          low_increment;
  logic [HIGH-1:0]        high_increment;
  logic [SUM_WIDTH-1:0]   magnitude;

  logic                   magnitude_valid;
  logic                   magnitude_sign;
  logic                   magnitude_special;
  logic [SUM_WIDTH-1:0]   magnitude_value;
  logic signed [12:0]     magnitude_limit;
  logic signed [12:0]     magnitude_base;
  logic [FRAME-1:0]       framed;
  logic [FRAME-1:0]       reversed;
  logic [7:0]             leading;
  logic [7:0]             trailing;

  logic                   count_valid;
  logic                   count_sign;
  logic                   count_special;
  logic                   count_zero;
  logic [SUM_WIDTH-1:0]   count_value;
  logic signed [12:0]     count_limit;
  logic signed [12:0]     count_base;
  logic [6:0]             count_leading;
  logic [6:0]             count_trailing;
  logic                   normal;
  logic [6:0]             shift;

  logic                   plan_valid;
  logic                   plan_sign;
  logic                   plan_special;
  logic                   plan_zero;
  logic                   plan_normal;
  logic [SUM_WIDTH-1:0]   plan_value;
  logic [6:0]             plan_shift;
  logic [6:0]             plan_trailing;
  logic signed [12:0]     plan_exponent;
  logic [FRAME-1:0]       coarse_frame;

  logic                   coarse_valid;
  logic                   coarse_sign;
  logic                   coarse_special;
  logic                   coarse_zero;
  logic                   coarse_huge;
  logic                   coarse_sticky;
  logic [2:0]             coarse_fine;
  logic [EXP_WIDTH-1:0]   coarse_exponent;
  logic [COARSE-1:0]      coarse_bits;
  logic [COARSE-1:0]      fine_bits;

  logic                   round_valid;
  logic                   round_sign;
  logic                   round_special;
  logic                   round_zero;
  logic                   round_huge;
  logic                   round_up;
  logic [62:0]            round_body;
  logic [62:0]            rounded;
  logic                   overflow;

  // lane clock gate
  gemm_clock_gate u_gate (
    .clk(clk),
    .enable(rst | in_valid | entry_valid | magnitude_valid | count_valid | plan_valid | coarse_valid | round_valid | out_valid),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // input registers, the sum comes straight from the memory read registers
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end
    else begin
      entry_valid <= in_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    entry_special <= in_special;
    entry_sum <= in_sum;
    entry_scale <= in_scale;
  end

  // magnitude, carry-select negate
  assign sign = entry_sum[SUM_WIDTH-1];
  assign inverted = entry_sum ^ {SUM_WIDTH{sign}};
  assign low_increment = {1'b0, inverted[HALF-1:0]} + (HALF+1)'(sign);
  assign high_increment = inverted[SUM_WIDTH-1:HALF] + HIGH'(1);
  assign magnitude = {low_increment[HALF] ? high_increment : inverted[SUM_WIDTH-1:HALF], low_increment[HALF-1:0]};

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      magnitude_valid <= 1'b0;
    end
    else begin
      magnitude_valid <= entry_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    magnitude_sign <= sign;
    magnitude_special <= entry_special;
    magnitude_value <= magnitude;
    magnitude_limit <= $signed({1'b0, entry_scale}) - NORMAL_OFFSET;
    magnitude_base <= $signed({1'b0, entry_scale}) - NORMAL_OFFSET + 13'sd1;
  end

  // leading and trailing zeros
  assign framed = {magnitude_value, {(FRAME-SUM_WIDTH){1'b0}}};
  always_comb begin
    reversed = '0;
    for (int bit_index = 0; bit_index < SUM_WIDTH; bit_index++) begin
      reversed[FRAME-1-bit_index] = magnitude_value[bit_index];
    end
  end
  assign leading = leading_zeros(framed);
  assign trailing = leading_zeros(reversed);

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      count_valid <= 1'b0;
    end
    else begin
      count_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    count_sign <= magnitude_sign;
    count_special <= magnitude_special;
    count_zero <= ~leading[7];
    count_value <= magnitude_value;
    count_limit <= magnitude_limit;
    count_base <= magnitude_base;
    count_leading <= leading[6:0];
    count_trailing <= trailing[6:0];
  end

  // shift amount and exponent
  assign normal = count_limit >= $signed({6'b0, count_leading});
  always_comb begin
    if (normal) begin
      shift = count_leading + 7'(MARGIN);
    end
    else if (count_limit < LIMIT) begin
      shift = '0;
    end
    else begin
      shift = 7'(count_limit + 13'(MARGIN));
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      plan_valid <= 1'b0;
    end
    else begin
      plan_valid <= count_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    plan_sign <= count_sign;
    plan_special <= count_special;
    plan_zero <= count_zero;
    plan_normal <= normal;
    plan_value <= count_value;
    plan_shift <= shift;
    plan_trailing <= count_trailing;
    plan_exponent <= count_base - $signed({6'b0, count_leading});
  end

  // coarse shift by multiples of eight, sticky from the trailing zeros
  assign coarse_frame = {{(FRAME-SUM_WIDTH){1'b0}}, plan_value} << {plan_shift[6:3], 3'b000};

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      coarse_valid <= 1'b0;
    end
    else begin
      coarse_valid <= plan_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    coarse_sign <= plan_sign;
    coarse_special <= plan_special;
    coarse_zero <= plan_zero;
    coarse_huge <= plan_normal & (plan_exponent >= LARGEST);
    coarse_sticky <= ({1'b0, plan_trailing} + {1'b0, plan_shift}) <= 8'(SUM_WIDTH - 1);
    coarse_fine <= plan_shift[2:0];
    coarse_exponent <= plan_normal ? plan_exponent[EXP_WIDTH-1:0] : '0;
    coarse_bits <= coarse_frame[FRAME-1:FRAME-COARSE];
  end

  // fine shift and round to nearest even
  assign fine_bits = coarse_bits << coarse_fine;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end
    else begin
      round_valid <= coarse_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    round_sign <= coarse_sign;
    round_special <= coarse_special;
    round_zero <= coarse_zero;
    round_huge <= coarse_huge;
    round_up <= fine_bits[COARSE-54] & (coarse_sticky | fine_bits[COARSE-53]);
    round_body <= {coarse_exponent, fine_bits[COARSE-2:COARSE-53]};
  end

  // increment and pack
  assign rounded = round_body + 63'(round_up);
  assign overflow = round_huge | (&rounded[62:52]);

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_overflow <= 1'b0;
    end
    else begin
      out_valid <= round_valid;
      out_overflow <= round_valid & overflow & ~round_special & ~round_zero;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (round_special) begin
      out_result <= DEFAULT_NAN;
    end
    else if (round_zero) begin
      out_result <= '0;
    end
    else if (overflow) begin
      out_result <= {round_sign, 11'h7FF, 52'd0};
    end
    else begin
      out_result <= {round_sign, rounded};
    end
  end

endmodule
