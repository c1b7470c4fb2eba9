// ---------------------------------------------------------------------------
// swd_bp_array.sv  BP lanes, check-state array and column memories
// ---------------------------------------------------------------------------
module swd_bp_array #(
  parameter int LANES = 12
) (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // cycle issue
  input  logic          issue_valid,
  input  logic [2:0]    issue_round,
  input  logic [3:0]    issue_class,
  input  logic [3:0]    issue_row,
  input  logic          issue_pair,
  input  logic [1:0]    issue_fresh,
  input  logic [1:0]    issue_bank,
  input  logic [6:0]    issue_address0,
  input  logic [6:0]    issue_address1,
  input  logic [1:0]    issue_field,
  // class descriptor and priors, one cycle after issue
  input  logic [62:0]   class_edges,
  input  logic [17:0]   class_effects,
  input  logic [63:0]   prior_word,
  // window load and passes
  input  logic          slot_base,
  input  logic          window_first,
  input  logic          load_write,
  input  logic [431:0]  load_det,
  input  logic [71:0]   load_boundary,
  input  logic          pass_valid,
  input  logic [1:0]    pass_step,
  input  logic          squash,
  input  logic          iteration_clear,
  // results
  output logic          satisfied,
  output logic [431:0]  residual,
  output logic [143:0]  frame,
  output logic [71:0]   boundary,
  // posterior scan
  input  logic [3:0]    scan_rd_en,
  input  logic [27:0]   scan_rd_addr,
  output logic [255:0]  scan_rd_data
);

  localparam int ROWS      = 12;
  localparam int GROUPS    = 6;
  localparam int POSITIONS = 6;
  localparam int CHECKS    = 72;
  localparam int SLOTS     = 6;
  localparam int BANKS     = 2;
  localparam int EDGES     = 7;
  localparam int EFFECTS   = 2;
  localparam int FIELDS    = 9;
  localparam int MEMORIES  = 4;

  // Stored check: ~min1 [3:0], ~min2 [7:4], ~idx [15:8], par 16, acc 17, det 18
  localparam int STATE_BITS = 19;
  localparam int READ_BITS  = 13;

  if (LANES != 12) begin : g_lanes_check
    $error("swd_bp_array: the column memory layout supports LANES = 12 only");
  end

  function automatic logic [2:0] round_slot(input logic [2:0] round, input logic base);
    logic [3:0] sum;
    sum = {1'b0, round} + (base ? 4'd3 : 4'd0);
    return (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
  endfunction

  function automatic logic [2:0] one_hot3(input logic [1:0] value);
    return 3'b001 << value;
  endfunction

  // ---------------------------------------------------------------------------
  // Check-state array
  // ---------------------------------------------------------------------------
  logic [STATE_BITS-1:0] check_state [SLOTS][CHECKS];
  logic [STATE_BITS-1:0] check_next  [SLOTS][CHECKS];
  logic                  row_write   [SLOTS][ROWS];
  logic                  acc_write   [SLOTS];

  // acc of a slot has one gate, so that all of it clears in one cycle
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic              acc_clock;
    logic [CHECKS-1:0] acc_state;

    swd_clock_gate u_acc_gate (
      .clk          (core_clk),
      .enable       (acc_write[slot]),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (acc_clock)
    );

    always_ff @(posedge acc_clock) begin
      for (int check = 0; check < CHECKS; check++) begin
        acc_state[check] <= check_next[slot][check][17];
      end
    end

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic                  row_clock;
      logic [STATE_BITS-2:0] row_state [POSITIONS];

      swd_clock_gate u_gate (
        .clk          (core_clk),
        .enable       (row_write[slot][row]),
        .reset_active (!rst_n),
        .scan_en      (scan_en),
        .gated_clk    (row_clock)
      );

      for (genvar position = 0; position < POSITIONS; position++) begin : g_check
        always_ff @(posedge row_clock) begin
          row_state[position] <= {
            check_next[slot][POSITIONS*row+position][18],
            check_next[slot][POSITIONS*row+position][16:0]
          };
        end

        assign check_state[slot][POSITIONS*row+position] = {
          row_state[position][17],
          acc_state[POSITIONS*row+position],
          row_state[position][16:0]
        };
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Column memories
  // ---------------------------------------------------------------------------
  logic [MEMORIES-1:0] sign_read_enable;
  logic [6:0]          sign_read_address    [MEMORIES];
  logic [63:0]         sign_read_data       [MEMORIES];
  logic [MEMORIES-1:0] column_write_enable;
  logic [6:0]          column_write_address [MEMORIES];
  logic [63:0]         column_write_mask    [MEMORIES];
  logic [63:0]         sign_write_data      [MEMORIES];
  logic [63:0]         post_write_data      [MEMORIES];
  logic [63:0]         post_read_data       [MEMORIES];

  swd_sram_rf u_sign0 (
    .clk     (core_clk),
    .rd_en   (sign_read_enable[0]),
    .rd_addr (sign_read_address[0]),
    .rd_data (sign_read_data[0]),
    .wr_en   (column_write_enable[0]),
    .wr_addr (column_write_address[0]),
    .wr_mask (column_write_mask[0]),
    .wr_data (sign_write_data[0])
  );

  swd_sram_rf u_sign1 (
    .clk     (core_clk),
    .rd_en   (sign_read_enable[1]),
    .rd_addr (sign_read_address[1]),
    .rd_data (sign_read_data[1]),
    .wr_en   (column_write_enable[1]),
    .wr_addr (column_write_address[1]),
    .wr_mask (column_write_mask[1]),
    .wr_data (sign_write_data[1])
  );

  swd_sram_rf u_sign2 (
    .clk     (core_clk),
    .rd_en   (sign_read_enable[2]),
    .rd_addr (sign_read_address[2]),
    .rd_data (sign_read_data[2]),
    .wr_en   (column_write_enable[2]),
    .wr_addr (column_write_address[2]),
    .wr_mask (column_write_mask[2]),
    .wr_data (sign_write_data[2])
  );

  swd_sram_rf u_sign3 (
    .clk     (core_clk),
    .rd_en   (sign_read_enable[3]),
    .rd_addr (sign_read_address[3]),
    .rd_data (sign_read_data[3]),
    .wr_en   (column_write_enable[3]),
    .wr_addr (column_write_address[3]),
    .wr_mask (column_write_mask[3]),
    .wr_data (sign_write_data[3])
  );

  swd_sram_rf u_post0 (
    .clk     (core_clk),
    .rd_en   (scan_rd_en[0]),
    .rd_addr (scan_rd_addr[6:0]),
    .rd_data (post_read_data[0]),
    .wr_en   (column_write_enable[0]),
    .wr_addr (column_write_address[0]),
    .wr_mask (column_write_mask[0]),
    .wr_data (post_write_data[0])
  );

  swd_sram_rf u_post1 (
    .clk     (core_clk),
    .rd_en   (scan_rd_en[1]),
    .rd_addr (scan_rd_addr[13:7]),
    .rd_data (post_read_data[1]),
    .wr_en   (column_write_enable[1]),
    .wr_addr (column_write_address[1]),
    .wr_mask (column_write_mask[1]),
    .wr_data (post_write_data[1])
  );

  swd_sram_rf u_post2 (
    .clk     (core_clk),
    .rd_en   (scan_rd_en[2]),
    .rd_addr (scan_rd_addr[20:14]),
    .rd_data (post_read_data[2]),
    .wr_en   (column_write_enable[2]),
    .wr_addr (column_write_address[2]),
    .wr_mask (column_write_mask[2]),
    .wr_data (post_write_data[2])
  );

  swd_sram_rf u_post3 (
    .clk     (core_clk),
    .rd_en   (scan_rd_en[3]),
    .rd_addr (scan_rd_addr[27:21]),
    .rd_data (post_read_data[3]),
    .wr_en   (column_write_enable[3]),
    .wr_addr (column_write_address[3]),
    .wr_mask (column_write_mask[3]),
    .wr_data (post_write_data[3])
  );

  assign scan_rd_data = {post_read_data[3], post_read_data[2], post_read_data[1], post_read_data[0]};

  // Edge-sign reads of the issued cycle
  always_comb begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      logic first_word;
      logic second_word;
      first_word  = (issue_bank == 2'(memory));
      second_word = (2'(issue_bank + 2'd1) == 2'(memory));
      sign_read_enable[memory]  = issue_valid && (first_word || second_word);
      sign_read_address[memory] = first_word ? issue_address0 : issue_address1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: memory data and descriptor decode
  // ---------------------------------------------------------------------------
  logic       s1_valid;
  logic [2:0] s1_round;
  logic [3:0] s1_class;
  logic [3:0] s1_row;
  logic       s1_pair;
  logic [1:0] s1_fresh;
  logic [1:0] s1_bank;
  logic [6:0] s1_address0;
  logic [6:0] s1_address1;
  logic [1:0] s1_field;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid && !squash;
    end
  end

  always_ff @(posedge core_clk) begin
    s1_round    <= issue_round;
    s1_class    <= issue_class;
    s1_row      <= issue_row;
    s1_pair     <= issue_pair;
    s1_fresh    <= issue_fresh;
    s1_bank     <= issue_bank;
    s1_address0 <= issue_address0;
    s1_address1 <= issue_address1;
    s1_field    <= issue_field;
  end

  // Lane edge signs from the two words of the cycle
  logic [6:0] s1_lane_signs [LANES];

  always_comb begin
    logic [125:0] words;
    words = {sign_read_data[2'(s1_bank + 2'd1)][62:0], sign_read_data[s1_bank][62:0]};
    for (int lane = 0; lane < LANES; lane++) begin
      case (s1_field)
        2'd1:    s1_lane_signs[lane] = words[7*(lane+3) +: 7];
        2'd2:    s1_lane_signs[lane] = words[7*(lane+6) +: 7];
        default: s1_lane_signs[lane] = words[7*lane +: 7];
      endcase
    end
  end

  // Edge geometry
  logic        s1_round_bank;
  logic [2:0]  s1_read_select   [BANKS];
  logic        s1_kept          [EDGES];
  logic        s1_offset        [EDGES];
  logic [2:0]  s1_group         [EDGES][2];
  logic        s1_swap          [EDGES];
  logic [11:0] s1_row_onehot    [EDGES][2];
  logic [5:0]  s1_rotate_onehot [EDGES];

  always_comb begin
    logic [2:0] this_slot;
    logic [2:0] next_slot;
    this_slot     = round_slot(s1_round, slot_base);
    next_slot     = round_slot(3'(s1_round + 3'd1), slot_base);
    s1_round_bank = this_slot[0];
    for (int bank = 0; bank < BANKS; bank++) begin
      if (1'(bank) == s1_round_bank) begin
        s1_read_select[bank] = one_hot3(this_slot[2:1]);
      end else if (s1_round != 3'd5) begin
        s1_read_select[bank] = one_hot3(next_slot[2:1]);
      end else begin
        s1_read_select[bank] = 3'b000;
      end
    end
  end

  always_comb begin
    for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
      logic       present;
      logic       offset;
      logic [3:0] row_shift;
      logic [2:0] position_shift;
      logic [4:0] row_sum;
      logic [3:0] first_row;
      logic [3:0] second_row;
      present        = class_edges[9*edge_number+8];
      offset         = class_edges[9*edge_number+7];
      row_shift      = class_edges[9*edge_number+3 +: 4];
      position_shift = class_edges[9*edge_number +: 3];
      if (row_shift >= 4'd12) begin
        row_shift = row_shift - 4'd12;
      end
      if (position_shift >= 3'd6) begin
        position_shift = position_shift - 3'd6;
      end
      row_sum = {1'b0, s1_row} + {1'b0, row_shift};
      if (row_sum >= 5'd12) begin
        row_sum = row_sum - 5'd12;
      end
      first_row  = row_sum[3:0];
      second_row = (first_row == 4'd11) ? 4'd0 : 4'(first_row + 4'd1);
      s1_kept[edge_number]      = present && !(offset && s1_round == 3'd5);
      s1_offset[edge_number]    = offset;
      s1_swap[edge_number]      = row_shift[0];
      s1_rotate_onehot[edge_number] = 6'b000001 << position_shift;
      if (first_row[0]) begin
        s1_group[edge_number][0] = second_row[3:1];
        s1_group[edge_number][1] = first_row[3:1];
      end else begin
        s1_group[edge_number][0] = first_row[3:1];
        s1_group[edge_number][1] = second_row[3:1];
      end
      for (int parity = 0; parity < 2; parity++) begin
        s1_row_onehot[edge_number][parity] = 12'd1 << (GROUPS * int'(1'(s1_round_bank ^ offset))
                                                       + int'(s1_group[edge_number][parity]));
      end
    end
  end

  // Data effects, used for rounds 0 to 2 only
  logic       s1_effect_valid  [EFFECTS];
  logic       s1_effect_block  [EFFECTS];
  logic [3:0] s1_effect_row    [EFFECTS];
  logic [2:0] s1_effect_rotate [EFFECTS];

  always_comb begin
    for (int effect = 0; effect < EFFECTS; effect++) begin
      logic [3:0] row_shift;
      logic [2:0] position_shift;
      logic [4:0] row_sum;
      row_shift      = class_effects[9*effect+3 +: 4];
      position_shift = class_effects[9*effect +: 3];
      if (row_shift >= 4'd12) begin
        row_shift = row_shift - 4'd12;
      end
      if (position_shift >= 3'd6) begin
        position_shift = position_shift - 3'd6;
      end
      row_sum = {1'b0, s1_row} + {1'b0, row_shift};
      if (row_sum >= 5'd12) begin
        row_sum = row_sum - 5'd12;
      end
      s1_effect_valid[effect]  = class_effects[9*effect+8] && (s1_round < 3'd3);
      s1_effect_block[effect]  = class_effects[9*effect+7];
      s1_effect_row[effect]    = row_sum[3:0];
      s1_effect_rotate[effect] = position_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: read network and lane sums
  // ---------------------------------------------------------------------------
  logic        s2_valid;
  logic [2:0]  s2_round;
  logic [3:0]  s2_class;
  logic        s2_pair;
  logic [1:0]  s2_fresh;
  logic [1:0]  s2_bank;
  logic [6:0]  s2_address0;
  logic [6:0]  s2_address1;
  logic [1:0]  s2_field;
  logic        s2_round_bank;
  logic [2:0]  s2_read_select   [BANKS];
  logic [2:0]  s2_row_select    [BANKS][ROWS][2];
  logic [4:0]  s2_own_tag       [BANKS][2];
  logic        s2_kept          [EDGES];
  logic        s2_offset        [EDGES];
  logic [2:0]  s2_group         [EDGES][2];
  logic        s2_swap          [EDGES];
  logic [11:0] s2_row_onehot    [EDGES][2];
  logic [5:0]  s2_rotate_onehot [EDGES];
  logic [4:0]  s2_prior         [LANES];
  logic [6:0]  s2_lane_signs    [LANES];
  logic        s2_effect_valid  [EFFECTS];
  logic        s2_effect_block  [EFFECTS];
  logic [3:0]  s2_effect_row    [EFFECTS];
  logic [2:0]  s2_effect_rotate [EFFECTS];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !squash;
    end
  end

  always_ff @(posedge core_clk) begin
    s2_round      <= s1_round;
    s2_class      <= s1_class;
    s2_pair       <= s1_pair;
    s2_fresh      <= s1_fresh;
    s2_bank       <= s1_bank;
    s2_address0   <= s1_address0;
    s2_address1   <= s1_address1;
    s2_field      <= s1_field;
    s2_round_bank <= s1_round_bank;
    s2_read_select <= s1_read_select;
    // Round selects, one copy for each half row to keep the fan-out small
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        s2_row_select[bank][row][0] <= s1_read_select[bank];
        s2_row_select[bank][row][1] <= s1_read_select[bank];
      end
    end
    // Inverted {dr, class} of a sender of this cycle's class, per bank,
    // one copy for each half of the rows to keep the fan-out small
    for (int bank = 0; bank < BANKS; bank++) begin
      s2_own_tag[bank][0] <= {1'(bank) == s1_round_bank, ~s1_class};
      s2_own_tag[bank][1] <= {1'(bank) == s1_round_bank, ~s1_class};
    end
    s2_kept       <= s1_kept;
    s2_offset     <= s1_offset;
    s2_group      <= s1_group;
    s2_swap       <= s1_swap;
    s2_row_onehot    <= s1_row_onehot;
    s2_rotate_onehot <= s1_rotate_onehot;
    s2_lane_signs <= s1_lane_signs;
    s2_effect_valid  <= s1_effect_valid;
    s2_effect_block  <= s1_effect_block;
    s2_effect_row    <= s1_effect_row;
    s2_effect_rotate <= s1_effect_rotate;
    for (int lane = 0; lane < LANES; lane++) begin
      s2_prior[lane] <= prior_word[5*lane +: 5];
    end
  end

  // Read bus: the two rounds of the cycle, one per bank
  // Bus word: ~min1 [3:0], ~min2 [7:4], ~idx[2:0] [10:8], own class 11, par 12
  logic [READ_BITS-1:0] read_bus [BANKS][GROUPS][2][POSITIONS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int position = 0; position < POSITIONS; position++) begin
          logic [READ_BITS-1:0] value;
          logic [4:0]           sender;
          value  = '0;
          sender = '0;
          for (int slot = 0; slot < 3; slot++) begin
            logic [STATE_BITS-1:0] state;
            state = check_state[2*slot+bank][POSITIONS*row+position];
            if (s2_row_select[bank][row][position/3][slot]) begin
              value = value | {state[16], 1'b0, state[10:0]};
              sender = sender | state[15:11];
            end
          end
          value[11] = sender == s2_own_tag[bank][row/GROUPS];
          read_bus[bank][row/2][row%2][position] = value;
        end
      end
    end
  end

  // Sender match against the reading edge
  logic [EDGES-1:0] read_hit [BANKS][GROUPS][2][POSITIONS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int parity = 0; parity < 2; parity++) begin
          for (int position = 0; position < POSITIONS; position++) begin
            logic [READ_BITS-1:0] value;
            value = read_bus[bank][group][parity][position];
            for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
              read_hit[bank][group][parity][position][edge_number] =
                value[11] && (value[10:8] == ~3'(edge_number));
            end
          end
        end
      end
    end
  end

  // Row selection, message magnitude and rotation per edge
  logic [3:0] lane_magnitude [LANES][EDGES];
  logic       lane_parity    [LANES][EDGES];

  always_comb begin
    for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
      logic [3:0] row_magnitude     [2][POSITIONS];
      logic       row_par           [2][POSITIONS];
      logic [3:0] swapped_magnitude [2][POSITIONS];
      logic       swapped_par       [2][POSITIONS];
      for (int parity = 0; parity < 2; parity++) begin
        for (int position = 0; position < POSITIONS; position++) begin
          logic [READ_BITS-1:0] value;
          logic                 hit;
          value = '0;
          hit   = 1'b0;
          for (int bank = 0; bank < BANKS; bank++) begin
            for (int group = 0; group < GROUPS; group++) begin
              if (s2_row_onehot[edge_number][parity][GROUPS*bank+group]) begin
                value = value | read_bus[bank][group][parity][position];
                hit   = hit | read_hit[bank][group][parity][position][edge_number];
              end
            end
          end
          row_magnitude[parity][position] = hit ? ~value[7:4] : ~value[3:0];
          row_par[parity][position]       = value[12];
        end
      end
      for (int lane_row = 0; lane_row < 2; lane_row++) begin
        for (int position = 0; position < POSITIONS; position++) begin
          logic parity;
          parity = 1'(lane_row) ^ s2_swap[edge_number];
          swapped_magnitude[lane_row][position] = row_magnitude[parity][position];
          swapped_par[lane_row][position]       = row_par[parity][position];
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_magnitude[lane][edge_number] = 4'd0;
        lane_parity[lane][edge_number]    = 1'b0;
        for (int shift = 0; shift < POSITIONS; shift++) begin
          if (s2_rotate_onehot[edge_number][shift]) begin
            lane_magnitude[lane][edge_number] = lane_magnitude[lane][edge_number]
              | swapped_magnitude[lane / POSITIONS][(lane % POSITIONS + shift) % POSITIONS];
            lane_parity[lane][edge_number] = lane_parity[lane][edge_number]
              | swapped_par[lane / POSITIONS][(lane % POSITIONS + shift) % POSITIONS];
          end
        end
      end
    end
  end

  // Lane sums
  logic [8:0]  lane_total     [LANES];
  logic [34:0] lane_message   [LANES];
  logic [6:0]  lane_old_signs [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [6:0]  active;
    logic [27:0] magnitude;
    logic [6:0]  negative;

    always_comb begin
      for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
        logic fresh;
        fresh = s2_fresh[s2_offset[edge_number]];
        active[edge_number]               = s2_kept[edge_number] && !fresh;
        magnitude[4*edge_number +: 4]     = lane_magnitude[lane][edge_number];
        negative[edge_number]             = lane_parity[lane][edge_number] ^ s2_lane_signs[lane][edge_number];
        lane_old_signs[lane][edge_number] = fresh ? 1'b0 : s2_lane_signs[lane][edge_number];
      end
    end

    swd_bp_lane u_lane (
      .prior     (s2_prior[lane]),
      .active    (active),
      .magnitude (magnitude),
      .negative  (negative),
      .total     (lane_total[lane]),
      .message   (lane_message[lane])
    );
  end

  // Member masks: edges of one parity slot that reach the same check row
  logic [EDGES-1:0] s2_member_valid [2];
  logic [EDGES-1:0] s2_same_row     [2][EDGES];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
        logic lane_row;
        lane_row = 1'(parity) ^ s2_swap[edge_number];
        s2_member_valid[parity][edge_number] = s2_kept[edge_number] && (!lane_row || s2_pair);
      end
      for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
        for (int other = 0; other < EDGES; other++) begin
          s2_same_row[parity][edge_number][other] = (other != edge_number)
            && s2_member_valid[parity][other]
            && (s2_offset[other] == s2_offset[edge_number])
            && (s2_group[other][parity] == s2_group[edge_number][parity]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: extrinsic messages, update network and merge
  // ---------------------------------------------------------------------------
  logic             s3_valid;
  logic [2:0]       s3_round;
  logic [3:0]       s3_class;
  logic             s3_pair;
  logic [1:0]       s3_fresh;
  logic [1:0]       s3_bank;
  logic [6:0]       s3_address0;
  logic [6:0]       s3_address1;
  logic [1:0]       s3_field;
  logic             s3_round_bank;
  logic [2:0]       s3_update_select [BANKS];
  logic [2:0]       s3_row_select    [BANKS][ROWS];
  logic             s3_kept          [EDGES];
  logic             s3_swap          [EDGES];
  logic [11:0]      s3_row_onehot    [EDGES][2];
  logic [5:0]       s3_rotate_onehot [EDGES];
  logic [EDGES-1:0] s3_member_valid  [2];
  logic [EDGES-1:0] s3_same_row      [2][EDGES];
  logic [8:0]       s3_total         [LANES];
  logic [34:0]      s3_message       [LANES];
  logic [6:0]       s3_old_signs     [LANES];
  logic             s3_effect_valid  [EFFECTS];
  logic             s3_effect_block  [EFFECTS];
  logic [3:0]       s3_effect_row    [EFFECTS];
  logic [2:0]       s3_effect_rotate [EFFECTS];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_round         <= s2_round;
    s3_class         <= s2_class;
    s3_pair          <= s2_pair;
    s3_fresh         <= s2_fresh;
    s3_bank          <= s2_bank;
    s3_address0      <= s2_address0;
    s3_address1      <= s2_address1;
    s3_field         <= s2_field;
    s3_round_bank    <= s2_round_bank;
    s3_update_select <= s2_read_select;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        s3_row_select[bank][row] <= s2_row_select[bank][row][0];
      end
    end
    s3_kept          <= s2_kept;
    s3_swap          <= s2_swap;
    s3_row_onehot    <= s2_row_onehot;
    s3_rotate_onehot <= s2_rotate_onehot;
    s3_member_valid  <= s2_member_valid;
    s3_same_row      <= s2_same_row;
    s3_total         <= lane_total;
    s3_message       <= lane_message;
    s3_old_signs     <= lane_old_signs;
    s3_effect_valid  <= s2_effect_valid;
    s3_effect_block  <= s2_effect_block;
    s3_effect_row    <= s2_effect_row;
    s3_effect_rotate <= s2_effect_rotate;
  end

  // Extrinsic magnitudes, inverted like the stored minima, and new signs
  logic [3:0] lane_update    [LANES][EDGES];
  logic       lane_new_sign  [LANES][EDGES];
  logic       lane_hard      [LANES];
  logic       lane_valid     [LANES];
  logic       lane_high      [LANES];
  logic       lane_low       [LANES];
  logic [6:0] lane_posterior [LANES];

  // Posterior L = sat63(total)
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_high[lane] = !s3_total[lane][8] && s3_total[lane][7:6] != 2'b00;
      lane_low[lane]  = s3_total[lane][8] && (s3_total[lane][7:6] != 2'b11 || s3_total[lane][5:0] == 6'd0);
      if (lane_high[lane]) begin
        lane_posterior[lane] = 7'd63;
      end else if (lane_low[lane]) begin
        lane_posterior[lane] = 7'h41;
      end else begin
        lane_posterior[lane] = s3_total[lane][6:0];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_hard[lane]  = s3_total[lane][8];
      lane_valid[lane] = (lane < POSITIONS) || s3_pair;
      for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
        logic [7:0] extrinsic;
        logic       negative;
        logic       clamped;
        logic [3:0] low_size;
        extrinsic = s3_total[lane][7:0] - 8'(signed'(s3_message[lane][5*edge_number +: 5]));
        negative  = extrinsic[7];
        // |q| >= 15 from the upper bits, and |q| below that from a 4-bit negation
        if (negative) begin
          clamped  = extrinsic[6:4] != 3'b111 || extrinsic[3:0] <= 4'd1;
          low_size = 4'(~extrinsic[3:0] + 4'd1);
        end else begin
          clamped  = extrinsic[6:4] != 3'b000 || extrinsic[3:0] == 4'd15;
          low_size = extrinsic[3:0];
        end
        // A saturated L leaves |q| at 48 or more, with the sign of L
        if (lane_high[lane] || lane_low[lane]) begin
          negative = lane_low[lane];
          clamped  = 1'b1;
        end
        lane_new_sign[lane][edge_number] = negative;
        lane_update[lane][edge_number]   = clamped ? 4'd0 : ~low_size;
      end
    end
  end

  // Scatter to check positions: each edge reaches one row of each parity,
  // lane rows swapped by the parity of a_e, then rotated by b_e
  logic [3:0]       slot_update   [2][POSITIONS][EDGES];
  logic [EDGES-1:0] slot_flip     [2][POSITIONS];
  logic [EDGES-1:0] slot_hard     [2][POSITIONS];
  logic [EDGES-1:0] slot_new_sign [2][POSITIONS];

  always_comb begin
    for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
      logic [3:0] row_update   [2][POSITIONS];
      logic       row_flip     [2][POSITIONS];
      logic       row_hard     [2][POSITIONS];
      logic       row_new_sign [2][POSITIONS];
      for (int parity = 0; parity < 2; parity++) begin
        for (int position = 0; position < POSITIONS; position++) begin
          int same;
          int other;
          same  = POSITIONS * parity + position;
          other = POSITIONS * (1 - parity) + position;
          if (s3_swap[edge_number]) begin
            row_update[parity][position]   = lane_update[other][edge_number];
            row_flip[parity][position]     = lane_new_sign[other][edge_number] ^ s3_old_signs[other][edge_number];
            row_hard[parity][position]     = lane_hard[other];
            row_new_sign[parity][position] = lane_new_sign[other][edge_number];
          end else begin
            row_update[parity][position]   = lane_update[same][edge_number];
            row_flip[parity][position]     = lane_new_sign[same][edge_number] ^ s3_old_signs[same][edge_number];
            row_hard[parity][position]     = lane_hard[same];
            row_new_sign[parity][position] = lane_new_sign[same][edge_number];
          end
        end
      end
      for (int parity = 0; parity < 2; parity++) begin
        for (int position = 0; position < POSITIONS; position++) begin
          slot_update[parity][position][edge_number]   = 4'd0;
          slot_flip[parity][position][edge_number]     = 1'b0;
          slot_hard[parity][position][edge_number]     = 1'b0;
          slot_new_sign[parity][position][edge_number] = 1'b0;
          for (int shift = 0; shift < POSITIONS; shift++) begin
            if (s3_rotate_onehot[edge_number][shift]) begin
              slot_update[parity][position][edge_number] = slot_update[parity][position][edge_number]
                | row_update[parity][(position + POSITIONS - shift) % POSITIONS];
              slot_flip[parity][position][edge_number] = slot_flip[parity][position][edge_number]
                | row_flip[parity][(position + POSITIONS - shift) % POSITIONS];
              slot_hard[parity][position][edge_number] = slot_hard[parity][position][edge_number]
                | row_hard[parity][(position + POSITIONS - shift) % POSITIONS];
              slot_new_sign[parity][position][edge_number] = slot_new_sign[parity][position][edge_number]
                | row_new_sign[parity][(position + POSITIONS - shift) % POSITIONS];
            end
          end
        end
      end
    end
  end

  // Least member of each row group, lowest edge number on a tie
  logic [EDGES-1:0] slot_wins [2][POSITIONS];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        logic [EDGES-1:0] not_above [EDGES];
        for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
          for (int other = edge_number + 1; other < EDGES; other++) begin
            not_above[edge_number][other] =
              slot_update[parity][position][edge_number] >= slot_update[parity][position][other];
            not_above[other][edge_number] = !not_above[edge_number][other];
          end
          not_above[edge_number][edge_number] = 1'b1;
        end
        for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
          slot_wins[parity][position][edge_number] =
            &(not_above[edge_number] | ~s3_same_row[parity][edge_number]);
        end
      end
    end
  end

  // Edges reaching each check row of the two banks
  logic [EDGES-1:0] row_target [BANKS][ROWS];
  logic             row_any    [BANKS][ROWS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
          row_target[bank][row][edge_number] = s3_valid
            && s3_member_valid[row%2][edge_number]
            && s3_row_onehot[edge_number][row%2][GROUPS*bank+row/2];
        end
        row_any[bank][row] = |row_target[bank][row];
      end
    end
  end

  // Pass operations: step m handles rounds 2m and 2m+1, one in each bank
  logic       pass_init   [BANKS];
  logic       pass_toggle [BANKS];
  logic [2:0] pass_select [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [2:0] round;
      logic [2:0] slot;
      round = {pass_step, 1'(bank) != slot_base};
      slot  = round_slot(round, slot_base);
      pass_select[bank] = pass_valid ? one_hot3(slot[2:1]) : 3'b000;
      pass_init[bank]   = pass_valid && (window_first || round >= 3'd3);
      pass_toggle[bank] = pass_valid && !window_first && round == 3'd0;
    end
  end

  // Update bus: state of the rounds being merged, by field group
  logic [STATE_BITS-1:0] update_bus [BANKS][CHECKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        logic [2:0] select_min;
        logic [2:0] select_acc;
        logic [2:0] select_det;
        if (pass_valid) begin
          select_min = pass_init[bank] ? 3'b000 : pass_select[bank];
          select_acc = 3'b000;
          select_det = pass_select[bank];
        end else if (iteration_clear || !s3_valid) begin
          select_min = 3'b000;
          select_acc = 3'b000;
          select_det = 3'b000;
        end else begin
          select_min = s3_row_select[bank][row];
          select_acc = select_min;
          select_det = select_min;
        end
        for (int position = 0; position < POSITIONS; position++) begin
          logic [STATE_BITS-1:0] value;
          int                    check;
          check = POSITIONS * row + position;
          value = '0;
          for (int slot = 0; slot < 3; slot++) begin
            if (select_min[slot]) begin
              value[16:0] = value[16:0] | check_state[2*slot+bank][check][16:0];
            end
            if (select_acc[slot]) begin
              value[17] = value[17] | check_state[2*slot+bank][check][17];
            end
            if (select_det[slot]) begin
              value[18] = value[18] | check_state[2*slot+bank][check][18];
            end
          end
          update_bus[bank][check] = value;
        end
      end
    end
  end

  // Merge units, one per check position of each bank
  logic [71:0]           crossing;
  logic [STATE_BITS-1:0] merged         [BANKS][CHECKS];
  logic                  hard_flips     [BANKS][CHECKS];
  logic [3:0]            class_inverted;

  assign class_inverted = ~s3_class;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar check = 0; check < CHECKS; check++) begin : g_merge
      localparam int ROW      = check / POSITIONS;
      localparam int POSITION = check % POSITIONS;
      localparam int PARITY   = ROW % 2;

      logic [27:0] update_inverted;
      logic        inject;
      logic        det_flip;

      always_comb begin
        for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
          update_inverted[4*edge_number +: 4] = slot_update[PARITY][POSITION][edge_number];
        end
      end

      assign det_flip = pass_toggle[bank] && load_boundary[check];
      assign inject   = pass_init[bank] ? update_bus[bank][check][18]
                                        : pass_toggle[bank] && (load_boundary[check] ^ crossing[check]);

      swd_check_merge u_merge (
        .state           (update_bus[bank][check]),
        .target          (row_target[bank][ROW]),
        .wins            (slot_wins[PARITY][POSITION]),
        .update_inverted (update_inverted),
        .sign_change     (slot_flip[PARITY][POSITION]),
        .hard            (slot_hard[PARITY][POSITION]),
        .inject          (inject),
        .det_flip        (det_flip),
        .class_inverted  (class_inverted),
        .round_offset    (1'(bank) != s3_round_bank),
        .fresh           (s3_fresh[1'(bank) != s3_round_bank]),
        .drop_committed  (pass_toggle[bank]),
        .hard_flip       (hard_flips[bank][check]),
        .state_next      (merged[bank][check])
      );
    end
  end

  // Row write enables and next state
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic load_slot;
      if (window_first) begin
        load_slot = 1'b1;
      end else if (slot_base) begin
        load_slot = slot < 3;
      end else begin
        load_slot = slot >= 3;
      end
      for (int row = 0; row < ROWS; row++) begin
        logic merge_write;
        logic pass_write;
        merge_write = !pass_valid && s3_valid && s3_update_select[slot%2][slot/2] && row_any[slot%2][row];
        pass_write  = pass_select[slot%2][slot/2];
        row_write[slot][row] = merge_write || pass_write || (load_write && load_slot);
      end
      acc_write[slot] = iteration_clear
        || pass_select[slot%2][slot/2]
        || (!pass_valid && s3_valid && s3_update_select[slot%2][slot/2]);
      for (int check = 0; check < CHECKS; check++) begin
        logic load_value;
        if (slot < 3 && !window_first) begin
          load_value = load_det[CHECKS*(slot+3)+check];
        end else begin
          load_value = load_det[CHECKS*slot+check];
        end
        check_next[slot][check][17:0] = merged[slot%2][check][17:0];
        check_next[slot][check][18]   = (load_write && load_slot) ? load_value : merged[slot%2][check][18];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame, boundary and residual
  // ---------------------------------------------------------------------------
  logic [143:0] frame_toggle;
  logic [71:0]  boundary_toggle;
  logic [71:0]  crossing_toggle;
  logic         accumulator_clear;

  assign accumulator_clear = iteration_clear || (pass_valid && pass_step == 2'd0);

  always_comb begin
    frame_toggle = '0;
    for (int effect = 0; effect < EFFECTS; effect++) begin
      logic [POSITIONS-1:0] rotated [2];
      for (int lane_row = 0; lane_row < 2; lane_row++) begin
        for (int position = 0; position < POSITIONS; position++) begin
          rotated[lane_row][position] = 1'b0;
          for (int shift = 0; shift < POSITIONS; shift++) begin
            int lane;
            lane = POSITIONS * lane_row + (position + POSITIONS - shift) % POSITIONS;
            if (s3_effect_rotate[effect] == 3'(shift)) begin
              rotated[lane_row][position] = lane_hard[lane] && lane_valid[lane];
            end
          end
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        logic first_row;
        logic second_row;
        first_row  = s3_effect_row[effect] == 4'(row);
        second_row = s3_effect_row[effect] == 4'((row + ROWS - 1) % ROWS);
        for (int position = 0; position < POSITIONS; position++) begin
          logic hit;
          hit = (first_row && rotated[0][position]) || (second_row && rotated[1][position]);
          if (s3_valid && s3_effect_valid[effect] && hit) begin
            frame_toggle[CHECKS*int'(s3_effect_block[effect])+POSITIONS*row+position] ^= 1'b1;
          end
        end
      end
    end
  end

  // Boundary and crossing signs: dr = 1 edges of round 2 into round 3
  always_comb begin
    logic boundary_bank;
    boundary_bank = !slot_base;
    for (int check = 0; check < CHECKS; check++) begin
      logic [EDGES-1:0] target;
      logic             into_round3;
      target      = row_target[boundary_bank][check/POSITIONS];
      into_round3 = s3_valid && s3_round == 3'd2;
      boundary_toggle[check] = into_round3 && hard_flips[boundary_bank][check];
      crossing_toggle[check] = into_round3
        && ^(target & slot_new_sign[(check/POSITIONS)%2][check%POSITIONS]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (accumulator_clear) begin
      frame    <= '0;
      boundary <= '0;
      crossing <= '0;
    end else begin
      frame    <= frame ^ frame_toggle;
      boundary <= boundary ^ boundary_toggle;
      crossing <= crossing ^ crossing_toggle;
    end
  end

  always_comb begin
    logic any_defect;
    any_defect = 1'b0;
    for (int round = 0; round < SLOTS; round++) begin
      for (int check = 0; check < CHECKS; check++) begin
        logic [STATE_BITS-1:0] state;
        state = slot_base ? check_state[(round+3)%SLOTS][check] : check_state[round][check];
        residual[CHECKS*round+check] = state[17] ^ state[18];
      end
    end
    for (int bit_index = 0; bit_index < SLOTS*CHECKS; bit_index++) begin
      any_defect = any_defect | residual[bit_index];
    end
    satisfied = !any_defect;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: posterior and edge-sign writes
  // ---------------------------------------------------------------------------
  logic       s4_valid;
  logic [1:0] s4_bank;
  logic [6:0] s4_address0;
  logic [6:0] s4_address1;
  logic [1:0] s4_field;
  logic       s4_lane_valid [LANES];
  logic [6:0] s4_posterior  [LANES];
  logic [6:0] s4_signs      [LANES];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s4_bank       <= s3_bank;
    s4_address0   <= s3_address0;
    s4_address1   <= s3_address1;
    s4_field      <= s3_field;
    s4_lane_valid <= lane_valid;
    s4_posterior  <= lane_posterior;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
        s4_signs[lane][edge_number] <= s3_kept[edge_number] && lane_new_sign[lane][edge_number];
      end
    end
  end

  // Two words a cycle: lanes in field order, then to their banks
  logic [8:0]  word_fields     [2];
  logic [62:0] word_signs      [2];
  logic [62:0] word_posteriors [2];

  always_comb begin
    for (int word = 0; word < 2; word++) begin
      word_fields[word]     = '0;
      word_signs[word]      = '0;
      word_posteriors[word] = '0;
      for (int field = 0; field < FIELDS; field++) begin
        for (int offset = 0; offset < 3; offset++) begin
          int lane;
          lane = field + FIELDS * word - 3 * offset;
          if (lane >= 0 && lane < LANES && s4_field == 2'(offset)) begin
            word_fields[word][field]            = s4_lane_valid[lane];
            word_signs[word][7*field +: 7]      = s4_signs[lane];
            word_posteriors[word][7*field +: 7] = s4_posterior[lane];
          end
        end
      end
    end
  end

  always_comb begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      logic word;
      logic first_word;
      logic second_word;
      first_word  = (s4_bank == 2'(memory));
      second_word = (2'(s4_bank + 2'd1) == 2'(memory));
      word        = !first_word;
      column_write_enable[memory]  = s4_valid && (first_word || second_word);
      column_write_address[memory] = first_word ? s4_address0 : s4_address1;
      sign_write_data[memory]      = {1'b0, word_signs[word]};
      post_write_data[memory]      = {1'b0, word_posteriors[word]};
      column_write_mask[memory]    = '0;
      for (int field = 0; field < FIELDS; field++) begin
        column_write_mask[memory][7*field +: 7] = {7{word_fields[word][field]}};
      end
    end
  end

  // A cycle's two words lie in two banks, within the 126 words of the ring.
  // The second word holds columns only in a cycle with two rows, so an
  // unpaired last cycle of a full round may address word 126, which belongs
  // to no round slot. Checked from the first reset on, since a random start
  // can hold any state.
  bit reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen && rst_n && issue_valid) begin
      assert (issue_address0 <= 7'd125 && (!issue_pair || issue_address1 <= 7'd125));
    end
    if (reset_seen && rst_n && s4_valid) begin
      assert ($countones(column_write_enable) == 2 && s4_address0 <= 7'd125);
    end
  end

endmodule
