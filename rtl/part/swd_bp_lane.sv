// ---------------------------------------------------------------------------
// swd_bp_lane.sv  Posterior sum of one BP lane
// ---------------------------------------------------------------------------
module swd_bp_lane (
  input  logic [4:0]  prior,
  input  logic [6:0]  active,
  input  logic [27:0] magnitude,
  input  logic [6:0]  negative,
  output logic [8:0]  total,
  output logic [34:0] message
);

  localparam int EDGES = 7;

  // Signed messages
  always_comb begin
    for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
      logic [4:0] value;
      value = {1'b0, magnitude[4*edge_number +: 4]};
      if (!active[edge_number]) begin
        value = 5'd0;
      end else if (negative[edge_number]) begin
        value = 5'd0 - value;
      end
      message[5*edge_number +: 5] = value;
    end
  end

  // Sum, saturated by the next stage
  always_comb begin
    total = {4'd0, prior};
    for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
      total = total + 9'(signed'(message[5*edge_number +: 5]));
    end
  end

endmodule
