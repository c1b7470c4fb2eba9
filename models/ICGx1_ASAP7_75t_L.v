// ---------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.v  Behavioural model of the integrated clock gate
// ---------------------------------------------------------------------------
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Latch open while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
