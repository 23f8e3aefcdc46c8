module gemm_mac_cell
  import gemm_pkg::*;
(
  input  logic clk,
  input  logic lane_clk,
  input  logic rst,
  input  logic signed [7:0] a,
  input  logic signed [7:0] b,
  input  logic first,
  input  logic enable,
  input  logic shadow_load,
  input  logic shadow_shift,
  input  logic [ACC_WIDTH-1:0] shadow_in,
  output logic [ACC_WIDTH-1:0] shadow
);

  logic signed [PRODUCT_WIDTH-1:0] product;
  logic product_first;
  logic signed [ACC_WIDTH-1:0] sum;

  // product stage
  always_ff @(posedge clk) begin
    product <= a * b;
  end

  always_ff @(posedge clk) begin
    if (rst)
      product_first <= 1'b0;
    else
      product_first <= first;
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (product_first)
      sum <= ACC_WIDTH'(product);
    else
      sum <= sum + ACC_WIDTH'(product);
  end

  // shadow and drain shift
  always_ff @(posedge lane_clk) begin
    if (shadow_load) begin
      if (enable)
        shadow <= sum;
      else
        shadow <= '0;
    end else if (shadow_shift) begin
      shadow <= shadow_in;
    end
  end

endmodule
