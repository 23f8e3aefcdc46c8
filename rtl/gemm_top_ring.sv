module gemm_top_ring
  import gemm_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,
  output logic ring_out_valid,
  output logic [RING_WIDTH-1:0] row0_ring_data,
  output logic row0_ring_valid,
  input  logic [RING_WIDTH-1:0] row1_back_data,
  input  logic row1_back_valid,
  output logic row0_ring_rst,
  output logic row1_ring_rst,
  output logic parity_test,
  input  logic protocol_event,
  input  logic invalid_event,
  input  logic overflow_event
);

  logic ring_rst_n_sync;
  logic ring_rst;
  logic [RING_WIDTH-1:0] entry_data;
  logic entry_valid;
  logic access;
  logic access_write;
  logic [3:0] access_address;
  logic [RING_WIDTH-1:0] access_data;
  logic [RING_WIDTH-1:0] read_data;
  logic parity_test_bit;
  logic config_write;
  logic clear_request;
  logic clear_set;
  logic clear_acknowledge;
  logic [2:0] status;

  // ring reset
  gemm_sync u_reset_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_rst_n_sync)
  );

  assign ring_rst = ~ring_rst_n_sync;

  always_ff @(posedge ring_clk) begin
    row0_ring_rst <= ring_rst;
    row1_ring_rst <= ring_rst;
  end

  // entry register
  // entry_valid has no reset because the node behind it drops every flit while ring_rst is asserted, and a
  // reset here would also drop a packet sent in the first ring_clk cycle after ring_rst_n rises
  always_ff @(posedge ring_clk) begin
    entry_data <= ring_in_data;
    entry_valid <= ring_in_valid;
  end

  // node 0
  gemm_ring_node u_node (
    .ring_clk(ring_clk),
    .rst(ring_rst),
    .test_enable(scan_en),
    .in_data(entry_data),
    .in_valid(entry_valid),
    .out_data(row0_ring_data),
    .out_valid(row0_ring_valid),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .read_data(read_data)
  );

  // exit register
  always_ff @(posedge ring_clk) begin
    ring_out_data <= row1_back_data;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= row1_back_valid;
  end

  // registers
  assign config_write = access & access_write & (access_address == TOP_CONFIG);
  assign clear_set = access & access_write & (access_address == TOP_CLEAR) & access_data[0]
                     & ~clear_request & ~clear_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      parity_test_bit <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      if (config_write)
        parity_test_bit <= access_data[0];
      if (clear_acknowledge)
        clear_request <= 1'b0;
      else if (clear_set)
        clear_request <= 1'b1;
    end
  end

  always_comb begin
    read_data = '0;
    case (access_address)
      TOP_ID: read_data = ENGINE_ID;
      TOP_CONFIG: begin
        if (config_write)
          read_data[0] = access_data[0];
        else
          read_data[0] = parity_test_bit;
      end
      TOP_STATUS: read_data[2:0] = status;
      TOP_CLEAR: read_data[1:0] = {clear_acknowledge, clear_request | clear_set};
      default: read_data = '0;
    endcase
  end

  // status and configuration crossings
  gemm_status #(
    .BITS(3)
  ) u_status (
    .clk(clk),
    .rst(rst),
    .events({overflow_event, invalid_event, protocol_event}),
    .ring_clk(ring_clk),
    .clear_request(clear_request),
    .clear_acknowledge(clear_acknowledge),
    .status(status)
  );

  gemm_sync u_parity_test_sync (
    .clk(clk),
    .d(parity_test_bit),
    .q(parity_test)
  );

endmodule
