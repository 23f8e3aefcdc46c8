module gemm_status #(
  parameter int BITS = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic [BITS-1:0] events,
  input  logic ring_clk,
  input  logic clear_request,
  output logic clear_acknowledge,
  output logic [BITS-1:0] status
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic clear;
  logic [BITS-1:0] sticky;

  // clear handshake, clk side
  gemm_sync u_request_sync (
    .clk(clk),
    .d(clear_request),
    .q(request)
  );

  assign clear = request & ~request_seen;

  // the acknowledge rises a cycle after the clear, so a ring read that sees it also sees the cleared bits
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request;
      acknowledge <= request_seen;
    end
  end

  // sticky bits
  always_ff @(posedge clk) begin
    if (rst)
      sticky <= '0;
    else if (clear)
      sticky <= events;
    else
      sticky <= sticky | events;
  end

  // ring side
  gemm_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(clear_acknowledge)
  );

  for (genvar bit_index = 0; bit_index < BITS; bit_index++) begin : g_status_sync
    gemm_sync u_sync (
      .clk(ring_clk),
      .d(sticky[bit_index]),
      .q(status[bit_index])
    );
  end

endmodule
