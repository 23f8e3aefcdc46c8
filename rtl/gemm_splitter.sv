module gemm_splitter
  import gemm_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,
  input  logic                                        start,
  input  logic                                        bank,
  input  logic [1:0][RESULT_ROWS-1:0][EXP_WIDTH-1:0]  exp_a,
  input  logic [1:0][RESULT_COLS-1:0][EXP_WIDTH-1:0]  exp_b,
  output logic                                        a_raw_ce,
  output logic                                        b_raw_ce,
  output logic [7:0]                                  raw_address,
  input  logic [255:0]                                a_raw_rdata,
  input  logic [255:0]                                b_raw_rdata,
  output logic [1:0]                                  slice_ce,
  output logic [7:0]                                  slice_address,
  output logic [1:0][127:0]                           a_slice_wdata,
  output logic [1:0][127:0]                           b_slice_wdata,
  output logic                                        done
);

  // stage 2 has the raw word at the wrapper output, stage 7 its digits
  localparam int STAGES = 7;
  localparam int READ_STAGE = 2;

  logic                   busy;
  logic                   read_valid;
  logic [5:0]             read_k;
  logic [1:0]             read_q;
  logic                   next_valid;
  logic [5:0]             next_k;
  logic [1:0]             next_q;

  logic [STAGES:1]        stage_valid;
  logic [STAGES:1][1:0]   stage_q;
  logic                   transfer;
  logic [5:0]             transfer_k;

  logic                   write_active;
  logic [1:0]             write_j;
  logic [5:0]             write_k;

  // raw word sequence, four words a k
  always_comb begin
    next_valid = read_valid;
    next_k = read_k;
    next_q = read_q;
    if (start) begin
      next_valid = 1'b1;
      next_k = 6'd0;
      next_q = 2'd0;
    end
    else if (read_valid) begin
      next_q = read_q + 2'd1;
      if (read_q == 2'd3) begin
        next_k = read_k + 6'd1;
        if (read_k == 6'(INNER - 1)) begin
          next_valid = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      read_valid <= 1'b0;
      read_k <= 6'd0;
      read_q <= 2'd0;
      a_raw_ce <= 1'b0;
      b_raw_ce <= 1'b0;
    end
    else begin
      busy <= start | (busy & ~done);
      read_valid <= next_valid;
      read_k <= next_k;
      read_q <= next_q;
      a_raw_ce <= next_valid & (int'(next_q) < A_BEATS_PER_K);
      b_raw_ce <= next_valid & (int'(next_q) < B_BEATS_PER_K);
    end
  end

  assign raw_address = {read_k, read_q};

  // word pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_q <= '0;
      transfer <= 1'b0;
    end
    else begin
      stage_valid <= {stage_valid[STAGES-1:1], read_valid};
      stage_q <= {stage_q[STAGES-1:1], read_q};
      transfer <= stage_valid[STAGES] & (stage_q[STAGES] == 2'd3);
    end
  end

  // slice writes, two words a cycle for four cycles after each transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      transfer_k <= 6'd0;
      write_active <= 1'b0;
      write_j <= 2'd0;
      write_k <= 6'd0;
      slice_ce <= 2'b00;
      done <= 1'b0;
    end
    else begin
      done <= write_active & (write_j == 2'd3) & (write_k == 6'(INNER - 1));
      if (start) begin
        transfer_k <= 6'd0;
      end
      else if (transfer) begin
        transfer_k <= transfer_k + 6'd1;
      end
      if (transfer) begin
        write_active <= 1'b1;
        write_j <= 2'd0;
        write_k <= transfer_k;
        slice_ce <= 2'b11;
      end
      else if (write_active && write_j == 2'd3) begin
        write_active <= 1'b0;
        write_j <= 2'd0;
        write_k <= 6'd0;
        slice_ce <= 2'b00;
      end
      else if (write_active) begin
        write_j <= write_j + 2'd1;
        slice_ce[1] <= write_j != 2'd2;
      end
    end
  end

  assign slice_address = {write_j, write_k};

  gemm_split_lane #(
    .OPERANDS(RESULT_ROWS)
  ) u_lane_a (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .active(busy),
    .bank(bank),
    .exponent(exp_a),
    .raw_rdata(a_raw_rdata),
    .read_q(stage_q[READ_STAGE]),
    .fill_enable(stage_valid[STAGES]),
    .fill_q(stage_q[STAGES]),
    .transfer(transfer),
    .slice_wdata(a_slice_wdata)
  );

  gemm_split_lane #(
    .OPERANDS(RESULT_COLS)
  ) u_lane_b (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .active(busy),
    .bank(bank),
    .exponent(exp_b),
    .raw_rdata(b_raw_rdata),
    .read_q(stage_q[READ_STAGE]),
    .fill_enable(stage_valid[STAGES]),
    .fill_q(stage_q[STAGES]),
    .transfer(transfer),
    .slice_wdata(b_slice_wdata)
  );

endmodule
