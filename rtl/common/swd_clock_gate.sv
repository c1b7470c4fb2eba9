// ---------------------------------------------------------------------------
// swd_clock_gate.sv  Integrated clock gate for rarely loaded registers
// ---------------------------------------------------------------------------
module swd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic scan_en,
  output logic gated_clk
);

  // Reset opens the gate so that synchronous resets behind it take effect.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | reset_active),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
