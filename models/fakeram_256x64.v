// ---------------------------------------------------------------------------
// fakeram_256x64.v  Behavioural model of the 256x64 single-port RAM
// ---------------------------------------------------------------------------
module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // A write also returns the old word, as the macro does.
  always @(posedge clk)
    if (ce_in)
      rd_out <= mem[addr_in];

  always @(posedge clk)
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;

endmodule
