// ---------------------------------------------------------------------------
// swd_check_merge.sv  Update set merge for one check position
// ---------------------------------------------------------------------------
module swd_check_merge (
  input  logic [18:0] state,
  input  logic [6:0]  target,
  input  logic [6:0]  wins,
  input  logic [27:0] update_inverted,
  input  logic [6:0]  sign_change,
  input  logic [6:0]  hard,
  input  logic        inject,
  input  logic        det_flip,
  input  logic [3:0]  class_inverted,
  input  logic        round_offset,
  input  logic        fresh,
  input  logic        drop_committed,
  output logic        hard_flip,
  output logic [18:0] state_next
);

  // min1, min2, idx and the update magnitudes are all held inverted, so
  // that a slot that is not selected reads as a new check (15, 15, 0xFF).
  logic [3:0] min1_inverted;
  logic [3:0] min2_inverted;
  logic [7:0] idx_inverted;
  logic [6:0] winner;
  logic       present;
  logic [3:0] least_inverted;
  logic [2:0] edge_inverted;
  logic       sign_flip;
  logic       own_class;
  logic       own_member;
  logic       remove;
  logic [3:0] start_min1;
  logic [7:0] start_idx;
  logic [3:0] start_min2;
  logic       below_min1;
  logic       below_min2;
  logic [3:0] next_min1;
  logic [7:0] next_idx;
  logic [3:0] next_min2;

  assign min1_inverted = state[3:0];
  assign min2_inverted = state[7:4];
  assign idx_inverted  = state[15:8];

  // Least member and parities of the update set
  assign winner  = target & wins;
  assign present = |target;

  always_comb begin
    least_inverted = 4'd0;
    edge_inverted  = 3'd0;
    for (int edge_number = 0; edge_number < 7; edge_number++) begin
      if (winner[edge_number]) begin
        least_inverted = least_inverted | update_inverted[4*edge_number +: 4];
        edge_inverted  = edge_inverted | ~3'(edge_number);
      end
    end
  end

  assign sign_flip = ^(target & sign_change);
  assign hard_flip = ^(target & hard);

  // Removal of the member's own old message, or of a committed sender
  assign own_class  = (idx_inverted[6:3] == class_inverted) && (idx_inverted[7] != round_offset);
  assign own_member = |({1'b0, target} & (8'd1 << ~idx_inverted[2:0]));
  assign remove     = (!fresh && own_class && own_member)
                      || (drop_committed && !idx_inverted[7] && idx_inverted != 8'h00);

  assign start_min1 = remove ? min2_inverted : min1_inverted;
  assign start_idx  = remove ? 8'h00 : idx_inverted;
  assign start_min2 = remove ? 4'd0 : min2_inverted;

  // Insertion of the least member
  assign below_min1 = present && (least_inverted > start_min1);
  assign below_min2 = present && (least_inverted > start_min2);

  always_comb begin
    next_min1 = start_min1;
    next_idx  = start_idx;
    next_min2 = start_min2;
    if (below_min1) begin
      next_min1 = least_inverted;
      next_idx  = {!round_offset, class_inverted, edge_inverted};
      next_min2 = start_min1;
    end else if (below_min2) begin
      next_min2 = least_inverted;
    end
  end

  assign state_next[3:0]  = next_min1;
  assign state_next[7:4]  = next_min2;
  assign state_next[15:8] = next_idx;
  assign state_next[16]   = state[16] ^ sign_flip ^ inject;
  assign state_next[17]   = state[17] ^ hard_flip;
  assign state_next[18]   = state[18] ^ det_flip;

endmodule
