// ---------------------------------------------------------------------------
// swd_reset_sync.sv  Two-flop reset synchronizer
// ---------------------------------------------------------------------------
module swd_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n
);

  logic first_stage;

  // Assertion is synchronous too, because the kit's scan flip-flops have no
  // asynchronous reset. The pin must stay low for at least 3 cycles.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    reset_n     <= first_stage;
  end

endmodule
