// ---------------------------------------------------------------------------
// link_phy.v  Port-only view of the syndrome link PHY
// ---------------------------------------------------------------------------
module link_phy (
  input         clk,
  output [63:0] rx_data,
  output        rx_valid,
  output [3:0]  rx_tag,
  input  [15:0] cfg,
  output [7:0]  status
);
endmodule
