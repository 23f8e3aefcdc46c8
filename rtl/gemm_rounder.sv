module gemm_rounder
  import gemm_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,
  input  logic                                      start,
  input  logic                                      bank,
  output logic [3:0]                                sum_read_enable,
  output logic [3:0][5:0]                           sum_read_address,
  input  logic [3:0][127:0]                         sum_read_data,
  input  logic [1:0][RESULT_ROWS-1:0][EXP_WIDTH-1:0] exp_a,
  input  logic [1:0][RESULT_COLS-1:0][EXP_WIDTH-1:0] exp_b,
  input  logic [1:0][RESULT_ROWS-1:0]               special_a,
  input  logic [1:0][RESULT_COLS-1:0]               special_b,
  output logic [255:0]                              res_tdata,
  output logic                                      res_tvalid,
  output logic                                      res_tlast,
  input  logic                                      res_tready,
  output logic                                      read_done,
  output logic                                      overflow_event
);

  // a beat holds a credit from the cycle of its first read until it leaves on the
  // stream, twelve cycles with no back-pressure. Six credits keep a beat every second
  // cycle, so the FIFO holds five beats behind the output register.
  localparam int CAPACITY = 6;
  localparam int DEPTH = CAPACITY - 1;
  localparam int LANE_STAGES = 7;
  localparam int ROW_BITS = $clog2(RESULT_ROWS);
  localparam int POSITION_BITS = $clog2(TILE_ROWS);
  localparam int CREDIT_BITS = $clog2(CAPACITY + 1);

  logic                       running;
  logic                       bank_held;
  logic                       phase;
  logic [1:0]                 quad;
  logic [POSITION_BITS-1:0]   position;
  logic                       tile_row;
  logic [ROW_BITS-1:0]        row;
  logic [CREDIT_BITS-1:0]     beats_held;
  logic                       fetch;
  logic                       beat_fetch;
  logic                       last_element;
  logic                       transfer;

  logic                       front_clk;
  logic                       select_valid;
  logic                       select_phase;
  logic                       select_last;
  logic                       select_tile_row;
  logic [EXP_WIDTH-1:0]       select_exp_a;
  logic [1:0][EXP_WIDTH-1:0]  select_exp_b;
  logic [1:0]                 select_special;

  logic                       scale_valid;
  logic                       scale_phase;
  logic                       scale_last;
  logic                       scale_tile_row;
  logic [1:0][EXP_WIDTH:0]    scale_value;
  logic [1:0]                 scale_special;

  logic [LANE_STAGES-1:0]     meta_phase;
  logic [LANE_STAGES-1:0]     meta_last;
  logic [1:0]                 lane_valid;
  logic [1:0][63:0]           lane_result;
  logic [1:0]                 lane_overflow;
  logic [1:0][63:0]           first_result;

  logic                       beat_valid;
  logic [255:0]               beat_data;
  logic                       beat_last;

  logic [255:0]               fifo_data [DEPTH];
  logic [DEPTH-1:0]           fifo_last;
  logic [DEPTH-1:0]           write_pointer;
  logic [DEPTH-1:0]           read_pointer;
  logic [255:0]               head_data;
  logic                       head_last;
  logic [CREDIT_BITS-1:0]     fifo_count;
  logic                       output_free;
  logic                       take;
  logic                       bypass;
  logic                       push;

  // element order, two reads a cycle, a beat every second cycle
  assign fetch = running & (phase | (beats_held < CREDIT_BITS'(CAPACITY)));
  assign last_element = phase & quad == 2'd3 & tile_row & position == POSITION_BITS'(TILE_ROWS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      bank_held <= 1'b0;
      phase <= 1'b0;
      quad <= '0;
      position <= '0;
      tile_row <= 1'b0;
      row <= '0;
    end
    else if (!running) begin
      if (start) begin
        running <= 1'b1;
        bank_held <= bank;
        phase <= 1'b0;
        quad <= '0;
        position <= '0;
        tile_row <= 1'b0;
        row <= '0;
      end
    end
    else if (fetch) begin
      phase <= ~phase;
      if (phase) begin
        quad <= quad + 2'd1;
        if (quad == 2'd3) begin
          row <= row + ROW_BITS'(1);
          if (position == POSITION_BITS'(TILE_ROWS - 1)) begin
            position <= '0;
            tile_row <= 1'b1;
          end
          else begin
            position <= position + POSITION_BITS'(1);
          end
        end
      end
      if (last_element) begin
        running <= 1'b0;
      end
    end
  end

  // credits, one a beat from its first read until it transfers
  assign beat_fetch = fetch & ~phase;
  assign transfer = res_tvalid & res_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_held <= '0;
    end
    else begin
      beats_held <= beats_held + CREDIT_BITS'(beat_fetch) - CREDIT_BITS'(transfer);
    end
  end

  // read requests, lanes (r, 0) and (r, 1) at address 16q + 2i + j'
  assign sum_read_enable = fetch ? (tile_row ? 4'b1100 : 4'b0011) : 4'b0000;
  assign sum_read_address = {4{quad, 3'(position), phase}};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end
    else begin
      read_done <= fetch & last_element;
    end
  end

  // exponents and flags, taken with the read
  gemm_clock_gate u_front_gate (
    .clk(clk),
    .enable(rst | fetch | select_valid | scale_valid),
    .test_enable(scan_en),
    .gated_clk(front_clk)
  );

  always_ff @(posedge front_clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      scale_valid <= 1'b0;
    end
    else begin
      select_valid <= fetch;
      scale_valid <= select_valid;
    end
  end

  always_ff @(posedge front_clk) begin
    select_phase <= phase;
    select_last <= quad == 2'd3 && row == ROW_BITS'(RESULT_ROWS - 1);
    select_tile_row <= tile_row;
    select_exp_a <= exp_a[bank_held][row];
    for (int lane = 0; lane < 2; lane++) begin
      select_exp_b[lane] <= exp_b[bank_held][{quad, 1'(lane), phase}];
      select_special[lane] <= special_a[bank_held][row] | special_b[bank_held][{quad, 1'(lane), phase}];
    end
  end

  always_ff @(posedge front_clk) begin
    scale_phase <= select_phase;
    scale_last <= select_last;
    scale_tile_row <= select_tile_row;
    scale_special <= select_special;
    for (int lane = 0; lane < 2; lane++) begin
      scale_value[lane] <= {1'b0, select_exp_a} + {1'b0, select_exp_b[lane]};
    end
  end

  // two lanes, one element each a cycle
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    gemm_round_lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .in_valid(scale_valid),
      .in_sum(sum_read_data[{scale_tile_row, 1'(lane)}][SUM_WIDTH-1:0]),
      .in_scale(scale_value[lane]),
      .in_special(scale_special[lane]),
      .out_valid(lane_valid[lane]),
      .out_result(lane_result[lane]),
      .out_overflow(lane_overflow[lane])
    );
  end

  always_ff @(posedge clk) begin
    meta_phase <= {meta_phase[LANE_STAGES-2:0], scale_phase};
    meta_last <= {meta_last[LANE_STAGES-2:0], scale_last};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_event <= 1'b0;
    end
    else begin
      overflow_event <= |lane_overflow;
    end
  end

  // beat of columns 4q to 4q + 3
  always_ff @(posedge clk) begin
    if (lane_valid[0] & ~meta_phase[LANE_STAGES-1]) begin
      first_result <= lane_result;
    end
  end

  assign beat_valid = lane_valid[0] & meta_phase[LANE_STAGES-1];
  assign beat_data = {lane_result[1], first_result[1], lane_result[0], first_result[0]};
  assign beat_last = meta_last[LANE_STAGES-1];

  // output register with the FIFO behind it
  assign output_free = ~res_tvalid | res_tready;
  assign take = output_free & fifo_count != '0;
  assign bypass = output_free & fifo_count == '0 & beat_valid;
  assign push = beat_valid & ~bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_tvalid <= 1'b0;
      fifo_count <= '0;
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
    end
    else begin
      if (output_free) begin
        res_tvalid <= take | bypass;
      end
      fifo_count <= fifo_count + CREDIT_BITS'(push) - CREDIT_BITS'(take);
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (take) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
    end
  end

  // one-hot pointers
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push & write_pointer[entry]) begin
        fifo_data[entry] <= beat_data;
        fifo_last[entry] <= beat_last;
      end
    end
  end

  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | (fifo_data[entry] & {256{read_pointer[entry]}});
      head_last = head_last | (fifo_last[entry] & read_pointer[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      res_tdata <= head_data;
    end
    else if (bypass) begin
      res_tdata <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_tlast <= 1'b0;
    end
    else if (take) begin
      res_tlast <= head_last;
    end
    else if (bypass) begin
      res_tlast <= beat_last;
    end
  end

endmodule
