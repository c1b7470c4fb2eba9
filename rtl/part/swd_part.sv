// ---------------------------------------------------------------------------
// swd_part.sv  Decoder partition
// ---------------------------------------------------------------------------
module swd_part (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          syn_valid,
  input  logic [71:0]   syn_data,
  input  logic [3:0]    syn_round,
  input  logic          cfg_valid,
  input  logic [9:0]    cfg_addr,
  input  logic [63:0]   cfg_wdata,
  output logic          cfg_ready,
  output logic [63:0]   sts_data,
  output logic          cor_valid,
  output logic [127:0]  cor_data,
  output logic          cor_last,
  input  logic          cor_credit,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // ---------------------------------------------------------------------------
  // Reset and input registers
  // ---------------------------------------------------------------------------
  logic         rst_q;
  logic         port_open;
  logic         cfg_write;
  logic [9:0]   cfg_address;
  logic [63:0]  cfg_data;
  logic         round_valid;
  logic [71:0]  round_data;
  logic [3:0]   round_number;
  logic         credit_return;

  // Ports open in the second cycle after rst_n rises. A transfer in the
  // first cycle of a reset, before cfg_ready can fall, is dropped as well.
  assign port_open = rst_n && cfg_ready;

  always_ff @(posedge core_clk) begin
    rst_q         <= rst_n;
    cfg_ready     <= rst_n;
    cfg_write     <= cfg_valid && port_open;
    round_valid   <= syn_valid && port_open;
    credit_return <= cor_credit && rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (cfg_valid) begin
      cfg_address <= cfg_addr;
      cfg_data    <= cfg_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (syn_valid) begin
      round_data   <= syn_data;
      round_number <= syn_round;
    end
  end

  // Scan chains are stitched in the layout.
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Window buffer
  // ---------------------------------------------------------------------------
  logic          enabled;
  logic [5:0]    threshold;
  logic          dem_error;
  logic [2:0]    rounds_held;
  logic [7:0]    dropped;
  logic          rounds_discarded;
  logic          load_take;
  logic          load_first;
  logic [431:0]  load_det;
  logic [71:0]   load_boundary;
  logic [23:0]   load_rounds;
  logic          boundary_write;
  logic [71:0]   boundary_final;

  swd_window u_window (
    .core_clk         (core_clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .enabled          (enabled),
    .syn_valid        (round_valid),
    .syn_data         (round_data),
    .syn_round        (round_number),
    .rounds_held      (rounds_held),
    .dropped          (dropped),
    .rounds_discarded (rounds_discarded),
    .load_take        (load_take),
    .load_first       (load_first),
    .load_det         (load_det),
    .load_boundary    (load_boundary),
    .load_rounds      (load_rounds),
    .boundary_write   (boundary_write),
    .boundary_final   (boundary_final)
  );

  // ---------------------------------------------------------------------------
  // BP engine
  // ---------------------------------------------------------------------------
  logic          bp_done;
  logic          bp_converged;
  logic [3:0]    bp_iterations;
  logic [431:0]  residual;
  logic [143:0]  frame;
  logic [71:0]   boundary_bp;
  logic [3:0]    first_round;
  logic [2:0]    commit_slot_base;
  logic [6:0]    total_rows;
  logic          commit_release;
  logic [3:0]    scan_rd_en;
  logic [27:0]   scan_rd_addr;
  logic [255:0]  scan_rd_data;
  logic          busy;
  logic          last_post_write;
  logic          first_sign_read;

  swd_engine u_engine (
    .core_clk         (core_clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_address),
    .cfg_wdata        (cfg_data),
    .enabled          (enabled),
    .threshold        (threshold),
    .dem_error        (dem_error),
    .rounds_held      (rounds_held),
    .rounds_discarded (rounds_discarded),
    .load_take        (load_take),
    .load_first       (load_first),
    .load_det         (load_det),
    .load_boundary    (load_boundary),
    .load_rounds      (load_rounds),
    .bp_done          (bp_done),
    .bp_converged     (bp_converged),
    .bp_iterations    (bp_iterations),
    .residual         (residual),
    .frame            (frame),
    .boundary_bp      (boundary_bp),
    .first_round      (first_round),
    .commit_slot_base (commit_slot_base),
    .total_rows       (total_rows),
    .commit_release   (commit_release),
    .scan_rd_en       (scan_rd_en),
    .scan_rd_addr     (scan_rd_addr),
    .scan_rd_data     (scan_rd_data),
    .busy             (busy),
    .last_post_write  (last_post_write),
    .first_sign_read  (first_sign_read)
  );

  // ---------------------------------------------------------------------------
  // Post-processor
  // ---------------------------------------------------------------------------
  logic          postproc_done;
  logic [71:0]   postproc_flips;
  logic [6:0]    postproc_pushed;
  logic [6:0]    postproc_pairs;

  swd_postproc u_postproc (
    .core_clk (core_clk),
    .rst_n    (rst_q),
    .start    (bp_done && !bp_converged),
    .residual (residual),
    .done     (postproc_done),
    .flips    (postproc_flips),
    .pushed   (postproc_pushed),
    .pairs    (postproc_pairs)
  );

  // ---------------------------------------------------------------------------
  // Commit unit
  // ---------------------------------------------------------------------------
  logic          record_write;
  logic [15:0]   windows;
  logic [3:0]    last_iterations;
  logic          last_converged;
  logic [6:0]    last_pushed;

  swd_commit u_commit (
    .core_clk         (core_clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .bp_done          (bp_done),
    .bp_converged     (bp_converged),
    .bp_iterations    (bp_iterations),
    .frame            (frame),
    .boundary_bp      (boundary_bp),
    .first_round      (first_round),
    .commit_slot_base (commit_slot_base),
    .total_rows       (total_rows),
    .threshold        (threshold),
    .commit_release   (commit_release),
    .postproc_done    (postproc_done),
    .postproc_flips   (postproc_flips),
    .postproc_pushed  (postproc_pushed),
    .postproc_pairs   (postproc_pairs),
    .boundary_write   (boundary_write),
    .boundary_final   (boundary_final),
    .scan_rd_en       (scan_rd_en),
    .scan_rd_addr     (scan_rd_addr),
    .scan_rd_data     (scan_rd_data),
    .cor_valid        (cor_valid),
    .cor_data         (cor_data),
    .cor_last         (cor_last),
    .cor_credit       (credit_return),
    .record_write     (record_write),
    .windows          (windows),
    .last_iterations  (last_iterations),
    .last_converged   (last_converged),
    .last_pushed      (last_pushed)
  );

  // ---------------------------------------------------------------------------
  // Window timing
  // ---------------------------------------------------------------------------
  function automatic logic [11:0] window_step(input logic [11:0] count);
    return (count == 12'hFFF) ? count : count + 12'd1;
  endfunction

  function automatic logic [7:0] turnaround_step(input logic [7:0] count);
    return (count == 8'hFF) ? count : count + 8'd1;
  endfunction

  logic [11:0]   engine_cycles;
  logic [11:0]   commit_cycles;
  logic [11:0]   window_cycles;
  logic [11:0]   max_window;
  logic [7:0]    turnaround_cycles;
  logic [7:0]    max_turnaround;
  logic [1:0]    release_seen;
  logic          turnaround_armed;

  // The count passes to a second counter at bp_done, because the next window
  // can load before this one's record reaches the ring.
  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      engine_cycles <= 12'd0;
      commit_cycles <= 12'd0;
    end else begin
      engine_cycles <= load_take ? 12'd1 : window_step(engine_cycles);
      commit_cycles <= bp_done ? window_step(engine_cycles) : window_step(commit_cycles);
    end
  end

  // Cycles from the load to the ring write, both included
  assign window_cycles = window_step(commit_cycles);

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      max_window <= 12'd0;
    end else if (record_write && window_cycles > max_window) begin
      max_window <= window_cycles;
    end
  end

  // Turnaround counts only for a window loaded within 2 cycles of the release.
  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      turnaround_cycles <= 8'd0;
      release_seen      <= 2'b00;
      turnaround_armed  <= 1'b0;
      max_turnaround    <= 8'd0;
    end else begin
      turnaround_cycles <= last_post_write ? 8'd1 : turnaround_step(turnaround_cycles);
      release_seen      <= {release_seen[0], commit_release};
      if (load_take) begin
        turnaround_armed <= |release_seen;
      end else if (first_sign_read) begin
        turnaround_armed <= 1'b0;
      end
      if (first_sign_read && turnaround_armed && turnaround_cycles > max_turnaround) begin
        max_turnaround <= turnaround_cycles;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status word
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      sts_data <= 64'd0;
    end else begin
      sts_data <= {5'd0, last_pushed, max_turnaround, max_window, dem_error, enabled,
                   busy, last_converged, last_iterations, dropped, windows};
    end
  end

endmodule
