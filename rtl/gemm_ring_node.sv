module gemm_ring_node
  import gemm_pkg::*;
(
  input  logic ring_clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [RING_WIDTH-1:0] in_data,
  input  logic in_valid,
  output logic [RING_WIDTH-1:0] out_data,
  output logic out_valid,
  output logic access,
  output logic access_write,
  output logic [3:0] access_address,
  output logic [RING_WIDTH-1:0] access_data,
  input  logic [RING_WIDTH-1:0] read_data
);

  logic node_clk;
  logic [RING_WIDTH-1:0] flit;
  logic flit_valid;
  logic data_phase;
  logic target;
  logic header;
  logic request;
  logic [3:0] node_field;

  gemm_clock_gate u_gate (
    .clk(ring_clk),
    .enable(in_valid | flit_valid | rst),
    .test_enable(test_enable),
    .gated_clk(node_clk)
  );

  // flit register
  always_ff @(posedge node_clk) begin
    flit <= in_data;
  end

  always_ff @(posedge node_clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
      data_phase <= 1'b0;
      target <= 1'b0;
      access_write <= 1'b0;
    end else begin
      flit_valid <= in_valid;
      data_phase <= header;
      target <= header & request & (node_field == 4'd0);
      access_write <= flit[14];
    end
  end

  always_ff @(posedge node_clk) begin
    access_address <= flit[3:0];
  end

  // header fields
  assign header = flit_valid & ~data_phase;
  assign request = ~flit[15];
  assign node_field = flit[13:10];

  // target access
  assign access = flit_valid & data_phase & target & ~rst;
  assign access_data = flit;

  // forward or answer
  always_comb begin
    out_data = flit;
    if (header & request & (node_field == 4'd0))
      out_data[15] = 1'b1;
    else if (header & request)
      out_data[13:10] = node_field - 4'd1;
    else if (access)
      out_data = read_data;
  end

  assign out_valid = flit_valid & ~rst;

endmodule
