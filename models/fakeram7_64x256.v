// ---------------------------------------------------------------------------
// fakeram7_64x256.v  Behavioural model of the 64x256 single-port RAM
// ---------------------------------------------------------------------------
module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // A write also returns the old word, as the macro does.
  always @(posedge clk)
    if (ce_in)
      rd_out <= mem[addr_in];

  always @(posedge clk)
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;

endmodule
