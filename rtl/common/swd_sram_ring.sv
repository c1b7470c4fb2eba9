// ---------------------------------------------------------------------------
// swd_sram_ring.sv  Single-port RAM wrapper, 64 x 256
// ---------------------------------------------------------------------------
module swd_sram_ring (
  input  logic         clk,
  input  logic         en,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
