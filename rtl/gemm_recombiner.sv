module gemm_recombiner
  import gemm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start,
  input  logic [63:0]      row0_drain_data,
  input  logic [1:0]       row0_drain_valid,
  input  logic [63:0]      row1_drain_data,
  input  logic [1:0]       row1_drain_valid,
  output logic             done,
  input  logic [3:0]       read_enable,
  input  logic [3:0][5:0]  read_address,
  output logic [3:0][127:0] read_data
);

  localparam int LANES = 4;
  localparam int POSITIONS = 2 * TILE_ROWS;
  localparam int HALF = SUM_WIDTH / 2;
  localparam int HIGH = SUM_WIDTH - HALF;

  logic [LANES-1:0]           port_valid;
  logic [LANES-1:0][31:0]     port_data;
  logic [LANES-1:0]           final_write;
  logic [LANES-1:0]           complete;
  logic [LANES-1:0]           complete_next;

  logic [2*LANES-1:0]         sum_we;
  logic [2*LANES-1:0][5:0]    sum_waddr;
  logic [2*LANES-1:0][63:0]   sum_wdata;
  logic [2*LANES-1:0]         sum_re;
  logic [2*LANES-1:0][5:0]    sum_raddr;
  logic [2*LANES-1:0][63:0]   sum_rdata;

  assign port_valid = {row1_drain_valid, row0_drain_valid};
  assign port_data = {row1_drain_data, row0_drain_data};

  // sum memories, lane (r, l) in u_sum[2(2r+l)] low and u_sum[2(2r+l)+1] high
  gemm_regfile_64x64 u_sum [2*LANES-1:0] (
    .clk(clk),
    .we(sum_we),
    .waddr(sum_waddr),
    .wdata(sum_wdata),
    .re(sum_re),
    .raddr(sum_raddr),
    .rdata(sum_rdata)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic                 lane_clk;
    logic                 lane_enable;

    logic                 in_valid;
    logic [31:0]          in_data;

    logic                 active;
    logic [2:0]           weight;
    logic [1:0]           column;
    logic [3:0]           position;
    logic                 accept;
    logic                 last_result;
    logic [5:0]           address;

    logic                 rmw_valid;
    logic                 rmw_first;
    logic                 rmw_last;
    logic [5:0]           rmw_address;
    logic [2:0]           rmw_weight;
    logic [31:0]          rmw_result;

    logic                 align_valid;
    logic                 align_first;
    logic                 align_last;
    logic [5:0]           align_address;
    logic [SUM_WIDTH-1:0] align_addend;
    logic [SUM_WIDTH-1:0] extended;

    logic [SUM_WIDTH-1:0] base;
    logic [HALF:0]        low_sum;

    logic                 low_valid;
    logic                 low_last;
    logic [5:0]           low_address;
    logic [HALF-1:0]      low_part;
    logic                 low_carry;
    logic [HIGH-1:0]      base_high;
    logic [HIGH-1:0]      addend_high;

    logic                 write_valid;
    logic                 write_last;
    logic [5:0]           write_address;
    logic [SUM_WIDTH-1:0] write_sum;

    // lane clock gate
    assign lane_enable = rst | start | port_valid[lane] | in_valid | rmw_valid | align_valid | low_valid | write_valid;

    gemm_clock_gate u_gate (
      .clk(clk),
      .enable(lane_enable),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    // drain input register
    always_ff @(posedge lane_clk) begin
      if (rst) begin
        in_valid <= 1'b0;
      end
      else begin
        in_valid <= port_valid[lane];
      end
    end

    always_ff @(posedge lane_clk) begin
      in_data <= port_data[lane];
    end

    // result counters
    assign accept = in_valid & active;
    assign last_result = weight == 3'(WEIGHTS - 1) && column == 2'(ARRAY_COLS - 1) && position == 4'(POSITIONS - 1);
    assign address = {column, position};

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        active <= 1'b0;
        weight <= '0;
        column <= '0;
        position <= '0;
      end
      else if (start) begin
        active <= 1'b1;
        weight <= '0;
        column <= '0;
        position <= '0;
      end
      else if (accept) begin
        if (position != 4'(POSITIONS - 1)) begin
          position <= position + 4'd1;
        end
        else begin
          position <= '0;
          column <= column + 2'd1;
          if (column == 2'(ARRAY_COLS - 1)) begin
            weight <= weight + 3'd1;
          end
        end
        if (last_result) begin
          active <= 1'b0;
        end
      end
    end

    // sum read, none for weight 0
    assign sum_re[2*lane] = read_enable[lane] | (accept & weight != 3'd0);
    assign sum_re[2*lane+1] = sum_re[2*lane];
    assign sum_raddr[2*lane] = read_enable[lane] ? read_address[lane] : address;
    assign sum_raddr[2*lane+1] = sum_raddr[2*lane];
    assign read_data[lane] = {sum_rdata[2*lane+1], sum_rdata[2*lane]};

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        rmw_valid <= 1'b0;
      end
      else begin
        rmw_valid <= accept;
      end
    end

    always_ff @(posedge lane_clk) begin
      rmw_first <= weight == 3'd0;
      rmw_last <= last_result;
      rmw_address <= address;
      rmw_weight <= weight;
      rmw_result <= in_data;
    end

    // addend R_w x 2^(8(6-w))
    assign extended = {{(SUM_WIDTH-32){rmw_result[31]}}, rmw_result};

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        align_valid <= 1'b0;
      end
      else begin
        align_valid <= rmw_valid;
      end
    end

    always_ff @(posedge lane_clk) begin
      align_first <= rmw_first;
      align_last <= rmw_last;
      align_address <= rmw_address;
      align_addend <= extended << (8 * (3'(WEIGHTS - 1) - rmw_weight));
    end

    // low half of the add, as the read data arrives
    assign base = align_first ? '0 : read_data[lane][SUM_WIDTH-1:0];
    assign low_sum = {1'b0, base[HALF-1:0]} + {1'b0, align_addend[HALF-1:0]};

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        low_valid <= 1'b0;
      end
      else begin
        low_valid <= align_valid;
      end
    end

    always_ff @(posedge lane_clk) begin
      low_last <= align_last;
      low_address <= align_address;
      low_part <= low_sum[HALF-1:0];
      low_carry <= low_sum[HALF];
      base_high <= base[SUM_WIDTH-1:HALF];
      addend_high <= align_addend[SUM_WIDTH-1:HALF];
    end

    // high half and write back
    always_ff @(posedge lane_clk) begin
      if (rst) begin
        write_valid <= 1'b0;
      end
      else begin
        write_valid <= low_valid;
      end
    end

    always_ff @(posedge lane_clk) begin
      write_last <= low_last;
      write_address <= low_address;
      write_sum <= {base_high + addend_high + HIGH'(low_carry), low_part};
    end

    assign sum_we[2*lane] = write_valid;
    assign sum_we[2*lane+1] = write_valid;
    assign sum_waddr[2*lane] = write_address;
    assign sum_waddr[2*lane+1] = write_address;
    assign sum_wdata[2*lane+1:2*lane] = {{(SUM_WORD-SUM_WIDTH){write_sum[SUM_WIDTH-1]}}, write_sum};
    assign final_write[lane] = write_valid & write_last;

  end

  // tile recombined when every lane has written its last result
  assign complete_next = complete | final_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      complete <= '0;
      done <= 1'b0;
    end
    else begin
      complete <= start ? '0 : complete_next;
      done <= ~start & (&complete_next) & ~(&complete);
    end
  end

endmodule
