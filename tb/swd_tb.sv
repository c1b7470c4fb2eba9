`timescale 1ns/1ps
// ---------------------------------------------------------------------------
// swd_tb.sv  Self-checking top-level testbench of swd_top
// ---------------------------------------------------------------------------

module swd_tb;

  import swd_tb_pkg::*;

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  real             core_period_ns = 1.111;
  int              core_high_ps;
  int              core_low_ps;
  logic            core_clk       = 1'b0;
  logic            apb_pclk       = 1'b0;
  logic            core_rst_n     = 1'b0;
  logic            apb_presetn    = 1'b0;
  longint unsigned core_cycle     = 0;
  bit              apb_checks     = 0;
  bit              core_checks    = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ps = int'(core_period_ns * 500.0);
    core_low_ps = int'(core_period_ns * 1000.0) - core_high_ps;
    forever begin
      #(core_low_ps * 1ps) core_clk = 1'b1;
      #(core_high_ps * 1ps) core_clk = 1'b0;
    end
  end

  // The APB clock starts off the core grid so that edges rarely coincide.
  initial begin
    #(3.3ns);
    forever begin
      apb_pclk = 1'b1;
      #(5ns);
      apb_pclk = 1'b0;
      #(5ns);
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
  end

  // =========================================================================
  // Design
  // =========================================================================

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         east_valid;
  logic [127:0] east_data;
  logic [3:0]   east_tag;
  logic         east_credit;
  logic [3:0]   credits_held;
  logic         scan_en     = 1'b0;
  logic [35:0]  scan_in     = '0;
  logic [35:0]  scan_out;

  swd_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .east_valid  (east_valid),
    .east_data   (east_data),
    .east_tag    (east_tag),
    .east_credit (east_credit),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  swd_tb_apb u_apb (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  swd_tb_east u_east (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .east_valid   (east_valid),
    .east_data    (east_data),
    .east_tag     (east_tag),
    .east_credit  (east_credit),
    .credits_held (credits_held)
  );

  swd_tb_protocol u_protocol (
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .east_valid   (east_valid),
    .east_tag     (east_tag),
    .credits_held (credits_held),
    .apb_checks   (apb_checks),
    .core_checks  (core_checks)
  );

  // Latencies at the partition ports
  always @(posedge core_clk) begin
    Latency::sample(core_checks && core_rst_n, east_valid, east_data, east_tag, credits_held);
  end

  // =========================================================================
  // Test case data
  // =========================================================================

  // A case's words form groups, each from a word with index 0 up to the
  // next one. The plan marks the groups that the framer completes, the
  // drops it counts and the complete rounds that follow a gap in the
  // round numbers, where the partitions start a new first window. Bit 68
  // of a group's first word asks for a link disable and enable before it.
  logic [68:0]  case_words[0:1023];
  logic [63:0]  case_dem[0:511];
  logic [63:0]  case_ctrl[0:1];
  logic [259:0] case_expected[0:511];
  logic [31:0]  case_counts[0:5];
  int           case_word_count;
  int           case_groups;
  int           case_windows;
  int           case_bp_cycles;
  bit           case_dem_error;
  int           group_first[$];
  int           group_size[$];
  bit           group_complete[$];
  bit           group_lost_before[$];
  bit           group_gap[$];
  bit           group_relink[$];

  function automatic bit group_is_complete(int first, int size);
    if (size < 5) begin
      return 0;
    end
    for (int index = 0; index < 5; index++) begin
      if (case_words[first + index][66:64] != 3'(index) || case_words[first + index][67] != case_words[first][67]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void plan_groups();
    bit pending_gap;
    bit delivered_any;
    logic last_parity;
    int first;
    group_first.delete();
    group_size.delete();
    group_complete.delete();
    group_lost_before.delete();
    group_gap.delete();
    group_relink.delete();
    for (int word = 0; word < case_word_count; word++) begin
      if (case_words[word][66:64] == 3'd0) begin
        group_first.push_back(word);
        group_size.push_back(1);
      end else if (group_size.size() > 0) begin
        group_size[group_size.size() - 1]++;
      end
    end
    case_groups = group_first.size();
    pending_gap = 0;
    delivered_any = 0;
    last_parity = 1'b0;
    for (int group = 0; group < case_groups; group++) begin
      first = group_first[group];
      group_relink.push_back(case_words[first][68]);
      group_lost_before.push_back(group > 0 && !group_relink[group] && case_words[first][67] == last_parity);
      group_complete.push_back(group_is_complete(first, group_size[group]));
      pending_gap |= group_lost_before[group] || (group_relink[group] && delivered_any);
      group_gap.push_back(group_complete[group] && pending_gap);
      pending_gap = !group_complete[group];
      delivered_any |= group_complete[group];
      last_parity = case_words[first][67];
    end
  endfunction

  task automatic load_case(string name);
    string folder;
    int total_rows;
    int rows;
    folder = $sformatf("tests/cases/%s", name);
    foreach (case_counts[index]) begin
      case_counts[index] = '1;
    end
    $readmemh({folder, "/counts.hex"}, case_counts);
    $readmemh({folder, "/rounds.hex"}, case_words);
    $readmemh({folder, "/dem.hex"}, case_dem);
    $readmemh({folder, "/ctrl.hex"}, case_ctrl);
    $readmemh({folder, "/expected.hex"}, case_expected);
    if (case_counts[5] === '1 || case_counts[0] == 0 || case_counts[0] > 1024 || case_counts[1] > 512) begin
      fail($sformatf("case %s is missing or malformed", name));
      $finish;
    end
    case_word_count = int'(case_counts[0]);
    plan_groups();
    for (int source = 0; source < PARTITIONS; source++) begin
      expected_records[source].delete();
    end
    for (int line = 0; line < int'(case_counts[1]); line++) begin
      expected_records[int'(case_expected[line][257:256])].push_back(case_expected[line][255:0]);
    end
    case_windows = int'(case_counts[2]);
    for (int source = 0; source < PARTITIONS; source++) begin
      if (expected_records[source].size() != int'(case_counts[2 + source])) begin
        fail($sformatf("case %s: %0d records listed for source %0d, counts say %0d",
                       name, expected_records[source].size(), source, case_counts[2 + source]));
      end
    end

    // Class table, as the partitions read it
    total_rows = 0;
    case_bp_cycles = 0;
    case_dem_error = 0;
    for (int klass = 0; klass < 12; klass++) begin
      rows = int'(case_dem[256 + 2 * klass + 1][3:0]);
      if (rows > 12) begin
        rows = 12;
      end
      if (total_rows + rows > 126) begin
        case_dem_error = 1;
      end else begin
        total_rows += rows;
        case_bp_cycles += (rows + 1) / 2;
      end
    end
    note($sformatf("case %s: %0d word groups, %0d windows a partition", name, case_groups, case_windows));
  endtask

  // =========================================================================
  // Waits
  // =========================================================================

  // Stimulus changes just after a clock edge. Verilator lets a write from a
  // task on the edge itself race the design's flops.
  task automatic apb_idle(int cycles);
    repeat (cycles) @(posedge apb_pclk);
    #(1ns);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(0.1ns);
  endtask

  // =========================================================================
  // Configuration
  // =========================================================================

  // Writes the prior words that BP reads, every class descriptor and any
  // other non-zero word, or every word.
  task automatic load_dem(bit every_word);
    for (int word = 0; word < 512; word++) begin
      if (every_word || case_dem[word] != 0 || word < case_bp_cycles || (word >= 256 && word < 280)) begin
        Apb::config_write(0, 10'(word), case_dem[word]);
        Apb::write(ADDR_DEM_WRITE, 32'd1);
      end
    end
  endtask

  // An empty class table gives windows without columns.
  task automatic load_empty_dem();
    for (int word = 256; word < 280; word++) begin
      Apb::config_write(0, 10'(word), 64'h0);
      Apb::write(ADDR_DEM_WRITE, 32'd1);
    end
  endtask

  task automatic write_ctrl(input int basis, input bit enable);
    Apb::config_write(basis, CFG_CTRL, {case_ctrl[basis][63:1], enable});
  endtask

  task automatic enable_decoders();
    write_ctrl(0, 1);
    write_ctrl(1, 1);
  endtask

  // The turnaround bound applies where no window before the last needed
  // post-processing.
  function automatic bit [3:0] turnaround_applies(int windows);
    bit [3:0] applies;
    for (int source = 0; source < PARTITIONS; source++) begin
      applies[source] = 1;
      for (int window = 0; window < windows - 1; window++) begin
        if (!expected_records[source][window][164]) begin
          applies[source] = 0;
        end
      end
    end
    return applies;
  endfunction

  // =========================================================================
  // Syndrome rounds
  // =========================================================================

  int rounds_delivered = 0;
  int drops_expected   = 0;
  int epoch_rounds     = 0;
  int epoch_records    = 0;

  function automatic void push_word(logic [3:0] tag, logic [63:0] data);
    phy_word_t word;
    word.valid = 1'b1;
    word.tag = tag;
    word.data = data;
    phy_queue.push_back(word);
  endfunction

  function automatic void push_gap(int cycles);
    phy_word_t word;
    word.valid = 1'b0;
    repeat (cycles) begin
      word.tag = 4'($urandom);
      word.data = {$urandom, $urandom};
      phy_queue.push_back(word);
    end
  endfunction

  function automatic logic group_parity(int group);
    return case_words[group_first[group]][67];
  endfunction

  function automatic void push_group(int group);
    int first;
    first = group_first[group];
    for (int word = first; word < first + group_size[group]; word++) begin
      push_word(case_words[word][67:64], case_words[word][63:0]);
    end
  endfunction

  task automatic drain_phy();
    while (phy_queue.size() != 0) begin
      core_wait(1);
    end
    core_wait(2);
  endtask

  // The link stays off for a round time before a marked group.
  task automatic send_group(int group);
    if (group_relink[group]) begin
      Apb::set_link(16'h0000);
      core_wait(ROUND_PACE);
      Apb::set_link(16'h0001);
      apb_idle(2);
    end
    push_group(group);
    drain_phy();
    rounds_delivered += group_complete[group];
    drops_expected += !group_complete[group] + group_lost_before[group];
  endtask

  task automatic wait_records(input int count, input int limit_cycles);
    int waited;
    waited = 0;
    forever begin
      bit done;
      done = 1;
      for (int source = 0; source < PARTITIONS; source++) begin
        if (records_seen[source] < count) begin
          done = 0;
        end
      end
      if (done) begin
        break;
      end
      core_wait(1);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("records %0d %0d %0d %0d after %0d cycles, %0d expected from each source",
                       records_seen[0], records_seen[1], records_seen[2], records_seen[3], waited, count));
        $finish;
      end
    end
  endtask

  // Rounds ahead of pace
  // The rounds of window w go out once window w - 1 has started, which the
  // records of window w - 2 show, so every window starts in the cycle after
  // the previous commit and no round finds the window buffer full. Before
  // a gap every window that can start has started and committed, so the
  // partitions discard the same rounds as the reference model.
  task automatic send_rounds_ahead(input int first_group, input int last_group);
    int window;
    int started;
    for (int group = first_group; group <= last_group; group++) begin
      if (group_gap[group] && epoch_rounds > 0) begin
        started = (epoch_rounds >= 6) ? (epoch_rounds - 6) / 3 + 1 : 0;
        wait_records(epoch_records + started, 20 * WINDOW_LIMIT);
        epoch_records += started;
        epoch_rounds = 0;
      end
      if (group_complete[group] && epoch_rounds >= 6 && epoch_rounds % 3 == 0) begin
        window = epoch_rounds / 3 - 1;
        if (window == 1) begin
          core_wait(64);
        end else begin
          wait_records(epoch_records + window - 1, 20 * WINDOW_LIMIT);
        end
      end
      send_group(group);
      epoch_rounds += group_complete[group];
    end
  endtask

  task automatic send_rounds_paced(input int first_group, input int last_group);
    longint unsigned start;
    for (int group = first_group; group <= last_group; group++) begin
      start = core_cycle;
      send_group(group);
      while (core_cycle < start + longint'(ROUND_PACE)) begin
        core_wait(1);
      end
    end
  endtask

  task automatic wait_credits_home();
    int waited;
    waited = 0;
    while (owed_credits != 0 || credits_held != 4'(EAST_DEPTH)) begin
      core_wait(1);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("neighbor still owes %0d credits, block holds %0d", owed_credits, credits_held));
        break;
      end
    end
    core_wait(8);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  // The bridge answers with an error until the APB half has seen the core
  // domain leave reset, so by default the pulse is followed by
  // RESET_SETTLE APB cycles.
  task automatic core_reset_pulse(input int cycles, input bit settle = 1);
    core_wait(1);
    core_rst_n = 1'b0;
    core_wait(cycles);
    core_rst_n = 1'b1;
    rounds_delivered = 0;
    drops_expected = 0;
    epoch_rounds = 0;
    epoch_records = 0;
    if (settle) begin
      apb_idle(RESET_SETTLE);
    end
  endtask

  task automatic apb_reset_pulse(int cycles);
    apb_idle(1);
    apb_presetn = 1'b0;
    apb_idle(cycles);
    apb_presetn = 1'b1;
    Apb::forget_apb_registers();
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_idle(6);
    apb_presetn = 1'b1;
    core_wait(1);
    core_rst_n = 1'b1;
    apb_idle(RESET_SETTLE);
    apb_checks = 1;
    core_checks = 1;
  endtask

  // =========================================================================
  // Decoding runs
  // =========================================================================

  task automatic finish_case(input string what, input int windows, input bit [3:0] turnaround_check,
                             output int largest_window);
    wait_records(windows, 20 * WINDOW_LIMIT);
    wait_credits_home();
    Apb::check_top_status(rounds_delivered, drops_expected, what);
    Apb::check_partitions(turnaround_check, case_dem_error, largest_window);
  endtask

  // Sustained workload
  task automatic test_workload();
    int largest_window;
    load_case("workload");
    load_dem(0);
    enable_decoders();
    Apb::set_link(16'h0001);
    neighbor_min_delay = 2;
    neighbor_max_delay = 30;
    fork
      begin
        core_wait(7 * ROUND_PACE);
        for (int partition = 0; partition < PARTITIONS; partition++) begin
          logic [63:0] status;
          Apb::part_status(partition, status);
          if (status[29] !== 1'b1) begin
            fail($sformatf("partition %0d not busy in its first window", partition));
          end
        end
      end
    join_none
    send_rounds_paced(0, WORKLOAD_ROUNDS - 1);
    finish_case("end of workload", (WORKLOAD_ROUNDS - 6) / 3 + 1, '0, largest_window);
    $display("FIGURE window_cycles %0d", largest_window);
    if (largest_window > WINDOW_LIMIT) begin
      fail($sformatf("window of %0d cycles, limit %0d", largest_window, WINDOW_LIMIT));
    end
  endtask

  // Rounds ahead of pace with back-pressure
  task automatic test_basic();
    int largest_window;
    load_case("basic");
    load_dem(0);
    enable_decoders();
    Apb::set_link(16'h0001);
    neighbor_max_delay = 40;
    fork
      begin
        wait_records(1, 20 * WINDOW_LIMIT);
        neighbor_hold = 1;
        core_wait(1500);
        neighbor_hold = 0;
      end
    join_none
    send_rounds_ahead(0, case_groups - 1);
    finish_case("end of basic", case_windows, turnaround_applies(case_windows), largest_window);
  endtask

  // Empty syndromes
  task automatic test_zero();
    int largest_window;
    logic parity;
    logic [63:0] status;
    load_case("zero");
    load_dem(0);

    // Prior words from 128 on are never read, so a zero prior there must
    // leave min_llr at the least prior of the class table.
    Apb::config_write(0, 10'(128 + smallest_prior_word()), 64'h0);
    Apb::write(ADDR_DEM_WRITE, 32'd1);

    enable_decoders();
    Apb::set_link(16'h0001);
    send_rounds_ahead(0, case_groups - 1);
    finish_case("end of zero", case_windows, turnaround_applies(case_windows), largest_window);

    // Class table beyond 126 rows
    // Every class of X gets 12 rows, so the eleventh is skipped. One more
    // window of empty rounds brings the flag out, and its records are
    // counted only.
    write_ctrl(0, 0);
    for (int klass = 0; klass < 12; klass++) begin
      Apb::config_write(0, CFG_CLASS_BASE + 10'(2 * klass + 1), case_dem[257]);
    end
    write_ctrl(0, 1);
    records_unchecked = 1;
    parity = group_parity(case_groups - 1);
    for (int round = 0; round < 6; round++) begin
      parity = !parity;
      for (int index = 0; index < 5; index++) begin
        push_word({parity, 3'(index)}, 64'h0);
      end
    end
    drain_phy();
    Apb::wait_windows(case_windows + 1, 100, 4'b0011);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      Apb::part_status(partition, status);
      if (status[31] !== (partition < 2)) begin
        fail($sformatf("partition %0d: dem_error %0d after the class table grew past 126 rows",
                       partition, status[31]));
      end
    end
  endtask

  // Lost words and a lost round
  task automatic test_gaps();
    int largest_window;
    load_case("gaps");
    load_dem(0);
    enable_decoders();
    Apb::set_link(16'h0001);
    send_rounds_ahead(0, case_groups - 1);
    finish_case("end of gaps", case_windows, turnaround_applies(case_windows), largest_window);
  endtask

  // Defects that neither BP nor post-processing resolve
  // The slowest legal class table runs the windows to the cap. While
  // window 2 runs, round 13 is lost whole and the six rounds after it
  // arrive, so the partitions hold them for a first window.
  task automatic test_unresolved();
    int largest_window;
    int cap;
    logic [255:0] record;

    load_case("unresolved");
    load_dem(0);
    enable_decoders();
    Apb::set_link(16'h0001);
    send_rounds_ahead(0, 12);
    for (int group = 13; group < case_groups; group++) begin
      send_group(group);
    end
    finish_case("end of unresolved", case_windows, '0, largest_window);
    $display("FIGURE window_cycles %0d", largest_window);

    // Outcome of every window as its record gives it
    for (int source = 0; source < PARTITIONS; source++) begin
      cap = int'(case_ctrl[source / 2][4:1]);
      if (cap == 0 || cap > 7) begin
        cap = 7;
      end
      for (int window = 0; window < seen_records[source].size(); window++) begin
        record = seen_records[source][window];
        if (!record[164] && int'(record[163:160]) != cap) begin
          fail($sformatf("source %0d window %0d: unsatisfied after %0d iterations, cap %0d",
                         source, window, record[163:160], cap));
        end
        if (record[164] && record[178:165] != 0) begin
          fail($sformatf("source %0d window %0d: converged with pushed %0d pairs %0d",
                         source, window, record[171:165], record[178:172]));
        end
        if (window > 0 && window < 3 && record[200:197] != seen_records[source][window - 1][200:197] + 4'd3) begin
          fail($sformatf("source %0d window %0d starts at round %0d after a window at round %0d",
                         source, window, record[200:197], seen_records[source][window - 1][200:197]));
        end
      end
      if (seen_records[source].size() == 4 && seen_records[source][3][200:197] != 4'd14) begin
        fail($sformatf("source %0d: window after the lost round 13 starts at round %0d, expected 14",
                       source, seen_records[source][3][200:197]));
      end
    end

    // The lone defect of x0 at check 70 of round 1 has no column.
    record = seen_records[0][0];
    if (record[164] || record[171:165] == 0) begin
      fail($sformatf("x0 window 0 converged %0d with %0d defects pushed, an unresolved defect expected",
                     record[164], record[171:165]));
    end
  endtask

  // Round numbers after a link disable and after sixteen dropped rounds
  task automatic test_link_gap();
    int largest_window;
    logic parity;

    load_case("link_gap");
    load_dem(0);
    enable_decoders();
    Apb::set_link(16'h0001);

    // Link disable before the ninth round, which is numbered 9
    send_rounds_ahead(0, 13);
    wait_records(2, 4000);
    wait_credits_home();
    Apb::check_top_status(rounds_delivered, 0, "link disabled between rounds");
    for (int source = 0; source < PARTITIONS; source++) begin
      if (seen_records[source][1][200:197] != 4'd9) begin
        fail($sformatf("source %0d: window after the link disable starts at round %0d, expected 9",
                       source, seen_records[source][1][200:197]));
      end
    end

    // Sixteen rounds that lose word 2 after the round numbered 3
    send_rounds_ahead(14, case_groups - 1);
    wait_records(case_windows, 4000);
    wait_credits_home();
    Apb::check_top_status(rounds_delivered, 16, "sixteen rounds dropped");
    for (int source = 0; source < PARTITIONS; source++) begin
      if (seen_records[source][3][200:197] != 4'd2) begin
        fail($sformatf("source %0d: window after sixteen dropped rounds starts at round %0d, expected 2",
                       source, seen_records[source][3][200:197]));
      end
    end

    // Gap rounds around a window load
    // Each trial sends a first window and two more, and the next trial
    // opens with a round after a lost one, at a swept distance from the
    // third window's load. The buffer always has a free slot for it, so no
    // round may be dropped. The records depend on the distance and are
    // counted only. An empty class table keeps the windows short.
    write_ctrl(0, 0);
    write_ctrl(1, 0);
    for (int klass = 0; klass < 2; klass++) begin
      Apb::config_write(0, CFG_CLASS_BASE + 10'(2 * klass + 1), 64'h0);
      Apb::write(ADDR_DEM_WRITE, 32'd1);
    end
    enable_decoders();
    records_unchecked = 1;
    parity = group_parity(case_groups - 1);
    for (int trial = 0; trial < GAP_TRIALS; trial++) begin
      send_random_round(parity);
      drops_expected++;
      core_wait(64);
      for (int round = 1; round < 12; round++) begin
        parity = !parity;
        send_random_round(parity);
      end
      core_wait(GAP_DELAY + trial);
    end
    core_wait(200);
    wait_credits_home();

    // Post-processing at every check position
    // With no columns the residual is the detectors. Each trial opens a
    // first window with a round after a lost one and gives check c the
    // defects (c + trial) mod 64 over rounds 0 to 5, the same in every
    // partition.
    for (int trial = 0; trial < CLUSTER_TRIALS; trial++) begin
      int firsts[PARTITIONS];
      int pushed;
      int pairs;
      logic [255:0] record;
      for (int source = 0; source < PARTITIONS; source++) begin
        firsts[source] = records_seen[source];
      end
      pushed = 0;
      pairs = 0;
      for (int check = 0; check < 72; check++) begin
        int defects;
        int last_round;
        logic [5:0] pattern;
        pattern = 6'(check + trial);
        defects = 0;
        last_round = 0;
        for (int round = 0; round < 6; round++) begin
          if (pattern[round]) begin
            if (defects % 2 == 0 && round <= 2) begin
              pairs++;
            end
            defects++;
            last_round = round;
          end
        end
        if (defects % 2 == 1 && last_round <= 2) begin
          pushed++;
          pairs--;
        end
      end
      for (int round = 0; round < 6; round++) begin
        logic [71:0] detectors;
        for (int check = 0; check < 72; check++) begin
          detectors[check] = (((check + trial) % 64) >> round) & 1;
        end
        if (round == 0) begin
          drops_expected++;
        end else begin
          parity = !parity;
        end
        send_same_round(parity, detectors);
      end
      wait_records(firsts[0] + 1, 2000);
      record = seen_records[0][firsts[0]];
      for (int source = 1; source < PARTITIONS; source++) begin
        if (records_seen[source] != firsts[source] + 1 || seen_records[source][firsts[source]] !== record) begin
          fail($sformatf("defect clusters, trial %0d: source %0d sent %0d records, or one unlike source 0\n  source 0 %s\n  source %0d %s",
                         trial, source, records_seen[source] - firsts[source], record_text(record),
                         source, record_text(seen_records[source][records_seen[source] - 1])));
        end
      end
      if (record[164] !== 1'b0 || record[143:0] !== '0 || record[171:165] !== 7'(pushed)
          || record[178:172] !== 7'((pairs > 127) ? 127 : pairs)) begin
        fail($sformatf("defect clusters, trial %0d: converged %0d pushed %0d pairs %0d frame %0s, expected 0 %0d %0d and no flips",
                       trial, record[164], record[171:165], record[178:172],
                       (record[143:0] == '0) ? "clear" : "set", pushed, pairs));
      end
      core_wait(64);
    end
    wait_credits_home();
    Apb::check_top_status(rounds_delivered, drops_expected, "end of link_gap");
    Apb::check_partitions('0, 1'b0, largest_window);
  endtask

  // =========================================================================
  // Register map
  // =========================================================================

  task automatic test_regs();
    logic [15:0] unmapped[8] = '{16'h000C, 16'h0024, 16'h003C, 16'h0060, 16'h00FC, 16'h0400, 16'h8000, 16'hFFFC};
    logic [63:0] status;
    logic [31:0] value;

    // Identification and unmapped addresses
    Apb::read_expect(ADDR_ID, ID_VALUE, '1, "ID");
    Apb::write(ADDR_ID, 32'h0000_0000);
    Apb::read_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
    foreach (unmapped[index]) begin
      Apb::write(unmapped[index], 32'hFFFF_FFFF);
      Apb::read_expect(unmapped[index], 32'h0, '1, "unmapped address");
    end
    Apb::read_expect(ADDR_ID, ID_VALUE, '1, "ID after unmapped writes");
    Apb::read_expect(16'h0001, 32'h0, '1, "address not a multiple of 4");
    Apb::read_expect(16'h0006, 32'h0, '1, "address not a multiple of 4");
    Apb::read_expect(16'h0042, 32'h0, '1, "address not a multiple of 4");
    Apb::read_expect(ADDR_DEM_WRITE, 32'h0, '1, "DEM_WRITE");

    // PHY configuration while the link is off
    Apb::read_expect(ADDR_PHY_CFG, 32'h0, 32'h0000_FFFF, "PHY_CFG after reset");
    Apb::check_link_pins();
    Apb::set_link(16'hA5A4);
    Apb::read_expect(ADDR_PHY_CFG, 32'h0000_A5A4, 32'h0000_FFFF, "PHY_CFG");
    Apb::check_link_pins();
    Apb::set_link(16'h5A5A);
    Apb::check_link_pins();

    // Write rule while the link is on
    Apb::set_link(16'h5A5B);
    Apb::check_link_pins();
    Apb::set_link(16'h5A5B, APB_ERROR);
    Apb::set_link(16'hA5A5, APB_ERROR);
    Apb::set_link(16'hA5A4, APB_ERROR);
    Apb::set_link(16'h5A5F, APB_ERROR);
    Apb::read_expect(ADDR_PHY_CFG, 32'h0000_5A5B, 32'h0000_FFFF, "PHY_CFG after refused writes");
    Apb::check_link_pins();
    Apb::set_link(16'h5A5A);
    Apb::read_expect(ADDR_PHY_CFG, 32'h0000_5A5A, 32'h0000_FFFF, "PHY_CFG after link off");
    Apb::check_link_pins();

    // PHY status synchronizers
    phy_status_pins = 8'h3C;
    apb_idle(3);
    Apb::read_expect(ADDR_PHY_STATUS, 32'h3C, 32'h0000_00FF, "PHY_STATUS");
    phy_status_pins = 8'hC3;
    apb_idle(3);
    Apb::read_expect(ADDR_PHY_STATUS, 32'hC3, 32'h0000_00FF, "PHY_STATUS");
    Apb::write(ADDR_PHY_STATUS, 32'h0000_0000);
    Apb::read_expect(ADDR_PHY_STATUS, 32'hC3, 32'h0000_00FF, "PHY_STATUS after a write");

    // Staging registers
    Apb::write(ADDR_DEM_ADDR, 32'h0000_02AB);
    Apb::write(ADDR_DEM_DATA_LO, 32'hDEAD_BEEF);
    Apb::write(ADDR_DEM_DATA_HI, 32'h0123_4567);
    Apb::read_expect(ADDR_DEM_ADDR, 32'h0000_02AB, 32'h0000_03FF, "DEM_ADDR");
    Apb::read_expect(ADDR_DEM_DATA_LO, 32'hDEAD_BEEF, '1, "DEM_DATA_LO");
    Apb::read_expect(ADDR_DEM_DATA_HI, 32'h0123_4567, '1, "DEM_DATA_HI");
    Apb::write(ADDR_DEM_ADDR, 32'h0000_0154);
    Apb::read_expect(ADDR_DEM_ADDR, 32'h0000_0154, 32'h0000_03FF, "DEM_ADDR");
    Apb::staged_known = 0;

    // Core status after reset
    Apb::check_top_status(0, 0, "TOP_STATUS after reset");
    Apb::write(ADDR_TOP_STATUS, 32'hFFFF_FFFF);
    Apb::check_top_status(0, 0, "TOP_STATUS after a write");
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      Apb::part_status(partition, status);
      if (status[15:0] !== 16'd0 || status[23:16] !== 8'd0 || status[30:29] !== 2'd0
          || status[51:32] !== 20'd0 || status[63:59] !== 5'd0) begin
        fail($sformatf("partition %0d status 0x%016h after reset", partition, status));
      end
    end
    Apb::write(ADDR_PART_STS + 16'h4, 32'hFFFF_FFFF);
    Apb::read_expect(ADDR_PART_STS + 16'h4, 32'h0, 32'hFFFF_FFFF, "PART_STS_HI after a write");

    // Configuration writes and enable copies
    // CTRL with the reset cap and threshold
    case_ctrl[0] = 64'h08E;
    case_ctrl[1] = 64'h08E;
    write_ctrl(0, 1);
    Apb::check_enabled(0, 1, "X enabled");
    Apb::check_enabled(1, 1, "X enabled");
    Apb::check_enabled(2, 0, "X enabled");
    Apb::check_enabled(3, 0, "X enabled");
    Apb::config_write(0, 10'h005, 64'h0123_4567_89AB_CDEF, APB_ERROR);
    Apb::config_write(0, 10'h105, 64'h0123_4567_89AB_CDEF, APB_ERROR);
    Apb::config_write(0, 10'h201, 64'h0123_4567_89AB_CDEF, APB_OKAY);
    Apb::config_write(0, 10'h3FF, 64'h0123_4567_89AB_CDEF, APB_OKAY);
    Apb::config_write(1, 10'h005, 64'h0123_4567_89AB_CDEF, APB_OKAY);
    write_ctrl(1, 1);
    Apb::check_enabled(2, 1, "Z enabled");
    Apb::check_enabled(3, 1, "Z enabled");
    Apb::config_write(1, 10'h0FF, 64'h0, APB_ERROR);
    write_ctrl(0, 0);
    Apb::check_enabled(0, 0, "X disabled");
    Apb::check_enabled(1, 0, "X disabled");
    Apb::check_enabled(2, 1, "X disabled");
    Apb::config_write(0, 10'h005, 64'h0, APB_OKAY);
    write_ctrl(1, 0);
    Apb::check_enabled(3, 0, "Z disabled");
    Apb::config_write(1, 10'h0FF, 64'h0, APB_OKAY);

    // Rounds counted by the framer
    Apb::set_link(16'h0001);
    apb_idle(2);
    for (int index = 0; index < 5; index++) begin
      push_word({1'b1, 3'(index)}, {$urandom, $urandom});
    end
    drain_phy();
    core_wait(8);
    Apb::check_top_status(1, 0, "one round");
    Apb::set_link(16'h0000);
    apb_idle(2);
    for (int index = 0; index < 5; index++) begin
      push_word({1'b0, 3'(index)}, {$urandom, $urandom});
    end
    drain_phy();
    core_wait(8);
    Apb::check_top_status(1, 0, "round with the link off");
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      Apb::part_status(partition, status);
      if (status[15:0] !== 16'd0 || status[23:16] !== 8'd0) begin
        fail($sformatf("partition %0d counted a round while disabled: 0x%016h", partition, status));
      end
    end

    // Scan enable holds the PHY pins
    // Shifting scrambles every register of a netlist, so both resets are
    // applied before anything else is read.
    // The east and APB ports carry chain contents during the shift, so they
    // are not checked until both resets have ended.
    Apb::set_link(16'hBEEE);
    Apb::check_link_pins();
    east_ignored = 1;
    apb_checks = 0;
    core_checks = 0;
    scan_en = 1'b1;
    repeat (20) begin
      core_wait(1);
      if (phy_cfg_pins !== 16'h0000) begin
        fail($sformatf("PHY cfg pins 0x%04h while scan_en is 1", phy_cfg_pins));
      end
    end
    scan_en = 1'b0;
    fork
      core_reset_pulse(20);
      apb_reset_pulse(4);
    join
    apb_idle(4);
    east_ignored = 0;
    apb_checks = 1;
    core_checks = 1;
    Apb::read_expect(ADDR_PHY_CFG, 32'h0, 32'h0000_FFFF, "PHY_CFG after both resets");
    Apb::check_link_pins();
    Apb::read_expect(ADDR_ID, ID_VALUE, '1, "ID after both resets");
    Apb::check_top_status(0, 0, "TOP_STATUS after both resets");

    dem_field_wrap();
  endtask

  // Class fields beyond their range
  // The core reset before has cleared the rows of every class. X takes
  // two classes of the basic case as written, and Z the same classes with
  // every a below 4 raised by 12 and every b below 2 raised by 6, which
  // read back as the same values. Edge 6 of class 8 moves to a = 3, so
  // that bit 60 of the word is 0 for X and 1 for Z. All four partitions
  // get the same detectors and must send the same records. The neighbor
  // holds its credits over three windows, so every merger buffer fills
  // behind its head.
  function automatic logic [63:0] raised_fields(logic [63:0] word, bit effects);
    logic [63:0] raised;
    raised = word;
    if (!effects) begin
      for (int edge_number = 0; edge_number < 7; edge_number++) begin
        if (raised[9 * edge_number + 3 +: 4] < 4) begin
          raised[9 * edge_number + 3 +: 4] += 4'd12;
        end
        if (raised[9 * edge_number +: 3] < 2) begin
          raised[9 * edge_number +: 3] += 3'd6;
        end
      end
    end else begin
      for (int effect = 0; effect < 2; effect++) begin
        if (raised[9 * effect + 7 +: 4] < 4) begin
          raised[9 * effect + 7 +: 4] += 4'd12;
        end
        if (raised[9 * effect + 4 +: 3] < 2) begin
          raised[9 * effect + 4 +: 3] += 3'd6;
        end
      end
    end
    return raised;
  endfunction

  task automatic dem_field_wrap();
    logic [63:0] word;
    logic [71:0] detectors;
    logic        parity;
    int          kept_classes[2] = '{0, 8};
    longint unsigned beats_before;

    load_case("basic");
    case_dem[256 + 16][60:57] = 4'd3;
    for (int address = 0; address < 12; address++) begin
      Apb::config_write(0, 10'(address), case_dem[address]);
      Apb::write(ADDR_DEM_WRITE, 32'd1);
    end
    foreach (kept_classes[index]) begin
      for (int half = 0; half < 2; half++) begin
        word = case_dem[256 + 2 * kept_classes[index] + half];
        Apb::config_write(0, CFG_CLASS_BASE + 10'(2 * kept_classes[index] + half), word);
        Apb::config_write(1, CFG_CLASS_BASE + 10'(2 * kept_classes[index] + half), raised_fields(word, half));
      end
    end
    Apb::config_write(0, CFG_CTRL, {case_ctrl[0][63:5], 4'd3, 1'b1});
    Apb::config_write(1, CFG_CTRL, {case_ctrl[0][63:5], 4'd3, 1'b1});

    records_unchecked = 1;
    neighbor_hold = 1;
    beats_before = beats_seen;
    Apb::set_link(16'h0001);
    apb_idle(2);
    parity = 1'b0;
    for (int round = 0; round < 12; round++) begin
      if (round >= 6 && round % 3 == 0) begin
        Apb::wait_windows(round / 3 - 1, 400);
      end
      parity = !parity;
      detectors = {$urandom, $urandom, $urandom};
      send_same_round(parity, detectors);
    end
    Apb::wait_windows(3, 400);
    if (beats_seen - beats_before != 8) begin
      fail($sformatf("%0d beats sent on 8 credits", beats_seen - beats_before));
    end
    neighbor_hold = 0;
    wait_records(3, 2000);
    wait_credits_home();
    compare_sources(0, "class fields beyond their range");

    edge_rotations();
  endtask

  // Messages of every edge number at every rotation
  // Each class has two rows and three edges with dr = 0, its own b, and
  // a = e in the first two tables and a = e + 1 in the last two, so that
  // either lane row can lead. Every prior is 15, so the first iteration
  // leaves every touched check at min1 = min2 = 15. Rows 9 to 11, which
  // no column reaches, keep their detectors set, so BP runs to the cap of
  // 2. Each column then sees three messages of +15, and every committed
  // posterior is 60.
  task automatic edge_rotations();
    logic [63:0] status;
    logic [63:0] edges;
    logic [71:0] detectors;
    logic [255:0] record;
    logic        parity;
    int          pair;
    int          firsts[PARTITIONS];

    detectors = {{18{1'b1}}, {54{1'b0}}};
    parity = last_parity;
    pair = 0;
    for (int table_number = 0; table_number < 4; table_number++) begin
      if (table_number == 2) begin
        pair = 0;
      end
      write_ctrl(0, 0);
      write_ctrl(1, 0);
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        Apb::part_status(partition, status);
        if (status[29] !== 1'b0) begin
          fail($sformatf("partition %0d busy before a class table change", partition));
        end
      end
      for (int klass = 0; klass < 12; klass++) begin
        edges = '0;
        for (int member = 0; member < 3 && pair < 42; member++) begin
          int edge_number;
          edge_number = pair % 7;
          edges[9 * edge_number +: 9] = {1'b1, 1'b0, 4'(edge_number + table_number / 2), 3'(pair / 7)};
          pair++;
        end
        Apb::config_write(0, CFG_CLASS_BASE + 10'(2 * klass), edges);
        Apb::write(ADDR_DEM_WRITE, 32'd1);
        if (table_number == 0 || (table_number % 2 == 1 && edges == '0) || (table_number == 2 && klass >= 2)) begin
          Apb::config_write(0, CFG_CLASS_BASE + 10'(2 * klass + 1), (edges == '0) ? 64'd0 : 64'd2);
          Apb::write(ADDR_DEM_WRITE, 32'd1);
        end
        if (table_number == 0) begin
          Apb::config_write(0, CFG_PRIOR_BASE + 10'(klass), {4'h0, {12{5'd15}}});
          Apb::write(ADDR_DEM_WRITE, 32'd1);
        end
      end
      Apb::config_write(0, CFG_CTRL, 64'h085);
      Apb::config_write(1, CFG_CTRL, 64'h085);

      for (int source = 0; source < PARTITIONS; source++) begin
        firsts[source] = records_seen[source];
      end
      for (int round = 0; round < 6; round++) begin
        parity = !parity;
        send_same_round(parity, detectors);
      end
      wait_records(firsts[0] + 1, 2000);
      for (int source = 0; source < PARTITIONS; source++) begin
        record = seen_records[source][records_seen[source] - 1];
        if (records_seen[source] != firsts[source] + 1 || record[184:179] !== 6'd60
            || record[164:160] !== 5'd2 || record[143:0] !== '0) begin
          fail($sformatf("edge rotations, table %0d: source %0d sent %0s, expected min_llr 60 after 2 iterations\n  %s",
                         table_number, source, (records_seen[source] == firsts[source] + 1) ? "one record" : "no record",
                         record_text(record)));
        end
      end
    end
    wait_credits_home();

    crossing_signs(parity);
  endtask

  // Crossing signs of every edge number
  // Class k has two rows, edge k with dr = 1 and b = 5, and edge k + 1
  // (mod 7) with dr = 0 and b = 0, both at a = k. Every prior is 15 and
  // every detector 0, so no message is negative, the crossing signs stay 0
  // and each window converges in one iteration. The first window commits
  // posteriors of 15. In the second the least is 30, in round 2, whose
  // dr = 1 edges are fresh. A wrong crossing sign inverts par at a check of
  // the second window's round 0 and turns its messages negative.
  task automatic crossing_signs(input logic parity);
    logic [63:0]  edges;
    logic [255:0] record;
    int           firsts[PARTITIONS];
    int           expected_llr;

    write_ctrl(0, 0);
    write_ctrl(1, 0);
    for (int klass = 0; klass < 12; klass++) begin
      if (klass < 7) begin
        edges = '0;
        edges[9 * klass +: 9] = {1'b1, 1'b1, 4'(klass), 3'd5};
        edges[9 * ((klass + 1) % 7) +: 9] = {1'b1, 1'b0, 4'(klass), 3'd0};
        Apb::config_write(0, CFG_CLASS_BASE + 10'(2 * klass), edges);
        Apb::write(ADDR_DEM_WRITE, 32'd1);
        Apb::config_write(0, CFG_PRIOR_BASE + 10'(klass), {4'h0, {12{5'd15}}});
        Apb::write(ADDR_DEM_WRITE, 32'd1);
      end
      Apb::config_write(0, CFG_CLASS_BASE + 10'(2 * klass + 1), (klass < 7) ? 64'd2 : 64'd0);
      Apb::write(ADDR_DEM_WRITE, 32'd1);
    end
    Apb::config_write(0, CFG_CTRL, 64'h085);
    Apb::config_write(1, CFG_CTRL, 64'h085);

    for (int source = 0; source < PARTITIONS; source++) begin
      firsts[source] = records_seen[source];
    end
    for (int round = 0; round < 9; round++) begin
      if (round == 6) begin
        wait_records(firsts[0] + 1, 2000);
      end
      parity = !parity;
      send_same_round(parity, 72'h0);
    end
    wait_records(firsts[0] + 2, 2000);
    for (int source = 0; source < PARTITIONS; source++) begin
      for (int window = 0; window < 2; window++) begin
        record = seen_records[source][firsts[source] + window];
        expected_llr = (window == 0) ? 15 : 30;
        if (records_seen[source] != firsts[source] + 2 || record[184:179] !== 6'(expected_llr)
            || record[164:160] !== 5'h11 || record[143:0] !== '0) begin
          fail($sformatf("crossing signs, window %0d: source %0d sent %0d records, expected min_llr %0d after 1 iteration\n  %s",
                         window, source, records_seen[source] - firsts[source], expected_llr, record_text(record)));
        end
      end
    end
    wait_credits_home();
  endtask

  // =========================================================================
  // Framer
  // =========================================================================

  logic last_parity;

  function automatic void push_garbage(int index, logic parity);
    push_word({parity, 3'(index)}, {$urandom, $urandom});
  endfunction

  // One complete round of random words; its parity becomes the last one
  // started.
  task automatic send_random_round(input logic parity, input int spacing = 0);
    for (int index = 0; index < 5; index++) begin
      push_garbage(index, parity);
      push_gap(spacing);
    end
    drain_phy();
    rounds_delivered++;
    last_parity = parity;
  endtask

  // One complete round that gives every partition the same detectors
  task automatic send_same_round(input logic parity, input logic [71:0] detectors);
    logic [319:0] bits;
    bits = {32'h0, {4{detectors}}};
    for (int index = 0; index < 5; index++) begin
      push_word({parity, 3'(index)}, bits[64 * index +: 64]);
    end
    drain_phy();
    rounds_delivered++;
    last_parity = parity;
  endtask

  // Records from first on must agree between all four partitions.
  function automatic void compare_sources(int first, string what);
    for (int source = 1; source < PARTITIONS; source++) begin
      for (int window = first; window < seen_records[0].size(); window++) begin
        if (window >= seen_records[source].size()) begin
          fail($sformatf("%s: source %0d has no record %0d", what, source, window));
        end else if (seen_records[source][window] !== seen_records[0][window]) begin
          fail($sformatf("%s: record %0d of source %0d differs from source 0\n  source 0 %s\n  source %0d %s",
                         what, window, source, record_text(seen_records[0][window]),
                         source, record_text(seen_records[source][window])));
        end
      end
    end
  endfunction

  // The partitions stay disabled. The framer's drops and deliveries show
  // in TOP_STATUS, and the gaps run checks how the partitions take them.
  task automatic test_framer();
    logic parity;

    Apb::set_link(16'h0001);
    apb_idle(2);

    // First round after the link is enabled
    send_random_round(1'b1);
    Apb::check_top_status(1, 0, "first round");

    // Partial round ended by a new word 0
    parity = !last_parity;
    push_garbage(0, parity);
    push_garbage(1, parity);
    push_garbage(2, parity);
    drops_expected++;
    send_random_round(!parity);
    Apb::check_top_status(2, drops_expected, "partial round then word 0");

    // Round lost whole
    drops_expected++;
    send_random_round(last_parity);
    Apb::check_top_status(3, drops_expected, "round with the parity of the last one");

    // Parity change inside a round
    parity = !last_parity;
    push_garbage(0, parity);
    push_garbage(1, parity);
    push_garbage(2, !parity);
    drops_expected++;
    send_random_round(!parity);
    Apb::check_top_status(4, drops_expected, "parity change");

    // Words out of order, with the rest of the round ignored
    parity = !last_parity;
    push_garbage(0, parity);
    push_garbage(2, parity);
    push_garbage(3, parity);
    push_garbage(4, parity);
    drops_expected++;
    send_random_round(!parity);
    Apb::check_top_status(5, drops_expected, "words out of order");

    // Index above 4
    parity = !last_parity;
    push_garbage(0, parity);
    push_garbage(1, parity);
    push_garbage(6, parity);
    push_gap(3);
    drops_expected++;
    send_random_round(!parity);
    Apb::check_top_status(6, drops_expected, "index 6");

    // Link off in mid-round, and a whole round while it is off
    parity = !last_parity;
    push_garbage(0, parity);
    push_garbage(1, parity);
    push_garbage(2, parity);
    drain_phy();
    Apb::set_link(16'h0000);
    drops_expected++;
    apb_idle(2);
    for (int index = 0; index < 5; index++) begin
      push_garbage(index, !parity);
    end
    drain_phy();
    Apb::check_top_status(6, drops_expected, "link off in mid-round");

    // The first round after the link is enabled again may repeat the parity
    Apb::set_link(16'h0001);
    apb_idle(2);
    send_random_round(parity);
    Apb::check_top_status(7, drops_expected, "first round after the link is enabled again");

    // Round with idle cycles between its words
    send_random_round(!last_parity, 3);
    Apb::check_top_status(8, drops_expected, "round with gaps");

    // Drop counter saturates
    parity = last_parity;
    for (int word = 0; word < 300; word++) begin
      parity = !parity;
      push_garbage(0, parity);
    end
    drops_expected += 299;
    drain_phy();
    Apb::check_top_status(8, drops_expected, "saturated drops");
  endtask

  // =========================================================================
  // East credits
  // =========================================================================

  task automatic test_credits();
    longint unsigned beats_before;
    int first;
    logic parity;

    load_case("zero");
    load_dem(0);
    enable_decoders();
    Apb::set_link(16'h0001);
    Apb::check_top_status(0, 0, "credits after reset");

    // All credits withheld: window 0 uses all eight, window 1 waits
    neighbor_hold = 1;
    send_rounds_ahead(0, 8);
    wait_records(1, 4 * WINDOW_LIMIT);
    Apb::wait_windows(2, 100);
    beats_before = beats_seen;
    if (beats_before != 8) begin
      fail($sformatf("%0d beats sent with 8 credits", beats_before));
    end
    Apb::check_top_status(9, 0, "credits withheld");

    // One credit is not enough for a correction
    neighbor_extra_credits = 1;
    core_wait(200);
    if (beats_seen != beats_before) begin
      fail("correction sent with a single credit");
    end
    Apb::check_top_status(9, 0, "single credit");

    // Round robin after the last source sent
    first = last_source;
    neighbor_hold = 0;
    wait_records(2, 2000);
    for (int step = 0; step < PARTITIONS; step++) begin
      if (record_order[PARTITIONS + step] != (first + 1 + step) % PARTITIONS) begin
        fail($sformatf("round robin: record %0d of the burst from source %0d, expected %0d",
                       step, record_order[PARTITIONS + step], (first + 1 + step) % PARTITIONS));
      end
    end

    // One credit came on top of those owed, so the block ends at the depth
    // with the overflow flag set.
    wait_credits_home();
    Apb::check_top_status(9, 0, "after the burst");

    // Counter stays at the depth after an overflow
    // Two windows of empty rounds beyond the case give 16 beats for 8
    // credits, and their records are counted only.
    neighbor_extra_credits = 2;
    core_wait(8);
    Apb::check_top_status(9, 0, "overflow while running");
    records_unchecked = 1;
    neighbor_hold = 1;
    beats_before = beats_seen;
    parity = group_parity(case_groups - 1);
    for (int round = 0; round < 6; round++) begin
      if (round == 3) begin
        core_wait(64);
      end
      parity = !parity;
      for (int index = 0; index < 5; index++) begin
        push_word({parity, 3'(index)}, 64'h0);
      end
      drain_phy();
      rounds_delivered++;
    end
    Apb::wait_windows(4, 100);
    if (beats_seen - beats_before != 8) begin
      fail($sformatf("%0d beats sent on 8 credits after an overflow", beats_seen - beats_before));
    end
    Apb::check_top_status(15, 0, "credits held after an overflow");
    neighbor_max_delay = 3;
    neighbor_hold = 0;
    wait_records(4, 2000);
    wait_credits_home();
    Apb::check_top_status(15, 0, "credits returned");

    // A core reset clears the sticky flag
    core_reset_pulse(5);
    Apb::check_top_status(0, 0, "overflow after a core reset");
    neighbor_extra_credits = 1;
    core_wait(8);
    Apb::check_top_status(0, 0, "credit beyond the depth when idle");
  endtask

  // =========================================================================
  // Core reset
  // =========================================================================

  // One configuration write with a core reset pulse placed relative to its
  // setup edge. A reset that falls within 40 ns of the completing edge can
  // lose the race with the acknowledge, so the answer is then free.
  task automatic reset_during_write(input int offset, input int length, input bit ctrl_target,
                                    output apb_result_t result);
    logic [31:0] unused;
    logic [31:0] status_x0;
    logic [31:0] status_x1;
    realtime setup_time;
    realtime done_time;
    realtime fall_time;
    int ticket;
    string label;

    // Queued 1 ns after an APB edge, the request has its setup edge 10 ns on.
    apb_idle(1);
    ticket = Apb::request(1'b1, ADDR_DEM_WRITE, 32'd0);
    #(9ns + offset * core_period_ns * 1ns);
    core_rst_n = 1'b0;
    fall_time = $realtime;
    core_wait(length);
    core_rst_n = 1'b1;
    Apb::wait_for(ticket, unused, result);
    setup_time = Apb::setup_time;
    done_time = Apb::done_time;
    apb_idle(RESET_SETTLE);
    label = $sformatf("reset of %0d cycles at offset %0d: %s", length, offset, result_text(result));
    note(label);
    if (!ctrl_target) begin
      return;
    end
    Apb::read(ADDR_PART_STS, status_x0);
    Apb::read(ADDR_PART_STS + 16'h8, status_x1);
    if (status_x0[30] !== status_x1[30]) begin
      fail($sformatf("%s: CTRL reached one X partition only", label));
    end
    if (fall_time < setup_time) begin
      if (status_x0[30] !== (result == APB_OKAY)) begin
        fail($sformatf("%s, but partitions enabled %0d", label, status_x0[30]));
      end
    end else if (fall_time <= done_time) begin
      if (status_x0[30] !== 1'b0) begin
        fail($sformatf("%s: write carried out after the reset", label));
      end
      if (done_time - fall_time >= 40ns && result != APB_ERROR) begin
        fail($sformatf("%s: reset %0t before completion", label, done_time - fall_time));
      end
    end else if (result != APB_OKAY) begin
      fail($sformatf("%s although the reset came after completion", label));
    end
  endtask

  task automatic test_core_reset();
    apb_result_t result;
    logic [31:0] value;
    logic [63:0] status;
    int duration;
    int lengths[3] = '{3, 5, 20};
    int largest_window;

    load_case("zero");
    Apb::set_link(16'h0001);

    // Length of an undisturbed configuration write
    Apb::stage(CFG_CTRL, {case_ctrl[0][63:1], 1'b1});
    Apb::config_access(0, result);
    duration = int'((Apb::done_time - Apb::setup_time) / (core_period_ns * 1ns));
    note($sformatf("configuration write takes %0d core cycles", duration));
    Apb::check_enabled(0, 1, "CTRL write");
    core_reset_pulse(3);
    Apb::check_enabled(0, 0, "CTRL after a core reset");
    Apb::config_write(0, 10'h0FF, 64'h0);

    // Reset pulses at each stage of a CTRL write
    Apb::stage(CFG_CTRL, {case_ctrl[0][63:1], 1'b1});
    foreach (lengths[index]) begin
      for (int step = 0; step <= 6; step++) begin
        reset_during_write((step == 0) ? -2 : (duration * (step - 1)) / 4, lengths[index], 1, result);
      end
    end

    // Prior word writes into a reset
    Apb::stage(CFG_PRIOR_BASE, 64'h0);
    foreach (lengths[index]) begin
      reset_during_write(-2, lengths[index], 0, result);
    end

    // Accesses during a long core reset
    core_wait(1);
    core_rst_n = 1'b0;
    core_wait(40);
    Apb::access(1'b0, ADDR_TOP_STATUS, '0, value, result);
    if (result != APB_ERROR) begin
      fail($sformatf("TOP_STATUS read during a core reset answered %s", result_text(result)));
    end
    Apb::config_access(0, result);
    if (result != APB_ERROR) begin
      fail($sformatf("configuration write during a core reset answered %s", result_text(result)));
    end
    Apb::read_expect(ADDR_ID, ID_VALUE, '1, "ID during a core reset");
    Apb::set_link(16'h0000);
    Apb::set_link(16'h0001);

    // Access in the first cycle after the reset
    apb_idle(1);
    core_rst_n = 1'b1;
    Apb::access(1'b0, ADDR_TOP_STATUS, '0, value, result);
    note($sformatf("TOP_STATUS read in the first cycle after a core reset: %s 0x%08h", result_text(result), value));
    if (result == APB_OKAY && value[28:0] !== {4'd8, 1'b0, 8'd0, 16'd0}) begin
      fail($sformatf("TOP_STATUS 0x%08h right after a core reset", value));
    end
    core_reset_pulse(5);
    Apb::stage(CFG_CTRL, {case_ctrl[0][63:1], 1'b1});
    core_reset_pulse(5, 0);
    Apb::config_access(0, result);
    note($sformatf("CTRL write in the first cycle after a core reset: %s", result_text(result)));
    apb_idle(RESET_SETTLE);
    Apb::check_enabled(0, result == APB_OKAY, "CTRL write right after a core reset");
    Apb::check_enabled(1, result == APB_OKAY, "CTRL write right after a core reset");

    // Traffic with all credits held, then a core reset
    // Until the DEM is loaded at the end the class table is empty, and the
    // records are counted only.
    core_reset_pulse(3);
    load_empty_dem();
    records_unchecked = 1;
    enable_decoders();
    neighbor_hold = 1;
    send_rounds_ahead(0, 8);
    wait_records(1, 4 * WINDOW_LIMIT);
    Apb::wait_windows(2, 100);
    Apb::check_top_status(9, 0, "credits held");
    push_group(0);
    push_group(1);
    neighbor_keeps_credits = 1;
    core_wait(7);
    core_reset_pulse(20);
    drain_phy();

    // Words in a reset are neither stored nor counted
    core_wait(1);
    core_rst_n = 1'b0;
    core_wait(4);
    push_group(2);
    core_wait(12);
    core_rst_n = 1'b1;
    apb_idle(RESET_SETTLE);
    Apb::check_top_status(0, 0, "after a core reset in traffic");
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      Apb::part_status(partition, status);
      if (status[15:0] !== 16'd0 || status[30:29] !== 2'd0) begin
        fail($sformatf("partition %0d status 0x%016h after a core reset", partition, status));
      end
    end

    // Credits returned after the reset are dropped at the depth
    neighbor_hold = 0;
    core_wait(40);
    neighbor_keeps_credits = 0;
    if (beats_seen != 8) begin
      fail($sformatf("%0d beats seen, the reset must discard window 1", beats_seen));
    end
    Apb::check_top_status(0, 0, "credits returned after the reset");
    if (!overflow_expected) begin
      fail("no credit was returned beyond the depth");
    end

    // Core reset between the two beats of a correction
    core_reset_pulse(3);
    Apb::set_link(16'h0000);
    Apb::set_link(16'h0001);
    enable_decoders();
    neighbor_hold = 1;
    send_rounds_ahead(0, 8);
    wait_records(1, 4 * WINDOW_LIMIT);
    Apb::wait_windows(2, 100);
    burst_seen = 0;
    burst_reset_armed = 1;
    neighbor_hold = 0;
    wait (burst_seen);
    #(0.1ns);
    core_rst_n = 1'b0;
    burst_reset_armed = 0;
    core_wait(5);
    core_rst_n = 1'b1;
    rounds_delivered = 0;
    epoch_rounds = 0;
    epoch_records = 0;
    core_wait(300);
    note($sformatf("%0d lone beats after the reset in a burst", lone_beats));

    // Recovery with a freshly loaded DEM
    records_unchecked = 0;
    Apb::set_link(16'h0000);
    Apb::set_link(16'h0001);
    load_dem(0);
    enable_decoders();
    neighbor_max_delay = 20;
    send_rounds_ahead(0, case_groups - 1);
    finish_case("end of core reset", case_windows, '0, largest_window);
  endtask

  // =========================================================================
  // APB reset
  // =========================================================================

  // The prior word with the smallest prior sets min_llr of empty windows.
  function automatic int smallest_prior_word();
    int word;
    word = 0;
    for (int candidate = 0; candidate < case_bp_cycles; candidate++) begin
      if (case_dem[candidate][4:0] < case_dem[word][4:0]) begin
        word = candidate;
      end
    end
    return word;
  endfunction

  task automatic test_apb_reset();
    apb_result_t result;
    logic [31:0] value;
    logic [31:0] top_before;
    logic parity;
    int largest_window;
    int ticket;
    int first_ticket;

    load_case("zero");
    load_dem(0);
    enable_decoders();

    // APB reset during a bridge access
    Apb::read(ADDR_TOP_STATUS, top_before);
    apb_idle(1);
    ticket = Apb::request(1'b0, ADDR_PART_STS + 16'h4, '0);
    apb_idle(2);
    apb_presetn = 1'b0;
    apb_idle(3);
    apb_presetn = 1'b1;
    Apb::forget_apb_registers();
    first_ticket = Apb::request(1'b0, ADDR_ID, '0);
    Apb::wait_for(ticket, value, result);
    if (result != APB_ABORTED) begin
      fail($sformatf("access completed with %s across an APB reset", result_text(result)));
    end
    Apb::wait_for(first_ticket, value, result);
    if (result != APB_OKAY || value !== ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after an APB reset: %s 0x%08h", result_text(result), value));
    end
    Apb::read_expect(ADDR_TOP_STATUS, top_before, '1, "TOP_STATUS after an abandoned read");
    Apb::read_expect(ADDR_PHY_CFG, 32'h0, 32'h0000_FFFF, "PHY_CFG after an APB reset");
    Apb::check_enabled(0, 1, "partition after an APB reset");
    Apb::check_enabled(3, 1, "partition after an APB reset");

    // Core read in the first cycle after an APB reset that abandoned one
    // The bridge may still carry the abandoned read, whose result must not
    // answer the new one.
    apb_idle(1);
    ticket = Apb::request(1'b0, ADDR_PART_STS + 16'h4, '0);
    apb_idle(2);
    apb_presetn = 1'b0;
    apb_idle(3);
    apb_presetn = 1'b1;
    Apb::forget_apb_registers();
    first_ticket = Apb::request(1'b0, ADDR_TOP_STATUS, '0);
    Apb::wait_for(ticket, value, result);
    Apb::wait_for(first_ticket, value, result);
    if (result != APB_OKAY || value !== top_before) begin
      fail($sformatf("TOP_STATUS read behind an abandoned read: %s 0x%08h, expected 0x%08h",
                     result_text(result), value, top_before));
    end

    // Write in the first cycle after an APB reset
    apb_idle(1);
    apb_presetn = 1'b0;
    apb_idle(3);
    apb_presetn = 1'b1;
    Apb::forget_apb_registers();
    Apb::set_link(16'h0001);
    Apb::read_expect(ADDR_PHY_CFG, 32'h1, 32'h0000_FFFF, "PHY_CFG written right after an APB reset");
    Apb::check_link_pins();

    // APB reset in mid-round, with both windows of the case under way
    send_rounds_ahead(0, case_groups - 1);
    parity = !group_parity(case_groups - 1);
    push_word({parity, 3'd0}, {$urandom, $urandom});
    push_word({parity, 3'd1}, {$urandom, $urandom});
    drain_phy();
    apb_reset_pulse(3);
    drops_expected++;
    apb_idle(3);
    if (phy_cfg_pins !== 16'h0) begin
      fail($sformatf("PHY cfg pins 0x%04h after an APB reset", phy_cfg_pins));
    end
    Apb::check_top_status(rounds_delivered, drops_expected, "APB reset in mid-round");
    Apb::check_enabled(0, 1, "partition after an APB reset in traffic");
    Apb::check_enabled(2, 1, "partition after an APB reset in traffic");

    // The cleared enable copy lets a DEM write through, which the
    // partitions ignore. Had it landed, the last window would see a zero
    // prior.
    Apb::config_write(0, 10'(smallest_prior_word()), 64'h0);
    Apb::config_write(1, 10'(smallest_prior_word()), 64'h0);
    finish_case("end of APB reset", case_windows, '0, largest_window);
  endtask

  // =========================================================================
  // Run selection
  // =========================================================================

  string test_name;
  real   watchdog_us;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "workload":   watchdog_us = 100.0;
      "gaps":       watchdog_us = 80.0;
      "core_reset": watchdog_us = 80.0;
      "unresolved": watchdog_us = 60.0;
      default:      watchdog_us = 50.0;
    endcase
    #(watchdog_us * 1us);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    $finish;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    restart_records();
    Latency::start();
    start_up();
    note($sformatf("test %s, core clock %0.3f ns", test_name, core_period_ns));
    case (test_name)
      "workload":   test_workload();
      "basic":      test_basic();
      "zero":       test_zero();
      "gaps":       test_gaps();
      "unresolved": test_unresolved();
      "link_gap":   test_link_gap();
      "regs":       test_regs();
      "framer":     test_framer();
      "credits":    test_credits();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(10);
    note($sformatf("test %s done at core cycle %0d", test_name, core_cycle));
    Latency::report();
    if (Report::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", Report::errors);
    end
    $finish;
  end

endmodule
