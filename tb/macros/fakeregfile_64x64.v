module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:63];
  integer    index;

  // write port, masked bits only
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in && ^waddr_in === 1'bx)) begin
      for (index = 0; index < 64; index = index + 1)
        memory[index] <= {64{1'bx}};
    end
    else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port, output held between reads
  // a read of the word being written on the same edge returns unknown data. The
  // check assumes that both ports share one clock, as they do in this design.
  always @(posedge rclk) begin
    if (ren_in === 1'bx)
      rdata_out <= {64{1'bx}};
    else if (ren_in && wen_in && raddr_in == waddr_in)
      rdata_out <= {64{1'bx}};
    else if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
