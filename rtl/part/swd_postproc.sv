// ---------------------------------------------------------------------------
// swd_postproc.sv  Time clusters of the residual syndrome
// ---------------------------------------------------------------------------
module swd_postproc (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [431:0] residual,
  output logic         done,
  output logic [71:0]  flips,
  output logic [6:0]   pushed,
  output logic [6:0]   pairs
);

  localparam int CHECKS = 72;
  localparam int GROUPS = 6;
  localparam int GROUP_SIZE = CHECKS / GROUPS;

  logic [71:0] pushed_at;
  logic [71:0] first_pair_at;
  logic [71:0] second_pair_at;
  logic [3:0]  group_pushed [GROUPS];
  logic [4:0]  group_pairs  [GROUPS];
  logic [3:0]  group_pushed_q [GROUPS];
  logic [4:0]  group_pairs_q  [GROUPS];
  logic [6:0]  pushed_total;
  logic [7:0]  pairs_total;
  logic        stage_valid;

  // ---------------------------------------------------------------------------
  // Pairing at each check position
  // ---------------------------------------------------------------------------
  // Defects pair in round order, so the committed rounds decide everything:
  // the boundary flips on an odd count there, a lone committed defect is
  // pushed, and a pair starts in rounds 0 to 2 once per two defects.
  for (genvar check = 0; check < CHECKS; check++) begin : g_check
    logic [5:0] defect;
    logic       committed_odd;
    logic       committed_any;
    logic       committed_two;
    logic       committed_all;
    logic       later_any;

    for (genvar round = 0; round < 6; round++) begin : g_round
      assign defect[round] = residual[72 * round + check];
    end

    assign committed_odd = defect[0] ^ defect[1] ^ defect[2];
    assign committed_any = defect[0] | defect[1] | defect[2];
    assign committed_all = defect[0] & defect[1] & defect[2];
    assign committed_two = (defect[0] & defect[1]) | (defect[0] & defect[2]) | (defect[1] & defect[2]);
    assign later_any     = defect[3] | defect[4] | defect[5];

    assign flips[check]          = committed_odd;
    assign pushed_at[check]      = committed_odd & !later_any;
    assign first_pair_at[check]  = committed_two | (committed_any & later_any);
    assign second_pair_at[check] = committed_all & later_any;
  end

  // ---------------------------------------------------------------------------
  // Group counts
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_pushed[group] = 4'd0;
      group_pairs[group]  = 5'd0;
      for (int index = 0; index < GROUP_SIZE; index++) begin
        group_pushed[group] = group_pushed[group] + 4'(pushed_at[GROUP_SIZE * group + index]);
        group_pairs[group]  = group_pairs[group] + 5'(first_pair_at[GROUP_SIZE * group + index])
                                                 + 5'(second_pair_at[GROUP_SIZE * group + index]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      group_pushed_q <= group_pushed;
      group_pairs_q  <= group_pairs;
    end
  end

  // ---------------------------------------------------------------------------
  // Totals
  // ---------------------------------------------------------------------------
  always_comb begin
    pushed_total = 7'd0;
    pairs_total  = 8'd0;
    for (int group = 0; group < GROUPS; group++) begin
      pushed_total = pushed_total + 7'(group_pushed_q[group]);
      pairs_total  = pairs_total + 8'(group_pairs_q[group]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage_valid) begin
      pushed <= pushed_total;
      pairs  <= pairs_total[7] ? 7'h7F : pairs_total[6:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      done        <= 1'b0;
    end else begin
      stage_valid <= start;
      done        <= stage_valid;
    end
  end

endmodule
