// ---------------------------------------------------------------------------
// swd_window.sv  Six-slot round buffer and boundary register
// ---------------------------------------------------------------------------
module swd_window (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enabled,
  input  logic         syn_valid,
  input  logic [71:0]  syn_data,
  input  logic [3:0]   syn_round,
  output logic [2:0]   rounds_held,
  output logic [7:0]   dropped,
  output logic         rounds_discarded,
  input  logic         load_take,
  input  logic         load_first,
  output logic [431:0] load_det,
  output logic [71:0]  load_boundary,
  output logic [23:0]  load_rounds,
  input  logic         boundary_write,
  input  logic [71:0]  boundary_final
);

  localparam int SLOTS = 6;
  localparam int HALF  = 3;

  logic         reset_active;
  logic [2:0]   write_pointer;
  logic         read_half;
  logic         upper_high;
  logic         arrival;
  logic         full;
  logic         gap;
  logic         low_half_busy;
  logic         restart_write;
  logic         normal_write;
  logic         drop;
  logic         discard;
  logic         accept;
  logic [2:0]   write_slot;
  logic         last_valid;
  logic [3:0]   last_round;
  logic [2:0]   taken;
  logic [5:0]   slot_write;
  logic [5:0]   slot_clk;
  logic [71:0]  slot_det   [SLOTS];
  logic [3:0]   slot_round [SLOTS];
  logic [215:0] low_half_det;
  logic [215:0] high_half_det;
  logic [11:0]  low_half_rounds;
  logic [11:0]  high_half_rounds;
  logic         boundary_load;
  logic         boundary_clk;

  assign reset_active = !rst_n;

  // ---------------------------------------------------------------------------
  // Slot occupancy
  // ---------------------------------------------------------------------------
  // A round out of sequence, or one that finds every slot full, discards the
  // rounds held, and the next window is a first window. Rounds taken by a load
  // in the same cycle still go to that window.
  assign arrival       = enabled && syn_valid;
  assign full          = (rounds_held == 3'(SLOTS));
  assign gap           = last_valid && (syn_round != last_round + 4'd1);
  assign low_half_busy = load_take && (load_first || !read_half);

  // After a gap the round restarts the buffer at slot 0. It is dropped
  // instead when a load reads slot 0 in the next cycle.
  assign restart_write = arrival && gap && !low_half_busy;
  assign normal_write  = arrival && !gap && !full;
  assign drop          = arrival && !restart_write && !normal_write;
  assign discard       = arrival && (gap || full);
  assign accept        = restart_write || normal_write;
  assign write_slot    = restart_write ? 3'd0 : write_pointer;

  always_comb begin
    taken = 3'd0;
    if (load_take) begin
      taken = load_first ? 3'(SLOTS) : 3'(HALF);
    end
  end

  // Clearing enable discards every held round.
  always_ff @(posedge core_clk) begin
    if (!rst_n || !enabled) begin
      rounds_held   <= 3'd0;
      write_pointer <= 3'd0;
      read_half     <= 1'b0;
    end else if (discard) begin
      rounds_held   <= 3'(restart_write);
      write_pointer <= 3'(restart_write);
      read_half     <= 1'b0;
    end else begin
      rounds_held <= rounds_held + 3'(normal_write) - taken;
      if (normal_write) begin
        write_pointer <= (write_pointer == 3'(SLOTS - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (load_take && !load_first) begin
        read_half <= !read_half;
      end
    end
  end

  assign rounds_discarded = discard;

  // Last round taken
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_round <= 4'd0;
    end else if (accept) begin
      last_valid <= 1'b1;
      last_round <= syn_round;
    end
  end

  // Dropped rounds
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dropped <= 8'd0;
    end else if (drop && dropped != 8'hFF) begin
      dropped <= dropped + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Round slots
  // ---------------------------------------------------------------------------
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign slot_write[slot] = accept && (write_slot == 3'(slot));

    swd_clock_gate u_gate (
      .clk          (core_clk),
      .enable       (slot_write[slot]),
      .reset_active (reset_active),
      .scan_en      (scan_en),
      .gated_clk    (slot_clk[slot])
    );

    logic [71:0] det;
    logic [3:0]  round_number;

    always_ff @(posedge slot_clk[slot]) begin
      det          <= syn_data;
      round_number <= syn_round;
    end

    assign slot_det[slot]   = det;
    assign slot_round[slot] = round_number;
  end

  // ---------------------------------------------------------------------------
  // Load data
  // ---------------------------------------------------------------------------
  // A first load always starts at slot 0, because the pointers restart there
  // whenever the buffer is emptied by reset, by clearing enable or by a discard.
  assign low_half_det     = {slot_det[2], slot_det[1], slot_det[0]};
  assign high_half_det    = {slot_det[5], slot_det[4], slot_det[3]};
  assign low_half_rounds  = {slot_round[2], slot_round[1], slot_round[0]};
  assign high_half_rounds = {slot_round[5], slot_round[4], slot_round[3]};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      upper_high <= 1'b0;
    end else if (load_take) begin
      upper_high <= load_first || read_half;
    end
  end

  assign load_det = {upper_high ? high_half_det : low_half_det, low_half_det};

  // Round numbers of the window
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      load_rounds <= 24'd0;
    end else if (load_take && load_first) begin
      load_rounds <= {high_half_rounds, low_half_rounds};
    end else if (load_take) begin
      load_rounds[11:0]  <= load_rounds[23:12];
      load_rounds[23:12] <= read_half ? high_half_rounds : low_half_rounds;
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary
  // ---------------------------------------------------------------------------
  assign boundary_load = boundary_write || (load_take && load_first);

  swd_clock_gate u_boundary_gate (
    .clk          (core_clk),
    .enable       (boundary_load),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (boundary_clk)
  );

  // A first window starts from a zero boundary.
  always_ff @(posedge boundary_clk) begin
    if (!rst_n || (load_take && load_first)) begin
      load_boundary <= 72'd0;
    end else begin
      load_boundary <= boundary_final;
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
    end else if (reset_seen && load_take) begin
      assert (!load_first || !read_half);
      assert (rounds_held >= taken);
    end
  end

endmodule
