// ---------------------------------------------------------------------------
// swd_engine.sv  BP engine: control, lane array and DEM memories
// ---------------------------------------------------------------------------
module swd_engine (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // configuration
  input  logic          cfg_write,
  input  logic [9:0]    cfg_addr,
  input  logic [63:0]   cfg_wdata,
  output logic          enabled,
  output logic [5:0]    threshold,
  output logic          dem_error,
  // window buffer
  input  logic [2:0]    rounds_held,
  input  logic          rounds_discarded,
  output logic          load_take,
  output logic          load_first,
  input  logic [431:0]  load_det,
  input  logic [71:0]   load_boundary,
  input  logic [23:0]   load_rounds,
  // results
  output logic          bp_done,
  output logic          bp_converged,
  output logic [3:0]    bp_iterations,
  output logic [431:0]  residual,
  output logic [143:0]  frame,
  output logic [71:0]   boundary_bp,
  output logic [3:0]    first_round,
  output logic [2:0]    commit_slot_base,
  output logic [6:0]    total_rows,
  input  logic          commit_release,
  // posterior scan
  input  logic [3:0]    scan_rd_en,
  input  logic [27:0]   scan_rd_addr,
  output logic [255:0]  scan_rd_data,
  // status
  output logic          busy,
  output logic          last_post_write,
  output logic          first_sign_read
);

  // DEM memory ports
  logic        prior_enable;
  logic        prior_write;
  logic [7:0]  prior_address;
  logic [63:0] prior_read_data;
  logic        class_enable;
  logic        class_write;
  logic [7:0]  class_address;
  logic [63:0] class_read_data;
  logic [63:0] memory_write_data;

  // Cycle issue
  logic        issue_valid;
  logic [2:0]  issue_round;
  logic [3:0]  issue_class;
  logic [3:0]  issue_row;
  logic        issue_pair;
  logic [1:0]  issue_fresh;
  logic [1:0]  issue_bank;
  logic [6:0]  issue_address0;
  logic [6:0]  issue_address1;
  logic [1:0]  issue_field;
  logic [62:0] class_edges;
  logic [17:0] class_effects;

  // Window load and passes
  logic       slot_base;
  logic       window_first;
  logic       load_write;
  logic       pass_valid;
  logic [1:0] pass_step;
  logic       squash;
  logic       iteration_clear;
  logic       satisfied;

  swd_sram_dem u_dem_prior (
    .clk   (core_clk),
    .en    (prior_enable),
    .we    (prior_write),
    .addr  (prior_address),
    .wdata (memory_write_data),
    .rdata (prior_read_data)
  );

  swd_sram_dem u_dem_class (
    .clk   (core_clk),
    .en    (class_enable),
    .we    (class_write),
    .addr  (class_address),
    .wdata (memory_write_data),
    .rdata (class_read_data)
  );

  swd_part_ctrl u_ctrl (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .enabled           (enabled),
    .threshold         (threshold),
    .dem_error         (dem_error),
    .prior_enable      (prior_enable),
    .prior_write       (prior_write),
    .prior_address     (prior_address),
    .class_enable      (class_enable),
    .class_write       (class_write),
    .class_address     (class_address),
    .memory_write_data (memory_write_data),
    .class_read_data   (class_read_data),
    .rounds_held       (rounds_held),
    .rounds_discarded  (rounds_discarded),
    .load_take         (load_take),
    .load_first        (load_first),
    .load_rounds       (load_rounds),
    .issue_valid       (issue_valid),
    .issue_round       (issue_round),
    .issue_class       (issue_class),
    .issue_row         (issue_row),
    .issue_pair        (issue_pair),
    .issue_fresh       (issue_fresh),
    .issue_bank        (issue_bank),
    .issue_address0    (issue_address0),
    .issue_address1    (issue_address1),
    .issue_field       (issue_field),
    .class_edges       (class_edges),
    .class_effects     (class_effects),
    .slot_base         (slot_base),
    .window_first      (window_first),
    .load_write        (load_write),
    .pass_valid        (pass_valid),
    .pass_step         (pass_step),
    .squash            (squash),
    .iteration_clear   (iteration_clear),
    .satisfied         (satisfied),
    .bp_done           (bp_done),
    .bp_converged      (bp_converged),
    .bp_iterations     (bp_iterations),
    .first_round       (first_round),
    .commit_slot_base  (commit_slot_base),
    .total_rows        (total_rows),
    .commit_release    (commit_release),
    .busy              (busy),
    .last_post_write   (last_post_write),
    .first_sign_read   (first_sign_read)
  );

  swd_bp_array u_array (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_round    (issue_round),
    .issue_class    (issue_class),
    .issue_row      (issue_row),
    .issue_pair     (issue_pair),
    .issue_fresh    (issue_fresh),
    .issue_bank     (issue_bank),
    .issue_address0 (issue_address0),
    .issue_address1 (issue_address1),
    .issue_field    (issue_field),
    .class_edges    (class_edges),
    .class_effects  (class_effects),
    .prior_word     (prior_read_data),
    .slot_base      (slot_base),
    .window_first   (window_first),
    .load_write     (load_write),
    .load_det       (load_det),
    .load_boundary  (load_boundary),
    .pass_valid     (pass_valid),
    .pass_step      (pass_step),
    .squash         (squash),
    .iteration_clear (iteration_clear),
    .satisfied      (satisfied),
    .residual       (residual),
    .frame          (frame),
    .boundary       (boundary_bp),
    .scan_rd_en     (scan_rd_en),
    .scan_rd_addr   (scan_rd_addr),
    .scan_rd_data   (scan_rd_data)
  );

endmodule
