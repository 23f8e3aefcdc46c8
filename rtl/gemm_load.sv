module gemm_load
  import gemm_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst,
  input  logic                                           scan_en,
  input  logic [255:0]                                   op_tdata,
  input  logic                                           op_tvalid,
  input  logic                                           op_tlast,
  output logic                                           op_tready,
  output logic                                           a_raw_ce,
  output logic                                           b_raw_ce,
  output logic [7:0]                                     raw_address,
  output logic [255:0]                                   raw_wdata,
  input  logic                                           raw_release,
  input  logic                                           bank_release,
  input  logic                                           release_bank,
  output logic                                           tile_loaded,
  output logic [1:0][RESULT_ROWS-1:0][EXP_WIDTH-1:0]     exp_a,
  output logic [1:0][RESULT_COLS-1:0][EXP_WIDTH-1:0]     exp_b,
  output logic [1:0][RESULT_ROWS-1:0]                    special_a,
  output logic [1:0][RESULT_COLS-1:0]                    special_b,
  output logic                                           protocol_event,
  output logic                                           invalid_event
);

  localparam logic [EXP_WIDTH-1:0] EXP_ONE = EXP_WIDTH'(1);
  localparam logic [EXP_WIDTH-1:0] EXP_SPECIAL = '1;

  logic [255:0]                     beat_data;
  logic                             beat_valid;
  logic                             beat_last;
  logic                             beat_ready;
  logic                             accepted;

  logic                             is_b;
  logic [5:0]                       k;
  logic [1:0]                       q;
  logic                             q_wrap;
  logic                             final_beat;
  logic                             final_accept;
  logic                             next_is_b;
  logic [5:0]                       next_k;
  logic [1:0]                       next_q;
  logic                             next_is_final;

  logic                             raw_full;
  logic [1:0]                       bank_busy;
  logic                             load_bank;
  logic                             raw_full_next;
  logic [1:0]                       bank_busy_next;
  logic                             load_bank_next;
  logic                             ready_next;

  logic [BEAT_LANES-1:0]            lane_used;
  logic [BEAT_LANES-1:0]            lane_special;
  logic [BEAT_LANES-1:0][EXP_WIDTH-1:0] lane_exponent;

  logic                             scan_valid;
  logic                             scan_is_b;
  logic [1:0]                       scan_q;
  logic                             scan_first;
  logic                             scan_bank;
  logic                             scan_final;
  logic [BEAT_LANES-1:0]            scan_special;
  logic [BEAT_LANES-1:0][EXP_WIDTH-1:0] scan_exponent;

  logic [RESULT_ROWS-1:0]           greater_a;
  logic [RESULT_COLS-1:0]           greater_b;

  // port registers
  always_ff @(posedge clk) begin
    beat_data <= op_tdata;
    beat_last <= op_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_ready <= 1'b0;
    end
    else begin
      beat_valid <= op_tvalid;
      beat_ready <= op_tready;
    end
  end

  assign accepted = beat_valid & beat_ready;

  // framing by count
  assign q_wrap = is_b ? (q == 2'(B_BEATS_PER_K - 1)) : (q == 2'(A_BEATS_PER_K - 1));
  assign final_beat = is_b & (k == 6'(INNER - 1)) & (q == 2'(B_BEATS_PER_K - 1));
  assign final_accept = accepted & final_beat;

  always_comb begin
    next_is_b = is_b;
    next_k = k;
    next_q = q;
    if (accepted) begin
      if (q_wrap) begin
        next_q = 2'd0;
        next_k = k + 6'd1;
        if (k == 6'(INNER - 1)) begin
          next_is_b = ~is_b;
        end
      end
      else begin
        next_q = q + 2'd1;
      end
    end
  end

  assign next_is_final = next_is_b & (next_k == 6'(INNER - 1)) & (next_q == 2'(B_BEATS_PER_K - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      is_b <= 1'b0;
      k <= 6'd0;
      q <= 2'd0;
    end
    else begin
      is_b <= next_is_b;
      k <= next_k;
      q <= next_q;
    end
  end

  // memory and bank occupancy
  always_comb begin
    raw_full_next = raw_full;
    if (final_accept) begin
      raw_full_next = 1'b1;
    end
    else if (raw_release) begin
      raw_full_next = 1'b0;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_busy_next[b] = bank_busy[b];
      if (final_accept && load_bank == 1'(b)) begin
        bank_busy_next[b] = 1'b1;
      end
      else if (bank_release && release_bank == 1'(b)) begin
        bank_busy_next[b] = 1'b0;
      end
    end
  end

  assign load_bank_next = load_bank ^ final_accept;

  // Ready is decided a cycle ahead, before the beat of this cycle is known, so it
  // drops whenever this cycle's beat could be the last of the tile.
  assign ready_next = ~raw_full_next & ~bank_busy_next[load_bank_next] & ~(op_tready & next_is_final);

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_full <= 1'b0;
      bank_busy <= 2'b00;
      load_bank <= 1'b0;
      op_tready <= 1'b0;
    end
    else begin
      raw_full <= raw_full_next;
      bank_busy <= bank_busy_next;
      load_bank <= load_bank_next;
      op_tready <= ready_next;
    end
  end

  // lane exponents and special values
  for (genvar l = 0; l < BEAT_LANES; l++) begin : g_lane
    logic [EXP_WIDTH-1:0] biased;

    assign biased = beat_data[64*l+52 +: EXP_WIDTH];
    assign lane_used[l] = is_b | (4 * int'(q) + l < RESULT_ROWS);
    assign lane_special[l] = lane_used[l] & (biased == EXP_SPECIAL);
    assign lane_exponent[l] = (biased == '0) ? EXP_ONE : biased;
  end

  // raw memory write
  always_ff @(posedge clk) begin
    raw_wdata <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_raw_ce <= 1'b0;
      b_raw_ce <= 1'b0;
      raw_address <= 8'd0;
      protocol_event <= 1'b0;
      invalid_event <= 1'b0;
      scan_valid <= 1'b0;
      scan_final <= 1'b0;
      tile_loaded <= 1'b0;
    end
    else begin
      a_raw_ce <= accepted & ~is_b;
      b_raw_ce <= accepted & is_b;
      raw_address <= accepted ? {k, q} : 8'd0;
      protocol_event <= accepted & (beat_last ^ final_beat);
      invalid_event <= accepted & (|lane_special);
      scan_valid <= accepted;
      scan_final <= final_accept;
      tile_loaded <= scan_final;
    end
  end

  always_ff @(posedge clk) begin
    scan_is_b <= is_b;
    scan_q <= q;
    scan_first <= (k == 6'd0);
    scan_bank <= load_bank;
    scan_special <= lane_special;
    scan_exponent <= lane_exponent;
  end

  // running maxima, one compare per row and column against the bank being loaded
  for (genvar i = 0; i < RESULT_ROWS; i++) begin : g_compare_a
    assign greater_a[i] = scan_exponent[i%4] > exp_a[scan_bank][i];
  end

  for (genvar j = 0; j < RESULT_COLS; j++) begin : g_compare_b
    assign greater_b[j] = scan_exponent[j%4] > exp_b[scan_bank][j];
  end

  // exponent banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                                  bank_clk;
    logic [RESULT_ROWS-1:0][EXP_WIDTH-1:0] row_exponent;
    logic [RESULT_COLS-1:0][EXP_WIDTH-1:0] column_exponent;
    logic [RESULT_ROWS-1:0]                row_special;
    logic [RESULT_COLS-1:0]                column_special;

    gemm_clock_gate u_clock_gate (
      .clk(clk),
      .enable((scan_valid & (scan_bank == 1'(b))) | rst),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    for (genvar i = 0; i < RESULT_ROWS; i++) begin : g_row
      logic hit;

      assign hit = scan_valid & (scan_bank == 1'(b)) & ~scan_is_b & (scan_q == 2'(i / 4));

      always_ff @(posedge bank_clk) begin
        if (hit && (scan_first || greater_a[i])) begin
          row_exponent[i] <= scan_exponent[i%4];
        end
        if (hit) begin
          row_special[i] <= scan_special[i%4] | (row_special[i] & ~scan_first);
        end
      end
    end

    for (genvar j = 0; j < RESULT_COLS; j++) begin : g_column
      logic hit;

      assign hit = scan_valid & (scan_bank == 1'(b)) & scan_is_b & (scan_q == 2'(j / 4));

      always_ff @(posedge bank_clk) begin
        if (hit && (scan_first || greater_b[j])) begin
          column_exponent[j] <= scan_exponent[j%4];
        end
        if (hit) begin
          column_special[j] <= scan_special[j%4] | (column_special[j] & ~scan_first);
        end
      end
    end

    assign exp_a[b] = row_exponent;
    assign exp_b[b] = column_exponent;
    assign special_a[b] = row_special;
    assign special_b[b] = column_special;
  end

endmodule
