// ---------------------------------------------------------------------------
// swd_spine_station.sv  One register stage of a partition link
// ---------------------------------------------------------------------------
module swd_spine_station #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH    = 1
) (
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic [CONTROL_WIDTH-1:0] control_in,
  input  logic [DATA_WIDTH-1:0]    data_in,
  output logic [CONTROL_WIDTH-1:0] control_out,
  output logic [DATA_WIDTH-1:0]    data_out
);

  // Valids and strobes
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      control_out <= '0;
    end else begin
      control_out <= control_in;
    end
  end

  // Payload
  always_ff @(posedge core_clk) begin
    data_out <= data_in;
  end

endmodule
