`timescale 1ns/1ps
// ---------------------------------------------------------------------------
// link_phy_model.sv  Behavioural model of the syndrome link PHY
// ---------------------------------------------------------------------------

module link_phy (
  input  logic        clk,
  output logic [63:0] rx_data,
  output logic        rx_valid,
  output logic [3:0]  rx_tag,
  input  logic [15:0] cfg,
  output logic [7:0]  status
);

  import swd_tb_pkg::*;

  initial begin
    rx_valid = 1'b0;
    rx_tag = 4'h0;
    rx_data = 64'h0;
  end

  // Receive register
  // Idle cycles carry random data and tags, so that the framer must look at
  // rx_valid alone.
  always @(posedge clk) begin
    phy_word_t word;
    if (phy_queue.size() > 0) begin
      word = phy_queue.pop_front();
      rx_valid <= word.valid;
      rx_tag <= word.tag;
      rx_data <= word.data;
    end else begin
      rx_valid <= 1'b0;
      rx_tag <= 4'($urandom);
      rx_data <= {$urandom, $urandom};
    end
  end

  // Pin copy for the latency checks
  always @(rx_valid or rx_tag or rx_data) begin
    phy_rx_pins = {rx_valid, rx_tag, rx_data};
  end

  // Sideband
  assign status = phy_status_pins;

  always @(cfg) begin
    phy_cfg_pins = cfg;
  end

endmodule
