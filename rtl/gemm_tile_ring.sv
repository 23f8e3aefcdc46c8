module gemm_tile_ring
  import gemm_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_in,
  output logic ring_rst_out,
  input  logic scan_en,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,
  output logic ring_out_valid,
  input  logic [RING_WIDTH-1:0] ring_back_in_data,
  input  logic ring_back_in_valid,
  output logic [RING_WIDTH-1:0] ring_back_out_data,
  output logic ring_back_out_valid,
  input  logic clk,
  input  logic rst,
  input  logic a_parity_error,
  input  logic b_parity_error,
  output logic enable
);

  logic ring_rst;
  logic access;
  logic access_write;
  logic [3:0] access_address;
  logic [RING_WIDTH-1:0] access_data;
  logic [RING_WIDTH-1:0] read_data;
  logic enable_bit;
  logic enable_write;
  logic clear_request;
  logic clear_set;
  logic clear_acknowledge;
  logic [1:0] status;

  // ring reset hop
  always_ff @(posedge ring_clk) begin
    ring_rst <= ring_rst_in;
  end

  assign ring_rst_out = ring_rst;

  // back path
  always_ff @(posedge ring_clk) begin
    ring_back_out_data <= ring_back_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      ring_back_out_valid <= 1'b0;
    else
      ring_back_out_valid <= ring_back_in_valid;
  end

  // the node takes ring_rst_in rather than the hop register, which is a cycle behind the flits and would
  // drop the first packet sent after a ring reset
  gemm_ring_node u_node (
    .ring_clk(ring_clk),
    .rst(ring_rst_in),
    .test_enable(scan_en),
    .in_data(ring_in_data),
    .in_valid(ring_in_valid),
    .out_data(ring_out_data),
    .out_valid(ring_out_valid),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .read_data(read_data)
  );

  // registers
  assign enable_write = access & access_write & (access_address == TILE_ENABLE);
  assign clear_set = access & access_write & (access_address == TILE_CLEAR) & access_data[0]
                     & ~clear_request & ~clear_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      enable_bit <= 1'b1;
      clear_request <= 1'b0;
    end else begin
      if (enable_write)
        enable_bit <= access_data[0];
      if (clear_acknowledge)
        clear_request <= 1'b0;
      else if (clear_set)
        clear_request <= 1'b1;
    end
  end

  always_comb begin
    read_data = '0;
    case (access_address)
      TILE_ENABLE: begin
        if (enable_write)
          read_data[0] = access_data[0];
        else
          read_data[0] = enable_bit;
      end
      TILE_STATUS: read_data[1:0] = status;
      TILE_CLEAR: read_data[1:0] = {clear_acknowledge, clear_request | clear_set};
      default: read_data = '0;
    endcase
  end

  // status and enable crossings
  gemm_status #(
    .BITS(2)
  ) u_status (
    .clk(clk),
    .rst(rst),
    .events({b_parity_error, a_parity_error}),
    .ring_clk(ring_clk),
    .clear_request(clear_request),
    .clear_acknowledge(clear_acknowledge),
    .status(status)
  );

  gemm_sync u_enable_sync (
    .clk(clk),
    .d(enable_bit),
    .q(enable)
  );

endmodule
