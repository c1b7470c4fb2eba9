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

endpackage
