module fakeram7_256x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // an unknown enable gives unknown read data
  always @(posedge clk) begin
    if (ce_in === 1'bx || we_in === 1'bx) begin
      rd_out <= {256{1'bx}};
    end
    else if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
