`timescale 1ns/1ps
// ---------------------------------------------------------------------------
// swd_tb_pkg.sv  Common state of the swd_top testbench
// ---------------------------------------------------------------------------

package swd_tb_pkg;

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_PHY_CFG     = 16'h0004;
  localparam logic [15:0] ADDR_PHY_STATUS  = 16'h0008;
  localparam logic [15:0] ADDR_DEM_ADDR    = 16'h0010;
  localparam logic [15:0] ADDR_DEM_DATA_LO = 16'h0014;
  localparam logic [15:0] ADDR_DEM_DATA_HI = 16'h0018;
  localparam logic [15:0] ADDR_DEM_WRITE   = 16'h001C;
  localparam logic [15:0] ADDR_TOP_STATUS  = 16'h0020;
  localparam logic [15:0] ADDR_PART_STS    = 16'h0040;

  localparam logic [31:0] ID_VALUE         = 32'h5357_4401;

  localparam logic [9:0]  CFG_PRIOR_BASE   = 10'h000;
  localparam logic [9:0]  CFG_CLASS_BASE   = 10'h100;
  localparam logic [9:0]  CFG_CTRL         = 10'h200;

  localparam int          PARTITIONS       = 4;
  localparam int          EAST_DEPTH       = 8;
  localparam int          WINDOW_LIMIT     = 3200;
  localparam int          TURNAROUND_LIMIT = 24;
  localparam int          LATENCY_LIMIT    = 4;
  localparam int          LOAD_CYCLES      = 8;
  localparam int          ROUND_PACE       = 1080;
  localparam int          WORKLOAD_ROUNDS  = 18;
  localparam int          RESET_SETTLE     = 8;
  localparam int          GAP_TRIALS       = 11;
  localparam int          GAP_DELAY        = 11;
  localparam int          CLUSTER_TRIALS   = 8;

  typedef enum int {
    APB_OKAY,
    APB_ERROR,
    APB_ABORTED
  } apb_result_t;

  // -------------------------------------------------------------------------
  // APB requests
  // -------------------------------------------------------------------------

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } apb_request_t;

  typedef struct {
    apb_result_t result;
    logic [31:0] data;
    realtime     setup_time;
    realtime     done_time;
  } apb_response_t;

  apb_request_t  apb_requests[$];
  apb_response_t apb_responses[$];
  int            apb_tickets = 0;

  event          apb_done;

  // -------------------------------------------------------------------------
  // PHY model link
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic [3:0]  tag;
    logic [63:0] data;
  } phy_word_t;

  phy_word_t       phy_queue[$];
  logic [15:0]     phy_cfg_pins;
  logic [7:0]      phy_status_pins = 8'h00;

  // -------------------------------------------------------------------------
  // East neighbor controls
  // -------------------------------------------------------------------------

  // A neighbor that keeps its credits through a core reset breaks the
  // integration rule on purpose, to show that the block drops the excess.
  bit neighbor_hold             = 0;
  bit neighbor_keeps_credits    = 0;
  int neighbor_min_delay        = 1;
  int neighbor_max_delay        = 12;
  int neighbor_extra_credits    = 0;
  bit burst_reset_armed         = 0;
  bit burst_seen                = 0;

  // -------------------------------------------------------------------------
  // Correction records
  // -------------------------------------------------------------------------

  logic [255:0]    expected_records[PARTITIONS][$];
  logic [255:0]    last_record[PARTITIONS];
  logic [255:0]    seen_records[PARTITIONS][$];
  int              records_seen[PARTITIONS];
  int              record_order[$];
  longint unsigned beats_seen        = 0;
  int              lone_beats        = 0;
  int              last_source       = -1;
  bit              overflow_expected = 0;
  int              credits_model     = EAST_DEPTH;
  bit              records_unchecked = 0;
  bit              east_ignored = 0;
  int              owed_credits      = 0;

  // -------------------------------------------------------------------------
  // Failure reporting
  // -------------------------------------------------------------------------

  // Reporting and register access live in classes because Verilator
  // inlines every module or package task at each call, which made the
  // bench take minutes to compile.
  class Report;
    static int errors = 0;

    static function void fail(string message);
      errors++;
      $display("BENCH FAIL [%0t] %s", $realtime, message);
      $error("%s", message);
    endfunction

    static function void note(string message);
      $display("[%0t] %s", $realtime, message);
    endfunction
  endclass

  function automatic void fail(string message);
    Report::fail(message);
  endfunction

  function automatic void note(string message);
    Report::note(message);
  endfunction

  function automatic string record_text(logic [255:0] record);
    return $sformatf("window %0d iterations %0d converged %0d pushed %0d pairs %0d min_llr %0d low_count %0d first_round %0d frame %036h",
                     record[159:144], record[163:160], record[164], record[171:165],
                     record[178:172], record[184:179], record[196:185], record[200:197],
                     record[143:0]);
  endfunction

  function automatic void restart_records();
    for (int source = 0; source < PARTITIONS; source++) begin
      records_seen[source] = 0;
      last_record[source] = '0;
      seen_records[source].delete();
    end
    record_order.delete();
  endfunction

  function automatic string result_text(apb_result_t result);
    case (result)
      APB_OKAY: return "OKAY";
      APB_ERROR: return "PSLVERR";
      default: return "no response";
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Register access
  // -------------------------------------------------------------------------

  class Apb;
    static realtime     setup_time;
    static realtime     done_time;
    static logic [15:0] phy_cfg_model = '0;
    static bit          staged_known  = 0;
    static logic [9:0]  staged_addr;
    static logic [31:0] staged_low;
    static logic [31:0] staged_high;

    // Requests
    static function int request(bit write, logic [15:0] address, logic [31:0] data);
      apb_request_t entry;
      entry.write = write;
      entry.address = address;
      entry.data = data;
      apb_requests.push_back(entry);
      apb_tickets++;
      return apb_tickets - 1;
    endfunction

    // Returns 1 ns after the completing edge, off every clock edge.
    static task wait_for(input int ticket, output logic [31:0] rdata, output apb_result_t result);
      while (apb_responses.size() <= ticket) begin
        @(apb_done);
      end
      #(1ns);
      rdata = apb_responses[ticket].data;
      result = apb_responses[ticket].result;
      setup_time = apb_responses[ticket].setup_time;
      done_time = apb_responses[ticket].done_time;
    endtask

    static task access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                       output logic [31:0] rdata, output apb_result_t result);
      wait_for(request(write, address, wdata), rdata, result);
    endtask

    static task write(input logic [15:0] address, input logic [31:0] data,
                      input apb_result_t expected = APB_OKAY);
      logic [31:0] unused;
      apb_result_t result;
      access(1'b1, address, data, unused, result);
      if (result != expected) begin
        fail($sformatf("write 0x%08h to 0x%04h answered %s, expected %s",
                       data, address, result_text(result), result_text(expected)));
      end
    endtask

    static task read(input logic [15:0] address, output logic [31:0] data);
      apb_result_t result;
      access(1'b0, address, '0, data, result);
      if (result != APB_OKAY) begin
        fail($sformatf("read of 0x%04h answered %s", address, result_text(result)));
      end
    endtask

    static task read_expect(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
      logic [31:0] data;
      read(address, data);
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("%s: read 0x%08h from 0x%04h, expected 0x%08h (mask 0x%08h)",
                       what, data, address, expected, mask));
      end
    endtask

    // PHY configuration
    static task set_link(input logic [15:0] value, input apb_result_t expected = APB_OKAY);
      write(ADDR_PHY_CFG, {16'd0, value}, expected);
      if (expected == APB_OKAY) begin
        phy_cfg_model = value;
      end
    endtask

    static task check_link_pins();
      #(20ns);
      if (phy_cfg_pins !== phy_cfg_model) begin
        fail($sformatf("PHY cfg pins 0x%04h, PHY_CFG holds 0x%04h", phy_cfg_pins, phy_cfg_model));
      end
    endtask

    // Configuration writes
    // Staging writes are skipped when the register already holds the value.
    static task stage(input logic [9:0] address, input logic [63:0] data);
      if (!staged_known || staged_addr != address) begin
        write(ADDR_DEM_ADDR, {22'd0, address});
        staged_addr = address;
      end
      if (!staged_known || staged_low != data[31:0]) begin
        write(ADDR_DEM_DATA_LO, data[31:0]);
        staged_low = data[31:0];
      end
      if (!staged_known || staged_high != data[63:32]) begin
        write(ADDR_DEM_DATA_HI, data[63:32]);
        staged_high = data[63:32];
      end
      staged_known = 1;
    endtask

    static task config_write(input int basis, input logic [9:0] address, input logic [63:0] data,
                             input apb_result_t expected = APB_OKAY);
      stage(address, data);
      write(ADDR_DEM_WRITE, 32'(basis), expected);
    endtask

    static task config_access(input int basis, output apb_result_t result);
      logic [31:0] unused;
      access(1'b1, ADDR_DEM_WRITE, 32'(basis), unused, result);
    endtask

    static function void forget_apb_registers();
      phy_cfg_model = '0;
      staged_known = 0;
    endfunction

    // Status
    static task part_status(input int partition, output logic [63:0] status);
      logic [31:0] low;
      logic [31:0] high;
      read(ADDR_PART_STS + 16'(8 * partition), low);
      read(ADDR_PART_STS + 16'(8 * partition + 4), high);
      status = {high, low};
    endtask

    static task check_enabled(input int partition, input bit expected, input string what);
      logic [31:0] status;
      read(ADDR_PART_STS + 16'(8 * partition), status);
      if (status[30] !== expected) begin
        fail($sformatf("%s: partition %0d enabled %0d, expected %0d", what, partition, status[30], expected));
      end
    endtask

    static task check_top_status(input int rounds, input int drops, input string what);
      logic [31:0] status;
      int credits;
      read(ADDR_TOP_STATUS, status);
      credits = credits_model;
      if (status[15:0] !== 16'(rounds)) begin
        fail($sformatf("%s: TOP_STATUS.rounds %0d, expected %0d", what, status[15:0], rounds));
      end
      if (status[23:16] !== 8'((drops > 255) ? 255 : drops)) begin
        fail($sformatf("%s: TOP_STATUS.frame_drops %0d, expected %0d", what, status[23:16], drops));
      end
      if (status[24] !== overflow_expected) begin
        fail($sformatf("%s: TOP_STATUS.credit_overflow %0d, expected %0d", what, status[24], overflow_expected));
      end
      if (status[28:25] !== 4'(credits)) begin
        fail($sformatf("%s: TOP_STATUS.credits %0d, expected %0d", what, status[28:25], credits));
      end
    endtask

    // Waits until the listed partitions have committed count windows.
    static task wait_windows(input int count, input int limit_reads, input bit [3:0] partitions = 4'hF);
      logic [63:0] status;
      int reads;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (!partitions[partition]) begin
          continue;
        end
        reads = 0;
        forever begin
          part_status(partition, status);
          if (int'(status[15:0]) >= count) begin
            break;
          end
          #(100ns);
          reads++;
          if (reads > limit_reads) begin
            fail($sformatf("partition %0d committed %0d windows, %0d expected", partition, status[15:0], count));
            $finish;
          end
        end
      end
      #(50ns);
    endtask

    // End-of-run status of every partition against the records seen.
    // Returns the largest max_window.
    static task check_partitions(input bit [3:0] turnaround_check, input bit dem_error,
                                 output int largest_window);
      logic [63:0] status;
      logic [255:0] record;
      int windows;
      largest_window = 0;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        part_status(partition, status);
        record = last_record[partition];
        windows = records_seen[partition];
        note($sformatf("partition %0d: windows %0d dropped %0d max_window %0d max_turnaround %0d",
                       partition, status[15:0], status[23:16], status[43:32], status[51:44]));
        if (status[15:0] !== 16'(windows)) begin
          fail($sformatf("partition %0d: windows %0d, %0d records seen", partition, status[15:0], windows));
        end
        if (status[23:16] !== 8'd0) begin
          fail($sformatf("partition %0d dropped %0d rounds", partition, status[23:16]));
        end
        if (windows > 0) begin
          if (status[27:24] !== record[163:160] || status[28] !== record[164] || status[58:52] !== record[171:165]) begin
            fail($sformatf("partition %0d: last iterations %0d converged %0d pushed %0d, last record has %0d %0d %0d",
                           partition, status[27:24], status[28], status[58:52],
                           record[163:160], record[164], record[171:165]));
          end
          if (status[43:32] == 0 || status[43:32] > 12'(WINDOW_LIMIT)) begin
            fail($sformatf("partition %0d: max_window %0d outside 1 to %0d", partition, status[43:32], WINDOW_LIMIT));
          end
        end
        if (status[29] !== 1'b0) begin
          fail($sformatf("partition %0d still busy", partition));
        end
        if (status[30] !== 1'b1) begin
          fail($sformatf("partition %0d not enabled", partition));
        end
        if (status[31] !== dem_error) begin
          fail($sformatf("partition %0d: dem_error %0d, expected %0d", partition, status[31], dem_error));
        end
        if (status[63:59] !== 5'd0) begin
          fail($sformatf("partition %0d: status bits 63:59 are 0x%02h", partition, status[63:59]));
        end
        if (turnaround_check[partition] && status[51:44] > 8'(TURNAROUND_LIMIT)) begin
          fail($sformatf("partition %0d: max_turnaround %0d, limit %0d", partition, status[51:44], TURNAROUND_LIMIT));
        end
        // The window load lies between the last posterior write and the
        // next edge-sign read, so a shorter turnaround is a measuring fault.
        if (turnaround_check[partition] && windows > 1 && status[51:44] < 8'(LOAD_CYCLES)) begin
          fail($sformatf("partition %0d: max_turnaround %0d with windows back to back, the load alone takes %0d",
                         partition, status[51:44], LOAD_CYCLES));
        end
        if (int'(status[43:32]) > largest_window) begin
          largest_window = int'(status[43:32]);
        end
      end
    endtask
  endclass

  // -------------------------------------------------------------------------
  // Fixed latencies
  // -------------------------------------------------------------------------

  localparam string PART_NAMES[PARTITIONS] = '{"u_part_x0", "u_part_x1", "u_part_z0", "u_part_z1"};

  typedef struct {
    longint unsigned cycle;
    logic [287:0]    bits;
  } phy_round_t;

  typedef struct {
    longint unsigned cycle;
    logic [127:0]    data;
    logic            last;
    int              behind;
    bit              short_of_credits;
  } port_beat_t;

  // Copies of the PHY pins and the partition ports
  phy_word_t    phy_rx_pins;
  logic         port_syn_valid[PARTITIONS];
  logic [71:0]  port_syn_data[PARTITIONS];
  logic         port_cor_valid[PARTITIONS];
  logic [127:0] port_cor_data[PARTITIONS];
  logic         port_cor_last[PARTITIONS];

  phy_round_t   rounds_in_flight[PARTITIONS][$];
  port_beat_t   beats_in_flight[PARTITIONS][$];

  class Latency;
    static int              probes       = 0;
    static int              limit        = LATENCY_LIMIT;
    static int              skewed       = -1;
    static longint unsigned cycle        = 0;
    static bit              collecting   = 0;
    static int              next_index   = 0;
    static logic            parity       = 1'b0;
    static logic [255:0]    held_words   = '0;
    static int              credits_seen[4];
    static port_beat_t      first_beat[PARTITIONS];
    static int              rounds[PARTITIONS];
    static int              round_best[PARTITIONS];
    static int              round_worst[PARTITIONS];
    static int              beats[PARTITIONS];
    static int              beat_best[PARTITIONS];
    static int              beat_worst[PARTITIONS];
    static int              longest[PARTITIONS];
    static int              unhindered[PARTITIONS];
    static int              waited[PARTITIONS];
    static int              held_for_credits[PARTITIONS];

    static function int partition_of(string path);
      for (int start = 0; start + 9 <= path.len(); start++) begin
        for (int partition = 0; partition < PARTITIONS; partition++) begin
          if (path.substr(start, start + 8) == PART_NAMES[partition]) begin
            return partition;
          end
        end
      end
      return -1;
    endfunction

    // +latency_limit and +latency_skew=NAME exist to show the checks
    // failing. The skew counts every figure of one partition a cycle short.
    static function void start();
      string name;
      void'($value$plusargs("latency_limit=%d", limit));
      if ($value$plusargs("latency_skew=%s", name)) begin
        skewed = partition_of(name);
      end
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        rounds[partition] = 0;
        round_best[partition] = 1 << 30;
        round_worst[partition] = 0;
        beats[partition] = 0;
        beat_best[partition] = 1 << 30;
        beat_worst[partition] = 0;
        longest[partition] = 0;
        unhindered[partition] = 0;
        waited[partition] = 0;
        held_for_credits[partition] = 0;
      end
    endfunction

    static function void forget();
      collecting = 0;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        rounds_in_flight[partition].delete();
        beats_in_flight[partition].delete();
      end
    endfunction

    static function int measured(int partition, longint unsigned from);
      return int'(cycle - from) - ((partition == skewed) ? 1 : 0);
    endfunction

    // Rounds at the PHY pins
    // Words are held by index and a round completes on an in-order word 4,
    // as in the framer. A round that the framer dropped because the link
    // was off stays queued until a later round passes it.
    static function void phy_word(logic [3:0] tag, logic [63:0] data);
      phy_round_t round;
      if (tag[2:0] == 3'd0) begin
        collecting = 1;
        next_index = 1;
        parity = tag[3];
        held_words[63:0] = data;
        return;
      end
      if (!collecting || int'(tag[2:0]) != next_index || tag[3] != parity) begin
        collecting = 0;
        return;
      end
      if (next_index < 4) begin
        held_words[64 * next_index +: 64] = data;
        next_index++;
        return;
      end
      collecting = 0;
      round.cycle = cycle;
      round.bits = {data[31:0], held_words};
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        rounds_in_flight[partition].push_back(round);
      end
    endfunction

    static function void round_in(int partition, logic [71:0] detectors);
      phy_round_t round;
      int cycles;
      while (rounds_in_flight[partition].size() > 0) begin
        round = rounds_in_flight[partition].pop_front();
        if (round.bits[72 * partition +: 72] === detectors) begin
          cycles = measured(partition, round.cycle);
          rounds[partition]++;
          round_best[partition] = (cycles < round_best[partition]) ? cycles : round_best[partition];
          round_worst[partition] = (cycles > round_worst[partition]) ? cycles : round_worst[partition];
          return;
        end
      end
      fail($sformatf("round on the syn_* port of %s matches no round at the PHY pins", PART_NAMES[partition]));
    endfunction

    // Correction beats
    static function void beat_in(int partition, logic [127:0] data, logic last);
      port_beat_t beat;
      beat.cycle = cycle;
      beat.data = data;
      beat.last = last;
      beat.behind = 0;
      beat.short_of_credits = 0;
      beats_in_flight[partition].push_back(beat);
    endfunction

    // A beat 0 that could leave, 4 cycles after its port, but did not was
    // held back by a beat leaving before it or by the credits. The merger
    // sees a spent credit up to two cycles before the neighbor model does,
    // so a cycle without a beat is put down to the credits when the model
    // held fewer than 4 in the cycles around it.
    static function void count_wait(bit east_busy);
      int fewest;
      fewest = EAST_DEPTH;
      foreach (credits_seen[index]) begin
        fewest = (credits_seen[index] < fewest) ? credits_seen[index] : fewest;
      end
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        for (int index = 0; index < beats_in_flight[partition].size(); index++) begin
          if (beats_in_flight[partition][index].last || cycle - beats_in_flight[partition][index].cycle < 4) begin
            continue;
          end
          if (east_busy) begin
            beats_in_flight[partition][index].behind++;
          end else if (fewest < 4) begin
            beats_in_flight[partition][index].short_of_credits = 1;
          end
        end
      end
    endfunction

    // Beat 1 leaves behind its beat 0 and takes that beat's waits.
    static function void beat_out(logic [3:0] tag, logic [127:0] data);
      int partition;
      int cycles;
      port_beat_t beat;
      partition = int'(tag[1:0]);
      if (beats_in_flight[partition].size() == 0) begin
        fail($sformatf("beat on east_* from %s that its cor_* port never carried", PART_NAMES[partition]));
        return;
      end
      beat = beats_in_flight[partition].pop_front();
      if (beat.data !== data || beat.last !== tag[2]) begin
        fail($sformatf("beat on east_* from %s is not the next beat of its cor_* port", PART_NAMES[partition]));
        return;
      end
      if (!beat.last) begin
        first_beat[partition] = beat;
      end
      cycles = measured(partition, beat.cycle);
      beats[partition]++;
      longest[partition] = (cycles > longest[partition]) ? cycles : longest[partition];
      cycles -= first_beat[partition].behind;
      if (first_beat[partition].short_of_credits) begin
        held_for_credits[partition]++;
      end else begin
        if (first_beat[partition].behind > 0) begin
          waited[partition]++;
        end else begin
          unhindered[partition]++;
        end
        beat_best[partition] = (cycles < beat_best[partition]) ? cycles : beat_best[partition];
        beat_worst[partition] = (cycles > beat_worst[partition]) ? cycles : beat_worst[partition];
      end
    endfunction

    static function void sample(bit armed, logic east_valid, logic [127:0] east_data, logic [3:0] east_tag,
                                logic [3:0] credits_held);
      cycle++;
      for (int index = 3; index > 0; index--) begin
        credits_seen[index] = credits_seen[index - 1];
      end
      credits_seen[0] = int'(credits_held);
      if (!armed || probes != PARTITIONS) begin
        forget();
        return;
      end

      if (phy_rx_pins.valid === 1'b1) begin
        phy_word(phy_rx_pins.tag, phy_rx_pins.data);
      end

      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (port_syn_valid[partition] === 1'b1) begin
          round_in(partition, port_syn_data[partition]);
        end
        if (port_cor_valid[partition] === 1'b1) begin
          beat_in(partition, port_cor_data[partition], port_cor_last[partition]);
        end
      end

      if (east_valid === 1'b1) begin
        beat_out(east_tag, east_data);
      end
      count_wait(east_valid === 1'b1);
    endfunction

    static function string span(int count, int best, int worst);
      if (count == 0) begin
        return "-";
      end
      return (best == worst) ? $sformatf("%0d", worst) : $sformatf("%0d to %0d", best, worst);
    endfunction

    // Figures and verdict
    // The sign-off command's bench may not reach inside the design, so the
    // partition probe is added only in the latency runs. Without it the
    // checks stand aside.
    static function void report();
      int cleared[PARTITIONS];
      int reference;

      if (probes != PARTITIONS) begin
        note($sformatf("latency checks off: %0d of %0d partition ports probed", probes, PARTITIONS));
        return;
      end

      for (int partition = 0; partition < PARTITIONS; partition++) begin
        cleared[partition] = beats[partition] - held_for_credits[partition];
        note($sformatf("latency %s: PHY pins to syn_* %s cycles over %0d rounds; cor_* to east_* %s cycles over %0d beats (%0d without a wait, %0d behind other beats, %0d held for credits, longest %0d)",
                       PART_NAMES[partition], span(rounds[partition], round_best[partition], round_worst[partition]),
                       rounds[partition], span(cleared[partition], beat_best[partition], beat_worst[partition]),
                       beats[partition], unhindered[partition], waited[partition], held_for_credits[partition],
                       longest[partition]));
      end

      // Limit
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (rounds[partition] > 0 && round_worst[partition] > limit) begin
          fail($sformatf("%s: PHY pins to syn_* in %0d cycles, limit %0d", PART_NAMES[partition], round_worst[partition], limit));
        end
        if (cleared[partition] > 0 && beat_worst[partition] > limit) begin
          fail($sformatf("%s: cor_* to east_* in %0d cycles, limit %0d", PART_NAMES[partition], beat_worst[partition], limit));
        end
      end

      // Equal for all partitions
      for (int partition = 1; partition < PARTITIONS; partition++) begin
        if (rounds[partition] != rounds[0] || round_best[partition] != round_best[0] || round_worst[partition] != round_worst[0]) begin
          fail($sformatf("PHY pins to syn_*: %s %0d rounds in %s cycles, %s %0d rounds in %s cycles",
                         PART_NAMES[0], rounds[0], span(rounds[0], round_best[0], round_worst[0]),
                         PART_NAMES[partition], rounds[partition],
                         span(rounds[partition], round_best[partition], round_worst[partition])));
        end
      end
      reference = -1;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (cleared[partition] == 0) begin
          continue;
        end
        if (reference < 0) begin
          reference = partition;
        end else if (beat_best[partition] != beat_best[reference] || beat_worst[partition] != beat_worst[reference]) begin
          fail($sformatf("cor_* to east_*: %s in %s cycles, %s in %s cycles",
                         PART_NAMES[reference], span(cleared[reference], beat_best[reference], beat_worst[reference]),
                         PART_NAMES[partition], span(cleared[partition], beat_best[partition], beat_worst[partition])));
        end
      end
    endfunction
  endclass

endpackage
