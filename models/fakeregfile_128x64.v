// ---------------------------------------------------------------------------
// fakeregfile_128x64.v  Behavioural model of the 128x64 register file
// ---------------------------------------------------------------------------
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wmask_in,
  input      [63:0] wdata_in
);

  reg [63:0] mem [0:127];

  // Read port
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in];

  // Write port, bit mask
  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
