// ---------------------------------------------------------------------------
// swd_commit.sv  Commit record, posterior scan, ring and output port
// ---------------------------------------------------------------------------
module swd_commit (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          bp_done,
  input  logic          bp_converged,
  input  logic [3:0]    bp_iterations,
  input  logic [143:0]  frame,
  input  logic [71:0]   boundary_bp,
  input  logic [3:0]    first_round,
  input  logic [2:0]    commit_slot_base,
  input  logic [6:0]    total_rows,
  input  logic [5:0]    threshold,
  output logic          commit_release,
  input  logic          postproc_done,
  input  logic [71:0]   postproc_flips,
  input  logic [6:0]    postproc_pushed,
  input  logic [6:0]    postproc_pairs,
  output logic          boundary_write,
  output logic [71:0]   boundary_final,
  output logic [3:0]    scan_rd_en,
  output logic [27:0]   scan_rd_addr,
  input  logic [255:0]  scan_rd_data,
  output logic          cor_valid,
  output logic [127:0]  cor_data,
  output logic          cor_last,
  input  logic          cor_credit,
  output logic          record_write,
  output logic [15:0]   windows,
  output logic [3:0]    last_iterations,
  output logic          last_converged,
  output logic [6:0]    last_pushed
);

  localparam int BANKS      = 4;
  localparam int FIELDS     = 9;
  localparam int RING_DEPTH = 64;
  localparam int CREDITS    = 4;
  localparam logic [6:0] KEY_EMPTY = 7'd126;

  logic         reset_active;

  // ---------------------------------------------------------------------------
  // Least of two and three sort keys
  // ---------------------------------------------------------------------------
  function automatic logic [6:0] least_of_two(input logic [6:0] first, input logic [6:0] second);
    return (second < first) ? second : first;
  endfunction

  // The three compares run side by side to keep the tree shallow.
  function automatic logic [6:0] least_of_three(input logic [6:0] first,
                                                input logic [6:0] second,
                                                input logic [6:0] third);
    logic first_below_second;
    logic first_below_third;
    logic second_below_third;
    first_below_second = (first <= second);
    first_below_third  = (first <= third);
    second_below_third = (second <= third);
    if (first_below_second && first_below_third) begin
      return first;
    end
    if (!first_below_second && second_below_third) begin
      return second;
    end
    return third;
  endfunction

  function automatic logic [6:0] slot_address(input logic [2:0] slot);
    case (slot)
      3'd0:    return 7'd0;
      3'd1:    return 7'd21;
      3'd2:    return 7'd42;
      3'd3:    return 7'd63;
      3'd4:    return 7'd84;
      default: return 7'd105;
    endcase
  endfunction

  assign reset_active = !rst_n;

  // ---------------------------------------------------------------------------
  // Commit sequence
  // ---------------------------------------------------------------------------
  logic         commit_active;
  logic         accept;
  logic         post_event;
  logic         post_latched;
  logic         released;
  logic         release_due;
  logic         room;
  logic         scan_idle;
  logic         write_due;
  logic         write_now;
  logic [6:0]   queue_count;
  logic         send_second;

  logic         record_clk;
  logic [143:0] frame_q;
  logic [3:0]   iterations_q;
  logic         converged_q;
  logic [3:0]   first_round_q;
  logic [6:0]   rows_q;
  logic [6:0]   low_limit_q;
  logic [6:0]   pushed_q;
  logic [6:0]   pairs_q;

  assign accept     = bp_done && !commit_active;
  assign post_event = commit_active && !post_latched && (converged_q || postproc_done);
  assign room       = (queue_count != 7'(RING_DEPTH));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      commit_active <= 1'b0;
      post_latched  <= 1'b0;
      released      <= 1'b0;
    end else if (accept) begin
      commit_active <= 1'b1;
      post_latched  <= 1'b0;
      released      <= 1'b0;
    end else begin
      if (write_now) begin
        commit_active <= 1'b0;
      end
      if (post_event) begin
        post_latched <= 1'b1;
      end
      if (release_due) begin
        released <= 1'b1;
      end
    end
  end

  // The engine may start the next window once the results are held here,
  // while the posterior scan and the ring write finish in the background.
  assign release_due = commit_active && !released && (post_event || post_latched) && room;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      commit_release <= 1'b0;
    end else begin
      commit_release <= release_due;
    end
  end

  // Record fields from the engine
  swd_clock_gate u_record_gate (
    .clk          (core_clk),
    .enable       (accept),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    frame_q       <= frame;
    iterations_q  <= bp_iterations;
    converged_q   <= bp_converged;
    first_round_q <= first_round;
    rows_q        <= total_rows;
    low_limit_q   <= (threshold == 6'd0) ? 7'd0 : {threshold, 1'b0} - 7'd1;
  end

  // Post-processor results
  always_ff @(posedge core_clk) begin
    if (post_event) begin
      pushed_q <= converged_q ? 7'd0 : postproc_pushed;
      pairs_q  <= converged_q ? 7'd0 : postproc_pairs;
    end
  end

  assign boundary_write = post_event;
  assign boundary_final = converged_q ? boundary_bp : boundary_bp ^ postproc_flips;

  // ---------------------------------------------------------------------------
  // Posterior scan
  // ---------------------------------------------------------------------------
  // Banks 0 and 1 are read in one cycle and banks 2 and 3 in the next. The
  // scan then takes two cycles a word address, and the committed slots are
  // still read well ahead of the next window's first write to them.
  //
  // A posterior L is ranked by the key {m, n}, where n is its sign and m is
  // L, inverted when negative. The key is 2|L| - n, so it orders as |L| does
  // without an increment per field, and |L| < threshold is key < 2 threshold - 1.
  logic         scan_active;
  logic         scan_half;
  logic [1:0]   scan_round;
  logic [2:0]   scan_slot;
  logic [6:0]   scan_address;
  logic [6:0]   row_base;
  logic [6:0]   rows_remaining;
  logic [2:0]   rows_now;
  logic [1:0]   half_rows;
  logic         slot_end;
  logic [2:0]   next_slot;
  logic         data_pending;
  logic         half_pending;
  logic [1:0]   rows_pending;
  logic [127:0] half_data;
  logic         read_valid;
  logic         stage_valid;
  logic [6:0]   field_value [2][FIELDS];
  logic [6:0]   field_key [2][FIELDS];
  logic [6:0]   group_key [2][3];
  logic [6:0]   bank_key [2];
  logic [3:0]   bank_low [2];
  logic [6:0]   bank_key_q [2];
  logic [3:0]   bank_low_q [2];
  logic [6:0]   scan_key;
  logic [11:0]  low_count;
  logic [6:0]   cycle_key;
  logic [4:0]   cycle_low;
  logic [5:0]   min_llr;

  assign rows_remaining = rows_q - row_base;
  assign rows_now       = (rows_remaining > 7'd6) ? 3'd6 : rows_remaining[2:0];
  assign slot_end       = scan_half && (rows_remaining <= 7'd6);
  assign next_slot      = (scan_slot == 3'd5) ? 3'd0 : scan_slot + 3'd1;

  // Rows of this word held in the half being read, three at most
  always_comb begin
    if (!scan_half) begin
      half_rows = (rows_now > 3'd3) ? 2'd3 : rows_now[1:0];
    end else if (rows_now > 3'd3) begin
      half_rows = 2'(rows_now - 3'd3);
    end else begin
      half_rows = 2'd0;
    end
  end

  // Read addresses
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
    end else if (accept) begin
      scan_active <= (total_rows != 7'd0);
    end else if (slot_end && scan_round == 2'd2) begin
      scan_active <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      scan_half    <= 1'b0;
      scan_round   <= 2'd0;
      scan_slot    <= commit_slot_base;
      scan_address <= slot_address(commit_slot_base);
      row_base     <= 7'd0;
    end else if (scan_active) begin
      scan_half <= !scan_half;
      if (slot_end) begin
        scan_round   <= scan_round + 2'd1;
        scan_slot    <= next_slot;
        scan_address <= slot_address(next_slot);
        row_base     <= 7'd0;
      end else if (scan_half) begin
        scan_address <= scan_address + 7'd1;
        row_base     <= row_base + 7'd6;
      end
    end
  end

  assign scan_rd_en   = {{2{scan_active && scan_half}}, {2{scan_active && !scan_half}}};
  assign scan_rd_addr = {BANKS{scan_address}};

  // Read data
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      data_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      data_pending <= scan_active;
      read_valid   <= data_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    half_pending <= scan_half;
    rows_pending <= half_rows;
  end

  assign half_data = half_pending ? scan_rd_data[255:128] : scan_rd_data[127:0];

  // Keys are formed as the word is taken. Fields past the last column get
  // the key of +63, which neither lowers the minimum nor counts as low.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int field = 0; field < FIELDS; field++) begin
        field_value[bank][field] = half_data[64 * bank + 7 * field +: 7];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (data_pending) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int field = 0; field < FIELDS; field++) begin
          if (2'((FIELDS * bank + field) / 6) < rows_pending) begin
            field_key[bank][field] <= {field_value[bank][field][5:0] ^ {6{field_value[bank][field][6]}},
                                       field_value[bank][field][6]};
          end else begin
            field_key[bank][field] <= KEY_EMPTY;
          end
        end
      end
    end
  end

  // Least key and low count of each bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_low[bank] = 4'd0;
      for (int field = 0; field < FIELDS; field++) begin
        bank_low[bank] = bank_low[bank] + 4'(field_key[bank][field] < low_limit_q);
      end
      for (int group = 0; group < 3; group++) begin
        group_key[bank][group] = least_of_three(field_key[bank][3 * group],
                                                field_key[bank][3 * group + 1],
                                                field_key[bank][3 * group + 2]);
      end
      bank_key[bank] = least_of_three(group_key[bank][0], group_key[bank][1], group_key[bank][2]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_valid) begin
      bank_key_q <= bank_key;
      bank_low_q <= bank_low;
    end
  end

  // Accumulation over the committed columns
  assign cycle_key = least_of_two(bank_key_q[0], bank_key_q[1]);
  assign cycle_low = 5'(bank_low_q[0]) + 5'(bank_low_q[1]);

  always_ff @(posedge core_clk) begin
    if (accept) begin
      scan_key  <= KEY_EMPTY;
      low_count <= 12'd0;
    end else if (stage_valid) begin
      scan_key  <= least_of_two(scan_key, cycle_key);
      low_count <= low_count + 12'(cycle_low);
    end
  end

  assign min_llr   = scan_key[6:1] + 6'(scan_key[0]);
  assign scan_idle = !scan_active && !data_pending && !read_valid && !stage_valid;

  // ---------------------------------------------------------------------------
  // Commit ring
  // ---------------------------------------------------------------------------
  logic         ring_enable;
  logic         ring_write_enable;
  logic [5:0]   ring_address;
  logic [255:0] ring_write_data;
  logic [255:0] ring_read_data;
  logic [5:0]   send_pointer;
  logic [2:0]   credits;
  logic         send_ready;
  logic         send_start;
  logic         capture_high;
  logic [2:0]   credits_spent;
  logic [3:0]   credits_next;

  // The write waits for a full ring rather than overwrite a record not yet sent.
  assign write_due  = commit_active && post_latched && scan_idle && room;
  assign write_now  = write_due && !send_second;
  assign send_ready = (queue_count != 7'd0) && (credits >= 3'd2);
  assign send_start = send_ready && !send_second && !write_now;

  assign ring_enable       = write_now || send_start || send_second;
  assign ring_write_enable = write_now;
  assign ring_address      = write_now ? windows[5:0] : send_pointer;
  assign ring_write_data   = {55'd0, first_round_q, low_count, min_llr, pairs_q, pushed_q,
                              converged_q, iterations_q, windows, frame_q};

  swd_sram_ring u_ring (
    .clk   (core_clk),
    .en    (ring_enable),
    .we    (ring_write_enable),
    .addr  (ring_address),
    .wdata (ring_write_data),
    .rdata (ring_read_data)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_count  <= 7'd0;
      send_pointer <= 6'd0;
      windows      <= 16'd0;
    end else begin
      queue_count <= queue_count + 7'(write_now) - 7'(send_start);
      if (send_second) begin
        send_pointer <= send_pointer + 6'd1;
      end
      if (write_now) begin
        windows <= windows + 16'd1;
      end
    end
  end

  // Status of the last committed window
  assign record_write = write_now;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_iterations <= 4'd0;
      last_converged  <= 1'b0;
      last_pushed     <= 7'd0;
    end else if (write_now) begin
      last_iterations <= iterations_q;
      last_converged  <= converged_q;
      last_pushed     <= pushed_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Correction port
  // ---------------------------------------------------------------------------
  // Each record is read twice on consecutive cycles, once for each beat, so
  // that no beat waits on the macro holding its output.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      send_second  <= 1'b0;
      capture_high <= 1'b0;
      cor_valid    <= 1'b0;
      cor_last     <= 1'b0;
    end else begin
      send_second  <= send_start;
      capture_high <= send_second;
      cor_valid    <= send_second || capture_high;
      cor_last     <= capture_high;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_second) begin
      cor_data <= ring_read_data[127:0];
    end else if (capture_high) begin
      cor_data <= ring_read_data[255:128];
    end
  end

  // Credits
  assign credits_spent = send_start ? 3'd2 : 3'd0;
  assign credits_next  = 4'(credits - credits_spent) + 4'(cor_credit);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credits <= 3'(CREDITS);
    end else begin
      credits <= (credits_next > 4'(CREDITS)) ? 3'(CREDITS) : credits_next[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Checked from the first reset on, since a random start can hold any state
  bit reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(bp_done && commit_active));
    end
  end

endmodule
