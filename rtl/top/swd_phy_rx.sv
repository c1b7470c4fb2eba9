// ---------------------------------------------------------------------------
// swd_phy_rx.sv  Receive register for the PHY words
// ---------------------------------------------------------------------------
module swd_phy_rx (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic [3:0]  rx_tag,
  output logic [63:0] word_data,
  output logic        word_valid,
  output logic [3:0]  word_tag
);

  // Words arriving in reset are dropped
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rx_valid;
    end
  end

  // Word payload
  always_ff @(posedge core_clk) begin
    word_data <= rx_data;
    word_tag  <= rx_tag;
  end

endmodule
