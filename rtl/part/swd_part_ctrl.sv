// ---------------------------------------------------------------------------
// swd_part_ctrl.sv  Window sequencing, BP schedule and DEM access
// ---------------------------------------------------------------------------
module swd_part_ctrl (
  input  logic          core_clk,
  input  logic          rst_n,
  // configuration
  input  logic          cfg_write,
  input  logic [9:0]    cfg_addr,
  input  logic [63:0]   cfg_wdata,
  output logic          enabled,
  output logic [5:0]    threshold,
  output logic          dem_error,
  // DEM memories
  output logic          prior_enable,
  output logic          prior_write,
  output logic [7:0]    prior_address,
  output logic          class_enable,
  output logic          class_write,
  output logic [7:0]    class_address,
  output logic [63:0]   memory_write_data,
  input  logic [63:0]   class_read_data,
  // window buffer
  input  logic [2:0]    rounds_held,
  input  logic          rounds_discarded,
  output logic          load_take,
  output logic          load_first,
  input  logic [23:0]   load_rounds,
  // cycle issue to the array
  output logic          issue_valid,
  output logic [2:0]    issue_round,
  output logic [3:0]    issue_class,
  output logic [3:0]    issue_row,
  output logic          issue_pair,
  output logic [1:0]    issue_fresh,
  output logic [1:0]    issue_bank,
  output logic [6:0]    issue_address0,
  output logic [6:0]    issue_address1,
  output logic [1:0]    issue_field,
  output logic [62:0]   class_edges,
  output logic [17:0]   class_effects,
  // window load and passes
  output logic          slot_base,
  output logic          window_first,
  output logic          load_write,
  output logic          pass_valid,
  output logic [1:0]    pass_step,
  output logic          squash,
  output logic          iteration_clear,
  input  logic          satisfied,
  // results
  output logic          bp_done,
  output logic          bp_converged,
  output logic [3:0]    bp_iterations,
  output logic [3:0]    first_round,
  output logic [2:0]    commit_slot_base,
  output logic [6:0]    total_rows,
  input  logic          commit_release,
  // status
  output logic          busy,
  output logic          last_post_write,
  output logic          first_sign_read
);

  localparam int CLASSES   = 12;
  localparam int MAX_ROWS  = 126;
  localparam int ITER_CAP  = 7;

  localparam logic [9:0] CTRL_ADDRESS = 10'h200;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN,
    DONE
  } window_state_t;

  function automatic logic [2:0] round_slot(input logic [2:0] round, input logic base);
    logic [3:0] sum;
    sum = {1'b0, round} + (base ? 4'd3 : 4'd0);
    return (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration writes
  // ---------------------------------------------------------------------------
  logic        config_valid;
  logic [9:0]  config_address;
  logic [63:0] config_data;
  logic        config_ctrl;
  logic        config_prior;
  logic        config_class;
  logic [3:0]  iter_cap;
  logic        first_pending;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= cfg_write;
    end
  end

  always_ff @(posedge core_clk) begin
    config_address <= cfg_addr;
    config_data    <= cfg_wdata;
  end

  assign config_ctrl  = config_valid && config_address == CTRL_ADDRESS;
  assign config_prior = config_valid && !enabled && !busy && config_address[9:8] == 2'b00;
  assign config_class = config_valid && !enabled && !busy && config_address[9:8] == 2'b01;

  assign memory_write_data = config_data;

  // CTRL
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enabled   <= 1'b0;
      iter_cap  <= 4'(ITER_CAP);
      threshold <= 6'd4;
    end else if (config_ctrl) begin
      enabled   <= config_data[0];
      threshold <= config_data[10:5];
      if (config_data[4:1] == 4'd0 || config_data[4:1] > 4'(ITER_CAP)) begin
        iter_cap <= 4'(ITER_CAP);
      end else begin
        iter_cap <= config_data[4:1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Class table
  // ---------------------------------------------------------------------------
  // Rows and data effects of every class are copied from the configuration
  // writes, so that a class change needs only the edge word from memory.
  logic [3:0]         class_rows    [CLASSES];
  logic [17:0]        class_effect  [CLASSES];
  logic [CLASSES-1:0] class_present;
  logic               walk_active;
  logic [3:0]         walk_class;
  logic [6:0]         walk_total;
  logic               info_write;
  logic [6:0]         info_class;

  assign info_class = config_address[7:1];
  assign info_write = config_class && config_address[0] && info_class < 7'(CLASSES);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int number = 0; number < CLASSES; number++) begin
        class_rows[number] <= 4'd0;
      end
    end else if (info_write) begin
      class_rows[info_class[3:0]] <= (config_data[3:0] > 4'd12) ? 4'd12 : config_data[3:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (info_write) begin
      class_effect[info_class[3:0]] <= config_data[21:4];
    end
  end

  // Walk of the class table: present classes and the 126-row limit
  logic [3:0] walk_rows;

  always_comb begin
    walk_rows = 4'd0;
    for (int number = 0; number < CLASSES; number++) begin
      if (walk_class == 4'(number)) begin
        walk_rows = class_rows[number];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walk_active   <= 1'b0;
      walk_class    <= 4'd0;
      walk_total    <= 7'd0;
      class_present <= '0;
      dem_error     <= 1'b0;
    end else if (info_write) begin
      walk_active <= 1'b1;
      walk_class  <= 4'd0;
      walk_total  <= 7'd0;
      dem_error   <= 1'b0;
    end else if (walk_active) begin
      logic [7:0] total;
      total = {1'b0, walk_total} + {4'd0, walk_rows};
      if (total > 8'(MAX_ROWS)) begin
        class_present[walk_class] <= 1'b0;
        dem_error                 <= 1'b1;
      end else begin
        class_present[walk_class] <= walk_rows != 4'd0;
        walk_total                <= total[6:0];
      end
      walk_class <= walk_class + 4'd1;
      if (walk_class == 4'(CLASSES - 1)) begin
        walk_active <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window sequencing
  // ---------------------------------------------------------------------------
  window_state_t state;
  logic       load_phase;
  logic       pass_start;
  logic       iteration_start;
  logic [3:0] iteration;
  logic [3:0] iteration_cap;
  logic       decision;
  logic       stop;
  logic       marker_s1;
  logic       marker_s2;
  logic       marker_s3;
  logic       marker_s4;
  logic       valid_s1;
  logic       valid_s2;
  logic       valid_s3;
  logic       valid_s4;
  logic       issue_marker;

  assign decision = state == RUN && marker_s4;
  assign stop     = satisfied || iteration >= iteration_cap;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      load_take     <= 1'b0;
      load_first    <= 1'b0;
      load_write    <= 1'b0;
      load_phase    <= 1'b0;
      first_pending <= 1'b1;
      window_first  <= 1'b0;
      slot_base     <= 1'b0;
      iteration     <= 4'd0;
      iteration_cap <= 4'(ITER_CAP);
      bp_done       <= 1'b0;
      bp_converged  <= 1'b0;
      bp_iterations <= 4'd0;
      first_round   <= 4'd0;
    end else begin
      load_take  <= 1'b0;
      load_write <= 1'b0;
      bp_done    <= 1'b0;
      if ((config_ctrl && enabled && !config_data[0]) || rounds_discarded) begin
        first_pending <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (enabled && !walk_active && !config_ctrl && !rounds_discarded
              && rounds_held >= (first_pending ? 3'd6 : 3'd3)) begin
            state         <= LOAD;
            load_take     <= 1'b1;
            load_first    <= first_pending;
            window_first  <= first_pending;
            first_pending <= 1'b0;
            slot_base     <= first_pending ? 1'b0 : !slot_base;
            iteration     <= 4'd1;
            iteration_cap <= iter_cap;
            load_phase    <= 1'b0;
          end
        end
        LOAD: begin
          load_phase <= 1'b1;
          if (!load_phase) begin
            load_write <= 1'b1;
          end else begin
            first_round <= load_rounds[3:0];
            state       <= RUN;
          end
        end
        RUN: begin
          if (decision) begin
            if (stop) begin
              state         <= DONE;
              bp_done       <= 1'b1;
              bp_converged  <= satisfied;
              bp_iterations <= iteration;
            end else begin
              iteration <= iteration + 4'd1;
            end
          end
        end
        DONE: begin
          if (commit_release) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy             = state != IDLE;
  assign total_rows       = walk_total;
  assign commit_slot_base = {1'b0, slot_base, slot_base};

  // Load pass: three steps through the merge units
  assign pass_start = state == LOAD && (load_phase ? window_first : !window_first);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_step  <= 2'd0;
    end else if (pass_start) begin
      pass_valid <= 1'b1;
      pass_step  <= 2'd0;
    end else if (pass_valid) begin
      pass_step <= pass_step + 2'd1;
      if (pass_step == 2'd2) begin
        pass_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // BP schedule
  // ---------------------------------------------------------------------------
  // The plan stage (p_*) holds the next cycle to issue and reads its class
  // descriptor. The next iteration is issued two cycles after the last one,
  // before the stop decision is known, and is squashed if BP stops.
  logic       p_valid;
  logic       p_marker;
  logic [2:0] p_round;
  logic [3:0] p_class;
  logic [3:0] p_row;
  logic       p_class_first;
  logic       p_first_iteration;
  logic       p_window_start;
  logic [6:0] p_word;
  logic [1:0] p_field;
  logic [6:0] p_index;

  logic [CLASSES-1:0] later_classes;
  logic               next_class_found;
  logic [3:0]         next_class;
  logic               first_class_found;
  logic [3:0]         first_class;
  logic [3:0]         p_rows;
  logic               p_pair;
  logic               p_same_class;
  logic               p_last;
  logic               advance;

  always_comb begin
    first_class_found = 1'b0;
    first_class       = 4'd0;
    for (int number = CLASSES - 1; number >= 0; number--) begin
      if (class_present[number]) begin
        first_class_found = 1'b1;
        first_class       = 4'(number);
      end
    end
  end

  always_comb begin
    for (int number = 0; number < CLASSES; number++) begin
      later_classes[number] = class_present[number] && 4'(number) > p_class;
    end
    next_class_found = 1'b0;
    next_class       = 4'd0;
    for (int number = CLASSES - 1; number >= 0; number--) begin
      if (later_classes[number]) begin
        next_class_found = 1'b1;
        next_class       = 4'(number);
      end
    end
  end

  always_comb begin
    p_rows = 4'd0;
    for (int number = 0; number < CLASSES; number++) begin
      if (p_class == 4'(number)) begin
        p_rows = class_rows[number];
      end
    end
  end

  assign p_pair       = 5'(p_row) + 5'd1 < 5'(p_rows);
  assign p_same_class = 5'(p_row) + 5'd2 < 5'(p_rows);
  assign p_last       = p_valid && !p_same_class && !next_class_found && p_round == 3'd5;
  assign advance      = p_valid || p_marker;
  assign squash       = decision && stop;

  assign iteration_start = (state == LOAD && load_phase) || (state == RUN && marker_s1 && !squash);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      p_valid  <= 1'b0;
      p_marker <= 1'b0;
    end else if (iteration_start) begin
      p_valid  <= first_class_found;
      p_marker <= !first_class_found;
    end else if (squash) begin
      p_valid  <= 1'b0;
      p_marker <= 1'b0;
    end else if (advance) begin
      p_marker <= 1'b0;
      if (p_marker || p_last) begin
        p_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (iteration_start) begin
      p_round           <= 3'd0;
      p_class           <= first_class;
      p_row             <= 4'd0;
      p_class_first     <= 1'b1;
      p_first_iteration <= state == LOAD;
      p_window_start    <= state == LOAD;
      p_word            <= 7'd0;
      p_field           <= 2'd0;
      p_index           <= 7'd0;
    end else if (advance && p_valid) begin
      p_window_start <= 1'b0;
      p_index        <= p_index + 7'd1;
      if (p_same_class) begin
        p_row         <= p_row + 4'd2;
        p_class_first <= 1'b0;
        p_word        <= p_word + ((p_field == 2'd2) ? 7'd2 : 7'd1);
        p_field       <= (p_field == 2'd2) ? 2'd0 : p_field + 2'd1;
      end else if (next_class_found) begin
        p_class       <= next_class;
        p_row         <= 4'd0;
        p_class_first <= 1'b1;
        if (p_pair) begin
          p_word  <= p_word + ((p_field == 2'd2) ? 7'd2 : 7'd1);
          p_field <= (p_field == 2'd2) ? 2'd0 : p_field + 2'd1;
        end else begin
          p_word  <= p_word + ((p_field == 2'd0) ? 7'd0 : 7'd1);
          p_field <= (p_field == 2'd0) ? 2'd2 : p_field - 2'd1;
        end
      end else begin
        p_round       <= p_round + 3'd1;
        p_class       <= first_class;
        p_row         <= 4'd0;
        p_class_first <= 1'b1;
        p_word        <= 7'd0;
        p_field       <= 2'd0;
        p_index       <= 7'd0;
      end
    end
  end

  // Issue stage
  logic       sign_read_first;
  logic       s0_class_first;
  logic [6:0] s0_index;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_valid     <= 1'b0;
      issue_marker    <= 1'b0;
      sign_read_first <= 1'b0;
    end else begin
      issue_valid     <= advance && p_valid && !squash;
      issue_marker    <= advance && (p_marker || p_last) && !squash;
      sign_read_first <= advance && p_valid && p_window_start;
    end
  end

  always_ff @(posedge core_clk) begin
    logic [2:0] slot;
    logic [6:0] address;
    slot    = round_slot(p_round, slot_base);
    address = 7'(21 * int'(slot)) + 7'(p_word[6:2]);
    issue_round    <= p_round;
    issue_class    <= p_class;
    issue_row      <= p_row;
    issue_pair     <= p_pair;
    issue_fresh[0] <= p_first_iteration && (window_first || p_round >= 3'd3);
    issue_fresh[1] <= p_first_iteration && (window_first || p_round >= 3'd2);
    issue_bank     <= p_word[1:0];
    issue_address0 <= address;
    issue_address1 <= (p_word[1:0] == 2'd3) ? address + 7'd1 : address;
    issue_field    <= p_field;
    s0_class_first <= p_class_first;
    s0_index       <= p_index;
  end

  // Class descriptor, captured as the class's first cycle issues
  always_ff @(posedge core_clk) begin
    if (issue_valid && s0_class_first) begin
      class_edges <= class_read_data[62:0];
      for (int number = 0; number < CLASSES; number++) begin
        if (issue_class == 4'(number)) begin
          class_effects <= class_effect[number];
        end
      end
    end
  end

  // Decision point: the end marker reaches the write stage
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      marker_s1 <= 1'b0;
      marker_s2 <= 1'b0;
      marker_s3 <= 1'b0;
      marker_s4 <= 1'b0;
      valid_s1  <= 1'b0;
      valid_s2  <= 1'b0;
      valid_s3  <= 1'b0;
      valid_s4  <= 1'b0;
    end else begin
      marker_s1 <= issue_marker && !squash;
      marker_s2 <= marker_s1 && !squash;
      marker_s3 <= marker_s2;
      marker_s4 <= marker_s3;
      valid_s1  <= issue_valid && !squash;
      valid_s2  <= valid_s1 && !squash;
      valid_s3  <= valid_s2;
      valid_s4  <= valid_s3;
    end
  end

  // Both status pulses come one cycle after their event, so the
  // turnaround between them is measured exactly.

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      iteration_clear <= 1'b0;
      last_post_write <= 1'b0;
      first_sign_read <= 1'b0;
    end else begin
      iteration_clear <= decision && !stop;
      last_post_write <= decision && stop && valid_s4;
      first_sign_read <= sign_read_first;
    end
  end

  // ---------------------------------------------------------------------------
  // DEM memory ports
  // ---------------------------------------------------------------------------
  // DEM writes are refused while a window is in progress, so a write never
  // meets a BP read and the ports need no arbiter.
  assign prior_enable  = config_prior || issue_valid;
  assign prior_write   = config_prior;
  assign prior_address = config_prior ? config_address[7:0] : {1'b0, s0_index};
  assign class_enable  = config_class || (p_valid && p_class_first);
  assign class_write   = config_class;
  assign class_address = config_class ? config_address[7:0] : {3'd0, p_class, 1'b0};

endmodule
