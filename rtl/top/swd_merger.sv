// ---------------------------------------------------------------------------
// swd_merger.sv  Correction merger toward the east edge
// ---------------------------------------------------------------------------
module swd_merger (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        beat_valid,
  input  logic [3:0][127:0] beat_data,
  input  logic [3:0]        beat_last,
  output logic [3:0]        beat_credit,
  output logic              east_valid,
  output logic [127:0]      east_data,
  output logic [3:0]        east_tag,
  input  logic              east_credit,
  output logic [3:0]        credits,
  output logic              credit_overflow
);

  localparam logic [3:0] EAST_DEPTH = 4'd8;

  logic [3:0]        grant;
  logic [3:0]        head_valid;
  logic [3:0][128:0] head;
  logic [3:0]        queue_held;
  logic [3:0]        beat_queued;

  // ----- Partition buffers --------------------------------------------------

  // A beat goes straight into a free head register when the queue behind
  // it is empty, so that it can leave in the next cycle.
  for (genvar part = 0; part < 4; part++) begin : g_buffer
    logic [2:0]        write_select;
    logic [2:0]        read_select;
    logic [1:0]        queue_fill;
    logic [2:0][128:0] entries;
    logic [128:0]      queue_front;
    logic              head_free;
    logic              take_queue;
    logic              head_load;
    logic              push;
    logic              head_clk;
    logic              held_valid;
    logic [128:0]      held_beat;
    logic [1:0]        next_fill;
    logic              queued;

    assign queue_held[part] = queue_fill != 2'd0;
    assign head_free        = !head_valid[part] || grant[part];
    assign take_queue       = head_free && queue_held[part];
    assign head_load        = head_free && (queue_held[part] || beat_valid[part]);
    assign push             = beat_valid[part] && !(head_free && !queue_held[part]);

    // Queue entries
    for (genvar entry = 0; entry < 3; entry++) begin : g_entry
      logic         entry_clk;
      logic [128:0] stored;

      swd_clock_gate u_gate (
        .clk          (core_clk),
        .enable       (push && write_select[entry]),
        .reset_active (!rst_n),
        .scan_en      (scan_en),
        .gated_clk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= {beat_last[part], beat_data[part]};
      end

      assign entries[entry] = stored;
    end

    // Queue front
    always_comb begin
      queue_front = '0;
      for (int entry = 0; entry < 3; entry++) begin
        queue_front = queue_front | (entries[entry] & {129{read_select[entry]}});
      end
    end

    // Head register
    swd_clock_gate u_head_gate (
      .clk          (core_clk),
      .enable       (head_load),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (queue_held[part]) begin
        held_beat <= queue_front;
      end else begin
        held_beat <= {beat_last[part], beat_data[part]};
      end
    end

    assign head[part]        = held_beat;
    assign head_valid[part]  = held_valid;
    assign beat_queued[part] = queued;
    assign next_fill         = queue_fill + 2'(push) - 2'(take_queue);

    // Pointers are one-hot and rotate over the 3 entries. The queued flag
    // repeats the fill test for the arbiter alone, so that the wide head
    // multiplexer does not load the arbitration path.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        held_valid   <= 1'b0;
        write_select <= 3'b001;
        read_select  <= 3'b001;
        queue_fill   <= '0;
        queued       <= 1'b0;
      end else begin
        held_valid <= !head_free || head_load;
        queue_fill <= next_fill;
        queued     <= next_fill != 2'd0;
        if (push) begin
          write_select <= {write_select[1:0], write_select[2]};
        end
        if (take_queue) begin
          read_select <= {read_select[1:0], read_select[2]};
        end
      end
    end

  end

  // ----- Arbitration --------------------------------------------------------

  logic [3:0] eligible;
  logic [3:0] first_in_turn;
  logic [3:0] second_grant;
  logic [3:0] first_grant;
  logic       passed;
  logic       send_first;
  logic       send;

  // Both beats at hand
  for (genvar part = 0; part < 4; part++) begin : g_eligible
    assign eligible[part] = head_valid[part]
                            && !head[part][128]
                            && (beat_queued[part] || beat_valid[part]);
  end

  // Round robin from the partition after the last one sent
  always_comb begin
    first_grant = '0;
    for (int start = 0; start < 4; start++) begin
      passed = 1'b0;
      for (int step = 0; step < 4; step++) begin
        if (first_in_turn[start] && eligible[(start + step) % 4] && !passed) begin
          first_grant[(start + step) % 4] = 1'b1;
        end
        passed = passed || eligible[(start + step) % 4];
      end
    end
  end

  assign send_first  = second_grant == 4'd0 && eligible != 4'd0 && credits >= 4'd2;
  assign grant       = send_first ? first_grant : second_grant;
  assign send        = send_first || second_grant != 4'd0;
  assign beat_credit = grant;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      first_in_turn <= 4'b0001;
      second_grant  <= '0;
    end else begin
      second_grant <= send_first ? first_grant : 4'd0;
      if (send_first) begin
        first_in_turn <= {first_grant[2:0], first_grant[3]};
      end
    end
  end

  // ----- East output register -----------------------------------------------

  logic         east_clk;
  logic [128:0] granted;

  // Granted beat
  always_comb begin
    granted = '0;
    for (int part = 0; part < 4; part++) begin
      granted = granted | (head[part] & {129{grant[part]}});
    end
  end

  swd_clock_gate u_east_gate (
    .clk          (core_clk),
    .enable       (send),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_data <= granted[127:0];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_tag   <= '0;
    end else begin
      east_valid <= send;
      if (send) begin
        east_tag <= {1'b0, granted[128], grant[3] || grant[2], grant[3] || grant[1]};
      end
    end
  end

  // ----- East credits -------------------------------------------------------

  logic       credit_in;
  logic       credit_dropped;
  logic [3:0] credits_up;
  logic [3:0] credits_down;

  // Credit overflow
  assign credit_dropped = credit_in && !send && credits == EAST_DEPTH;
  assign credits_up     = credits + 4'd1;
  assign credits_down   = credits - 4'd1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_in       <= 1'b0;
      credits         <= EAST_DEPTH;
      credit_overflow <= 1'b0;
    end else begin
      credit_in <= east_credit;
      if (credit_dropped) begin
        credit_overflow <= 1'b1;
      end else if (credit_in && !send) begin
        credits <= credits_up;
      end else if (!credit_in && send) begin
        credits <= credits_down;
      end
    end
  end

endmodule
